# Physical flow of the inter block

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

FLOW_WORK    ?= build/flow
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/inter/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/inter/base
FLOW_STAMPS   = $(FLOW_WORK)/stamps
FLOW_THREADS ?= 8
ROUTE_THREADS ?= 12
FLOW_VERILOG ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC     ?= constraints/func.sdc
FLOW_PLACED   = $(FLOW_RESULTS)/3_2_detail_place.odb
FLOW_IMAGE   ?= runs/inter_layout.png
FLOW_IMAGE_STAGE ?= 4_2_cts_repair
FLOW_EARLY   ?= build/early
FINAL_FROM   ?= 5_6_trim
FLOW_REGISTER_NAMES = $(FLOW_RESULTS)/register_names.tsv

# The platform sets its own list, so DFFHQx4 (no scan twin) goes on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

CONSTRAINT_FILES = $(wildcard constraints/*.sdc constraints/*.tcl)

flow_setting = $(strip $(shell sed -n 's/^export $(1) *= *//p' $(FLOW_DIR)/config.mk))

# Run ORFS serially even under a parallel make. Its rule for 1_2_yosys.v and
# 1_2_yosys.sdc is not a grouped target, so with the jobserver two copies of
# the synthesis run at once and write the same netlist.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  VERILOG_FILES="$(abspath $(FLOW_VERILOG))" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  NUM_CORES=$(FLOW_THREADS)

STAGE_ENV = FLOW_RESULTS=$(FLOW_RESULTS) FLOW_THREADS=$(FLOW_THREADS) ROUTE_THREADS=$(ROUTE_THREADS) FLOW_SDC=$(FLOW_SDC) FLOW_TEST_CONTROLS_FREE=1 \
  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER)

# Run one openroad stage script and keep its log
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(2) -> $@"
	@start=$$(date +%s); \
	$(STAGE_ENV) $(3) openroad -no_init -exit -log $(FLOW_LOGS)/$(1).log $(FLOW_DIR)/$(2) \
	  > /dev/null || { tail -n 40 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	test -f $@ || { echo "flow: $(2) wrote no $@"; exit 1; }; \
	echo "flow: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Run a routed-database apply stage. The detailed router ends the run on a
# pin without an access point (DRT-1231), even on a net that the stage does
# not touch. List that pin for the stage, whose next attempt routes its net
# again, up to three more times. The last pass also starts another attempt
# when V1 corner pairs are left after its routing, which it lists itself.
define run_apply_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(2) -> $@"
	@start=$$(date +%s); \
	rm -f $(FLOW_RESULTS)/$(1)_access_pins.txt $(FLOW_RESULTS)/$(1)_v1_pairs.txt; \
	for attempt in 1 2 3 4; do \
	  $(STAGE_ENV) $(3) openroad -no_init -exit -log $(FLOW_LOGS)/$(1).log $(FLOW_DIR)/$(2) > /dev/null && break; \
	  if [ $$attempt = 4 ]; then tail -n 40 $(FLOW_LOGS)/$(1).log; exit 1; fi; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(FLOW_LOGS)/$(1).log | head -n 1); \
	  if [ -n "$$pin" ]; then \
	    echo "flow: $(1): $$pin has no access point, attempt $$((attempt + 1)) routes its net again"; \
	    printf '%s\n' "$$pin" >> $(FLOW_RESULTS)/$(1)_access_pins.txt; \
	  elif grep -q 'V1 corner pairs under 0.023 um after routing, listed' $(FLOW_LOGS)/$(1).log; then \
	    echo "flow: $(1): V1 corner pairs left, attempt $$((attempt + 1)) routes their nets again"; \
	  else tail -n 40 $(FLOW_LOGS)/$(1).log; exit 1; fi; \
	done; \
	test -f $@ || { echo "flow: $(2) wrote no $@"; exit 1; }; \
	echo "flow: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Stamp a stage's inputs by content, so that a touched but unchanged file rebuilds nothing
define content_stamp
$(FLOW_STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) /dev/null; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

