BENCH_DESIGN ?= designs/hrt_top.json
BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_TIMEOUT ?= 300

bench_json = $(shell python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); $(1)')

BENCH_PACKAGES := rtl/hrt_pkg.sv rtl/top/hrt_spine_pkg.sv
BENCH_RTL := $(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGES),$(wildcard rtl/lib/*.sv rtl/bank/*.sv rtl/top/*.sv)) rtl/hrt_top.sv
BENCH_SIM := $(wildcard rtl/sim/*.sv)
BENCH_SOURCES := model/hrt_ref_model.sv tb/hrt_tb.sv
BENCH_TOP := $(call bench_json,print(d["bench"]["top"]))
BENCH_PERIOD := $(call bench_json,print(d["clocks"][0]["period_ns"]))

# DEFAULT RUNS
# Used only while the design file lists no plusargs of its own.
BENCH_DEFAULT_RUNS := +test=workload;+test=reset_core,reset_core_window;+test=reset_reg;+test=reset_switched,table_read_error;+test=power_cycle;+test=mobility;+test=aging_wrap,aging_switched_resets,aging_reset_rounds,aging_long_reset,aging_reset_in_round,aging_reset_edges,aging_round_sum;+test=forward_lock,table_same_key;+test=hot_bucket,workload_upper_off;+test=sweep_copy,clear_transitions,aging_sweep_round;+test=event_backpressure,event_stall_table;+test=sweep_reset

BENCH_RUNS := $(call bench_json,print(";".join(d["bench"].get("plusargs") or "$(BENCH_DEFAULT_RUNS)".split(";"))))

# The bench's tests become one C++ file of about 20 MB, which took about 40 minutes to
# compile at the default -Os. Unoptimized it builds in under 2 minutes and the runs
# take about four times as long (the aging run 55 s, tests-G8).
bench_verilator = verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	-MAKEFLAGS OPT_FAST=-O0 \
	--top-module $(BENCH_TOP) -Mdir $(1)/obj -o ../Vbench $(BENCH_RTL) $(BENCH_SIM) $(BENCH_SOURCES)

$(BENCH_DIR)/Vbench: $(BENCH_RTL) $(BENCH_SIM) $(BENCH_SOURCES) $(BENCH_DESIGN)
	mkdir -p $(BENCH_DIR)
	$(call bench_verilator,$(BENCH_DIR))

# Each run must end on BENCH PASS; +verilator+quiet keeps the simulator's own
# report from following it.
.PHONY: bench
bench: $(BENCH_DIR)/Vbench
	@failed=0; \
	runs='$(BENCH_RUNS)'; \
	IFS=';'; \
	for run in $$runs; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$(echo "$$name" | tr '=,' '__').log; \
	  start=$$(date +%s.%N); \
	  IFS=' '; \
	  timeout $(BENCH_TIMEOUT) ./$(BENCH_DIR)/Vbench $$run +verilator+quiet +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  IFS=';'; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(tail -n 1 $$log); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf '%-28s PASS %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-28s FAIL %6.1f s  (%s)\n' "$$name" "$$seconds" "$$last"; \
	    failed=1; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/*.log || true; \
	exit $$failed

# SYNCHRONIZER SKEW
# Bench runs again with the switched gates' synchronizer of pwr_sw_rst_n two edges
# behind the power control's (bench-skew) or two edges ahead of it (bench-skew-early).
# The module that forces it reaches inside the design, which the bench that sign-off
# runs may not, so each has a build of its own.
BENCH_SKEW_DIR ?= build/bench_skew
BENCH_SKEW_EARLY_DIR ?= build/bench_skew_early
BENCH_SKEW_TESTS := power_cycle
BENCH_SKEW_EARLY_TESTS := reset_switched power_cycle sweep_reset sweep_copy

$(BENCH_SKEW_DIR)/Vbench: $(BENCH_RTL) $(BENCH_SIM) $(BENCH_SOURCES) tb/hrt_gate_sync_skew.sv
	mkdir -p $(BENCH_SKEW_DIR)
	$(call bench_verilator,$(BENCH_SKEW_DIR)) tb/hrt_gate_sync_skew.sv

$(BENCH_SKEW_EARLY_DIR)/Vbench: $(BENCH_RTL) $(BENCH_SIM) $(BENCH_SOURCES) tb/hrt_gate_sync_skew.sv
	mkdir -p $(BENCH_SKEW_EARLY_DIR)
	$(call bench_verilator,$(BENCH_SKEW_EARLY_DIR)) +define+GATE_SYNC_SKEW_EDGES=-2 tb/hrt_gate_sync_skew.sv

# Runs each test of $(3) with the build in $(1) and gathers them in $(1)/$(2).log,
# ending on one line for the whole set.
bench_skew_run = log=$(1)/$(2).log; \
	rm -f $$log; \
	failed=0; \
	for test in $(3); do \
	  timeout $(BENCH_TIMEOUT) ./$(1)/Vbench +test=$$test +verilator+quiet +period_ns=$(BENCH_PERIOD) > $$log.run 2>&1; \
	  last=$$(tail -n 1 $$log.run); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log.run; then \
	    grep "^test \|^BENCH" $$log.run | head -n 12; \
	    failed=1; \
	  fi; \
	  cat $$log.run >> $$log; \
	done; \
	rm -f $$log.run; \
	if [ $$failed = 0 ]; then \
	  echo "$(2) PASS"; \
	else \
	  echo "$(2) FAIL"; \
	  exit 1; \
	fi

.PHONY: bench-skew bench-skew-early
bench-skew: $(BENCH_SKEW_DIR)/Vbench
	@$(call bench_skew_run,$(BENCH_SKEW_DIR),power_skew,$(BENCH_SKEW_TESTS))

bench-skew-early: $(BENCH_SKEW_EARLY_DIR)/Vbench
	@$(call bench_skew_run,$(BENCH_SKEW_EARLY_DIR),power_skew_early,$(BENCH_SKEW_EARLY_TESTS))

# READ CAPTURE
# The core reset and register runs again with a module that reaches inside the register
# block and fails every read whose data under reg_ack were taken by the clk_reg side
# while core_read_data changed, from the rise of core_ack to one clk_reg cycle after the
# capture. In silicon such a capture can mix bits of both values.
BENCH_CAPTURE_DIR ?= build/bench_capture
BENCH_CAPTURE_TESTS := reset_core_window reset_core

$(BENCH_CAPTURE_DIR)/Vbench: $(BENCH_RTL) $(BENCH_SIM) $(BENCH_SOURCES) tb/hrt_regs_capture_check.sv
	mkdir -p $(BENCH_CAPTURE_DIR)
	$(call bench_verilator,$(BENCH_CAPTURE_DIR)) tb/hrt_regs_capture_check.sv

.PHONY: bench-capture
bench-capture: $(BENCH_CAPTURE_DIR)/Vbench
	@$(call bench_skew_run,$(BENCH_CAPTURE_DIR),read_capture,$(BENCH_CAPTURE_TESTS))
