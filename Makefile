# edelweiss-inter
SHELL := /bin/bash
export TMPDIR := /tmp

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/inter.toml

.PHONY: all ci lock function signoff clean

all: place

include model/model.mk
include model/murphi/murphi.mk
include tb/tb.mk
include flow/flow.mk
include flow/checks.mk

# Project checks on the sources
lock:
	$(SIGNOFF) lock

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# Continuous integration: sources, then the flow through placement. The
# model and source checks, the sign-off command's source checks, the flow
# and the gate on the global placement run side by side, since none reads
# another's results, and so do the two checks of the placed database.
ci:
	$(MAKE) --no-print-directory -j4 model-test cases-check grade-check four-state function place flow-gate
	$(MAKE) --no-print-directory -j2 early check-floorplan route-checks-probe

# The whole level from the sources to GDS and the hand-off views, the
# sign-off run and the project's own checks (outside CI). The sign-off run
# reads only the final database and GDS, so it runs beside the views and the
# own checks. Every step runs, and the target fails at the end if any of
# them failed. The sign-off run writes its figures to runs/signoff.csv
# (--record), which its record check then compares.
OWN_CHECKS = four-state scan-flush clock-tree vt-share utilization trunk-layers model-check check-floorplan
SIGNOFF_JOBS ?= 6
SIGNOFF_LOG = build/signoff/inter.log

signoff: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/1_3_named.v
	@mkdir -p build/signoff
	@failed=""; \
	$(SIGNOFF) run $(CONFIG) --record -j $(SIGNOFF_JOBS) --out build/signoff/inter > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	echo "make signoff: signoff run started, log in $(SIGNOFF_LOG)"; \
	$(MAKE) --no-print-directory views FLOW_THREADS=4 || failed="$$failed views"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$run || failed="$$failed signoff"; \
	cat $(SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

clean:
	rm -rf build/*

# Block time of dual-hypothesis and symmetric blocks, by variant
.PHONY: block-time
block-time: $(TB_BINARY)
	$(PYTHON) scripts/block_time.py

# Four-state reset simulation of the RTL
.PHONY: four-state
four-state:
	$(PYTHON) scripts/four_state.py