$(eval $(call content_stamp,synth,$(FLOW_VERILOG) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl,$(FLOW_VERILOG) $(FLOW_DONT_USE)))
$(eval $(call content_stamp,floorplan,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl $(CONSTRAINT_FILES),$(FLOW_SDC)))
$(eval $(call content_stamp,pdn,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/pdn.tcl))
$(eval $(call content_stamp,scan,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan.tcl))
$(eval $(call content_stamp,tapcell,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/tapcell.tcl))
$(eval $(call content_stamp,global_place,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_chains.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/config.mk $(CONSTRAINT_FILES)))
$(eval $(call content_stamp,detail_place,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/detail_place.tcl $(CONSTRAINT_FILES)))
$(eval $(call content_stamp,cts,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/cts.tcl $(CONSTRAINT_FILES)))
$(eval $(call content_stamp,cts_repair,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/hold_pad.tcl $(FLOW_DIR)/cts_repair.tcl $(CONSTRAINT_FILES)))
$(eval $(call content_stamp,global_route,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/hold_pad.tcl $(FLOW_DIR)/global_route.tcl $(CONSTRAINT_FILES)))
$(eval $(call content_stamp,detail_route,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/wire_type.tcl $(FLOW_DIR)/clock_route.tcl $(FLOW_DIR)/detail_route.tcl,$(ROUTE_THREADS)))
$(eval $(call content_stamp,eco,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/hold_pad.tcl $(FLOW_DIR)/eco.tcl $(CONSTRAINT_FILES)))
$(eval $(call content_stamp,eco_apply,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/hold_pad.tcl $(FLOW_DIR)/wire_type.tcl $(FLOW_DIR)/clock_route.tcl $(FLOW_DIR)/eco_apply.tcl,$(ROUTE_THREADS)))
$(eval $(call content_stamp,clock_arm,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/clock_arm.tcl $(CONSTRAINT_FILES)))
$(eval $(call content_stamp,trim,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/trim.tcl $(CONSTRAINT_FILES)))
$(eval $(call content_stamp,trim_apply,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/wire_type.tcl $(FLOW_DIR)/trim_apply.tcl,$(ROUTE_THREADS)))
$(eval $(call content_stamp,last_pass,$(FLOW_DIR)/route_checks.tcl))
$(eval $(call content_stamp,final,$(FLOW_DIR)/common.tcl $(FLOW_DIR)/physical_cells.tcl $(FLOW_DIR)/final.tcl $(CONSTRAINT_FILES) $(FLOW_REGISTER_NAMES),$(FINAL_FROM)))
$(FLOW_STAMPS)/final.sha: $(FLOW_REGISTER_NAMES)

# Synthesis through ORFS, cleared first so that ORFS's own timestamps can't skip it
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	@echo "flow: synthesis of $(words $(FLOW_VERILOG)) files"
	@rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/mem*.json $(FLOW_RESULTS)/clock_period.txt
	@mkdir -p $(FLOW_LOGS)
	@start=$$(date +%s); \
	TMPDIR=/tmp $(ORFS) synth > $(FLOW_LOGS)/synth.log 2>&1 || { tail -n 40 $(FLOW_LOGS)/synth.log; exit 1; }; \
	grep -m1 "Chip area" $(FLOW_WORK)/reports/asap7/inter/base/synth_stat.txt; \
	echo "flow: synth took $$(( $$(date +%s) - start )) s"

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	$(call run_stage,2_1_floorplan,floorplan.tcl)

$(FLOW_RESULTS)/2_2_pdn.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_STAMPS)/pdn.sha
	$(call run_stage,2_2_pdn,pdn.tcl)

$(FLOW_RESULTS)/2_3_scan.odb: $(FLOW_RESULTS)/2_2_pdn.odb $(FLOW_STAMPS)/scan.sha
	$(call run_stage,2_3_scan,scan.tcl)

$(FLOW_RESULTS)/2_4_tapcell.odb: $(FLOW_RESULTS)/2_3_scan.odb $(FLOW_STAMPS)/tapcell.sha
	$(call run_stage,2_4_tapcell,tapcell.tcl)

