# Top-level testbench of inter

TB_BUILD    ?= build/tb
TB_PERIOD   ?= 1.176
TB_JOBS     ?= 4
TB_TESTS    := workload modes edges commit apb_reset core_reset wide fill_pass dual_sym large direct stalls
TB_RTL      ?= rtl/inter_pkg.sv $(filter-out rtl/inter_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard sim/*.sv))
TB_SOURCES  := tb/axi_mem_model.sv tb/apb_master.sv tb/inter_tb.sv
TB_HEADERS  := tb/inter_mv_derive_checks.svh tb/inter_config_checks.svh
TB_BINARY   := $(TB_BUILD)/obj/inter_tb

.PHONY: bench bench-one

# build the bench
$(TB_BINARY): $(TB_RTL) $(TB_SOURCES) $(TB_HEADERS)
	verilator --binary --timing -j $(TB_JOBS) -Wno-fatal --timescale 1ns/1ps --top-module inter_tb -Itb -DBIND_CHECKS \
	  -Mdir $(TB_BUILD)/obj -o inter_tb $(TB_RTL) $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || (tail -40 $(TB_BUILD)/build.log; exit 1)

$(TB_BUILD):
	mkdir -p $(TB_BUILD)

$(TB_BINARY): | $(TB_BUILD)

# run all twelve runs and print the verdict and run time of each
bench: $(TB_BINARY)
	@failed=0; \
	for test in $(TB_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) +test=$$test +period_ns=$(TB_PERIOD) > $(TB_BUILD)/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/$$test.log | tail -1); \
	  [ -n "$$verdict" ] || verdict="BENCH FAIL: no verdict (crash?)"; \
	  printf '%-12s %6.1f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  grep '^FIGURE' $(TB_BUILD)/$$test.log | sed 's/^/             /'; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=$$((failed + 1));; esac; \
	done; \
	echo "bench: $$failed of $(words $(TB_TESTS)) runs failed, logs in $(TB_BUILD)"; \
	[ $$failed -eq 0 ]

# run one test, e.g. make bench-one TEST=stalls
bench-one: $(TB_BINARY)
	$(TB_BINARY) +test=$(TEST) $(TB_ARGS) +period_ns=$(TB_PERIOD)