$(FLOW_RESULTS)/3_1_global_place.odb: $(FLOW_RESULTS)/2_4_tapcell.odb $(FLOW_STAMPS)/global_place.sha
	$(call run_stage,3_1_global_place,global_place.tcl)

$(FLOW_RESULTS)/3_2_detail_place.odb: $(FLOW_RESULTS)/3_1_global_place.odb $(FLOW_STAMPS)/detail_place.sha
	$(call run_stage,3_2_detail_place,detail_place.tcl)

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_PLACED) $(FLOW_STAMPS)/cts.sha
	$(call run_stage,4_1_cts,cts.tcl)

$(FLOW_RESULTS)/4_2_cts_repair.odb: $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_STAMPS)/cts_repair.sha
	$(call run_stage,4_2_cts_repair,cts_repair.tcl)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_2_cts_repair.odb $(FLOW_STAMPS)/global_route.sha
	$(call run_stage,5_1_grt,global_route.tcl)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/detail_route.sha
	$(call run_stage,5_2_route,detail_route.tcl)

# The ECO decides its edits on the extracted wires in one session and applies
# them to a fresh read of the routed database in another, since extraction
# drops the router's patch wires. A second pass repairs what the first
# one's reroute moved; with nothing to repair it keeps its input.
$(FLOW_RESULTS)/5_3_eco_edits.tcl: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/eco.sha
	$(call run_stage,5_3_eco_edits,eco.tcl,ECO_FROM=5_2_route ECO_TO=5_3_eco)

$(FLOW_RESULTS)/5_3_eco.odb: $(FLOW_RESULTS)/5_3_eco_edits.tcl $(FLOW_STAMPS)/eco_apply.sha
	$(call run_stage,5_3_eco,eco_apply.tcl,ECO_FROM=5_2_route ECO_TO=5_3_eco)

# Clock nets over the clock transition limit get their loads behind one arm
# buffer, with only their wires routed again, before the second pass plans
# its setup and hold repairs on the new clock arrivals
$(FLOW_RESULTS)/5_3_arm_edits.tcl: $(FLOW_RESULTS)/5_3_eco.odb $(FLOW_STAMPS)/clock_arm.sha
	$(call run_stage,5_3_arm_edits,clock_arm.tcl,ECO_FROM=5_3_eco ECO_TO=5_3_arm)

$(FLOW_RESULTS)/5_3_arm.odb: $(FLOW_RESULTS)/5_3_arm_edits.tcl $(FLOW_STAMPS)/trim_apply.sha
	$(call run_apply_stage,5_3_arm,trim_apply.tcl,ECO_FROM=5_3_eco ECO_TO=5_3_arm)

$(FLOW_RESULTS)/5_4_eco_edits.tcl: $(FLOW_RESULTS)/5_3_arm.odb $(FLOW_STAMPS)/eco.sha
	$(call run_stage,5_4_eco_edits,eco.tcl,ECO_FROM=5_3_arm ECO_TO=5_4_eco)

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_4_eco_edits.tcl $(FLOW_STAMPS)/eco_apply.sha
	$(call run_stage,5_4_eco,eco_apply.tcl,ECO_FROM=5_3_arm ECO_TO=5_4_eco)

# A third pass resizes the drivers of the pins still over the slew limit on
# the second pass's routed wires, and routes only their nets again, with
# every other wire fixed and compared shape by shape afterwards.
# FINAL_FROM=5_4_eco leaves it and the fourth pass out of the chain.
$(FLOW_RESULTS)/5_5_trim_edits.tcl: $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_STAMPS)/trim.sha
	$(call run_stage,5_5_trim_edits,trim.tcl,ECO_FROM=5_4_eco ECO_TO=5_5_trim)

$(FLOW_RESULTS)/5_5_trim.odb: $(FLOW_RESULTS)/5_5_trim_edits.tcl $(FLOW_STAMPS)/trim_apply.sha $(FLOW_STAMPS)/last_pass.sha
	$(call run_apply_stage,5_5_trim,trim_apply.tcl,ECO_FROM=5_4_eco ECO_TO=5_5_trim LAST_PASS=1)

# The same pass again on its own output: a net that the third pass routes
# again can run beside a wire that it leaves, and the coupling can take
# that wire's driver over the limit. With nothing to repair it keeps its
# input.
$(FLOW_RESULTS)/5_6_trim_edits.tcl: $(FLOW_RESULTS)/5_5_trim.odb $(FLOW_STAMPS)/trim.sha
	$(call run_stage,5_6_trim_edits,trim.tcl,ECO_FROM=5_5_trim ECO_TO=5_6_trim)

$(FLOW_RESULTS)/5_6_trim.odb: $(FLOW_RESULTS)/5_6_trim_edits.tcl $(FLOW_STAMPS)/trim_apply.sha $(FLOW_STAMPS)/last_pass.sha
	$(call run_apply_stage,5_6_trim,trim_apply.tcl,ECO_FROM=5_5_trim ECO_TO=5_6_trim LAST_PASS=1)

# The RTL's words of the memories that synthesis widened, for the final
# stage's register names (the table is rewritten only when its content
# changes), and a copy of the synthesized netlist under the same names, which
# the sign-off compares with the final netlist
$(FLOW_REGISTER_NAMES) $(FLOW_RESULTS)/1_3_named.v &: $(FLOW_RESULTS)/1_synth.odb scripts/register_names.py
	@mkdir -p $(FLOW_LOGS)
	@python3 scripts/register_names.py --rtlil $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil \
	  --mem-json $(FLOW_RESULTS)/mem.json --out $(FLOW_REGISTER_NAMES) \
	  --netlist $(FLOW_RESULTS)/1_2_yosys.v --netlist-out $(FLOW_RESULTS)/1_3_named.v \
	  > $(FLOW_LOGS)/register_names.log 2>&1 || { cat $(FLOW_LOGS)/register_names.log; exit 1; }
	@grep "widened memories" $(FLOW_LOGS)/register_names.log

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/$(FINAL_FROM).odb $(FLOW_STAMPS)/final.sha
	$(call run_stage,6_final,final.tcl,FINAL_FROM=$(FINAL_FROM) REGISTER_NAMES=$(FLOW_REGISTER_NAMES))

# Stream the layout through the flow's KLayout merge, after every database edit
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	@echo "flow: GDS -> $@"
	@rm -f $@
	@$(ORFS) do-gds > $(FLOW_LOGS)/6_gds.log 2>&1 || { tail -n 40 $(FLOW_LOGS)/6_gds.log; exit 1; }
	@test -f $@

.PHONY: synth floorplan global-place place cts route eco trim final gds views early check-floorplan route-checks-probe flow-gate layout-image layout-picture trunk-probe grade grade-check feed-points FORCE
FORCE:

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_4_tapcell.odb
global-place: $(FLOW_RESULTS)/3_1_global_place.odb
place: $(FLOW_PLACED)
cts: $(FLOW_RESULTS)/4_2_cts_repair.odb
route: $(FLOW_RESULTS)/5_2_route.odb
eco: $(FLOW_RESULTS)/5_4_eco.odb
trim: $(FLOW_RESULTS)/5_6_trim.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

# Hand-off views: GDS, LEF, Liberty and aged reports per corner, netlist, SPEF,
# SDC per mode, and the clock trunks' layers. The trunk-layer report is kept
# whatever its verdict, which make trunk-layers judges.
FLOW_VIEWS ?= build/views
VIEWS_LOGS  = $(FLOW_VIEWS)/logs

views: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_LOGS)
	@for corner in slow fast; do for mode in func shift model; do \
	  echo "flow: views at the $$corner corner in $$mode"; \
	  VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_DIR=$(FLOW_VIEWS) $(STAGE_ENV) openroad -no_init -exit \
	    -log $(VIEWS_LOGS)/views_$${corner}_$$mode.log $(FLOW_DIR)/views.tcl > /dev/null \
	    || { tail -n 20 $(VIEWS_LOGS)/views_$${corner}_$$mode.log; exit 1; }; \
	  grep "^views: " $(VIEWS_LOGS)/views_$${corner}_$$mode.log; \
	done; done
	@echo "flow: trunk layers of the clock tree"
	@rm -f $(FLOW_VIEWS)/trunk_layers_6_final.rpt
	@python3 scripts/trunk_layers.py $(FLOW_RESULTS)/6_final.odb --out $(FLOW_VIEWS) > $(VIEWS_LOGS)/trunk_layers.log 2>&1; \
	  test -f $(FLOW_VIEWS)/trunk_layers_6_final.rpt || { tail -n 20 $(VIEWS_LOGS)/trunk_layers.log; exit 1; }; \
	  tail -n 1 $(VIEWS_LOGS)/trunk_layers.log
	@ls $(FLOW_VIEWS)

# Constraints and taps on the placed block
early: $(FLOW_PLACED)
	signoff run signoff/inter.toml --early $(FLOW_PLACED) --out $(FLOW_EARLY)

# The last pass's keep-out and check procedures on drawn bad and good
# inputs, in a floorplan database that is not written back
route-checks-probe: $(FLOW_RESULTS)/2_1_floorplan.odb
	@mkdir -p $(FLOW_LOGS)
	@PROBE_DB=$(FLOW_RESULTS)/2_1_floorplan.odb openroad -no_init -exit -log $(FLOW_LOGS)/route_checks_probe.log \
	  scripts/route_checks_probe.tcl > /dev/null || { tail -n 20 $(FLOW_LOGS)/route_checks_probe.log; exit 1; }
	@grep "^probe:" $(FLOW_LOGS)/route_checks_probe.log

check-floorplan: $(FLOW_PLACED)
	python3 scripts/check_floorplan.py $(FLOW_PLACED)

# CI gate after global placement
flow-gate: $(FLOW_RESULTS)/3_1_global_place.odb
	python3 scripts/flow_gate.py $(FLOW_RESULTS)/3_1_global_place.odb

layout-image: $(FLOW_RESULTS)/$(FLOW_IMAGE_STAGE).odb
	python3 scripts/layout_image.py $< $(FLOW_IMAGE)

# Picture of the routed block: SRAMs, cells by unit and the clock trunks
PYTHON_EXE ?= /opt/eda/bin/python3

layout-picture: $(FLOW_RESULTS)/6_final.odb
	$(PYTHON_EXE) scripts/layout_picture.py $< $(FLOW_IMAGE)

# Trunk-only routing probe on the global route, judged by the trunk-layer
# check (scripts/trunk_probe.tcl gives the methods)
PROBE_OUT ?= build/probe
PROBE_METHOD ?= windows
PROBE_GAP ?= 0

trunk-probe: $(FLOW_RESULTS)/5_1_grt.odb
	@mkdir -p $(PROBE_OUT)
	$(STAGE_ENV) PROBE_STAGE=5_1_grt PROBE_OUT=$(PROBE_OUT) PROBE_METHOD=$(PROBE_METHOD) PROBE_GAP=$(PROBE_GAP) \
	  openroad -no_init -exit -log $(PROBE_OUT)/trunk_probe.log scripts/trunk_probe.tcl > /dev/null
	$(MAKE) --no-print-directory trunk-layers CHECK_ODB=$(PROBE_OUT)/clock_pass.odb CHECK_OUT=$(PROBE_OUT)

grade:
	python3 scripts/grade.py

grade-check:
	python3 scripts/grade.py --check

# Feed points of the supply bumps, for the sign-off configuration's [power] table
feed-points: $(FLOW_RESULTS)/2_2_pdn.odb
	python3 scripts/feed_points.py $(FLOW_RESULTS)/2_2_pdn.odb

# Scan chains traced and flushed on the final netlist
SCAN_ODB ?= $(FLOW_RESULTS)/6_final.odb

.PHONY: scan-flush
scan-flush: $(SCAN_ODB)
	python3 scripts/scan_flush.py $(SCAN_ODB)

# The third pass's wire comparison, seen to fail on a moved wire
WIRE_DB ?= $(FLOW_RESULTS)/5_4_eco.odb

.PHONY: wire-compare-check
wire-compare-check:
	WIRE_DB=$(WIRE_DB) openroad -no_init -exit scripts/wire_compare_check.tcl
