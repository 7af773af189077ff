# ----------------------------------------------------------------------------
# bench.mk  Reference model self-test and top-level bench runs
# ----------------------------------------------------------------------------
BENCH_DIR     ?= build/bench
VERILATOR     ?= verilator
BENCH_THREADS ?= 4
PERIOD_NS     ?= 0.909

# The clock gate cell model is written into the build folder (see below)
CELL_MODELS   ?= $(BENCH_DIR)/cells/ICGx1_ASAP7_75t_R.sv

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_ALL       = $(sort $(wildcard rtl/common/*.sv)) \
                $(sort $(wildcard rtl/bank/*.sv)) \
                $(sort $(wildcard rtl/top/*.sv)) \
                $(sort $(wildcard tb/macros/*.sv))
RTL_FILES     = $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
MODEL_FILES   = tb/dbp_model_pkg.sv
BENCH_FILES   = $(MODEL_FILES) tb/lenham_dbp_tb.sv

# The probe names registers inside dut: bound in here for the RTL runs, left
# out of the sign-off configuration's bench, which also runs on netlists
PROBE_FILES   = tb/lenham_dbp_probe.sv tb/dbp_bypass_probe.sv

VERILATOR_FLAGS = --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                  --timescale 1ns/1ps --x-initial unique --x-assign unique

# ----------------------------------------------------------------------------
# Runs: the sign-off configuration's list (designs/*.json), then the runs
# that need the probe. The sign-off command takes twelve runs at most, so the
# directed tests of DR-14, DR-20 and the mutant analysis run after a related
# test in one run (+then=NAME,...; tb/lenham_dbp_tb.sv, run_then_tests).
# ----------------------------------------------------------------------------
BENCH_RUNS = \
  "+test=workload" \
  "+test=one_bank" \
  "+test=same_row +then=inop_window" \
  "+test=protocol" \
  "+test=gen_swap +then=gen_sampler" \
  "+test=mbist_traffic" \
  "+test=mbist_boot" \
  "+test=mbist_stuck +mbist_stuck=u_bank1.u_sig_ram0" \
  "+test=resets +then=reg_reset,pipe_reset" \
  "+test=thresholds" \
  "+test=idle_bursts +then=drain_sig" \
  "+test=mbist_stuck +mbist_stuck=u_bank.u_sig_ram0"

PROBE_RUNS = \
  "+test=counter_carry"

# Bad input: one lost wake-up of bank 2 must end in BENCH FAIL
GATE_BREAK_RUN = +test=idle_bursts +gate_break=2

# Bad input: a counter engine that drops a clean write-buffer entry in the
# cycle its write lands, before the reads sampled ahead of that write have
# compared against the buffer. The bypass probe must find a stale row.
BYPASS_BREAK_DIR  = $(BENCH_DIR)/bypass_break
BYPASS_BREAK_EDIT = s/wb_inop_d\[i\] = 1'b0;/wb_inop_d[i] = 1'b0; wb_valid_d[i] = wb_dirty_q[i];/
BYPASS_BREAK_RUN  = +test=workload

# Bad input: sign-off mutant 29 of dbp_bank, built by hand. Line 357's
# condition 'op_fire && op_kind_q == OP_WRITE' stuck at 1 in slot 4's copy:
# slot 4's in-operation flag falls while its write-back still waits. Built
# without the probes, as the sign-off bench is: the inop_window run must see
# it at the ports (predictions against the model) and end in BENCH FAIL.
INOP_BREAK_DIR  = $(BENCH_DIR)/inop_break
INOP_BREAK_EDIT = 357s/if (op_fire \&\& op_kind_q == OP_WRITE \&\&/if ((i == 4 || (op_fire \&\& op_kind_q == OP_WRITE)) \&\&/
INOP_BREAK_RUN  = +test=inop_window

.PHONY: model-test bench bench-build bench-runs-check bench-gate-selftest bench-bypass-selftest bench-inop-selftest

# ----------------------------------------------------------------------------
# Model self-test
# ----------------------------------------------------------------------------
model-test:
	@mkdir -p $(BENCH_DIR)/model
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/model --top-module dbp_model_test \
	  $(MODEL_FILES) tb/dbp_model_test.sv > $(BENCH_DIR)/model/build.log 2>&1 || \
	  { tail -n 30 $(BENCH_DIR)/model/build.log; exit 1; }
	@$(BENCH_DIR)/model/Vdbp_model_test | tee $(BENCH_DIR)/model/run.log
	@grep -qx "MODEL PASS" $(BENCH_DIR)/model/run.log

# ----------------------------------------------------------------------------
# Clock gate cell: a behavioural model of the kit cell's function (latch open
# while CLK is low on ENA or SE, gated clock the AND of CLK and the latch)
# ----------------------------------------------------------------------------
$(CELL_MODELS):
	@mkdir -p $(dir $@)
	@printf '%s\n' \
	  '// ICGx1_ASAP7_75t_R behavioural model, written by tb/bench.mk' \
	  'module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic enable_latched;' \
	  '  always_latch if (!CLK) enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

# ----------------------------------------------------------------------------
# Top-level bench with the probe
# ----------------------------------------------------------------------------
bench-build: $(BENCH_DIR)/obj/Vlenham_dbp_tb

$(BENCH_DIR)/obj/Vlenham_dbp_tb: $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) $(PROBE_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)/obj $(BENCH_DIR)/logs
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj --top-module lenham_dbp_tb \
	  $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) $(PROBE_FILES) > $(BENCH_DIR)/obj/build.log 2>&1 || \
	  { tail -n 30 $(BENCH_DIR)/obj/build.log; rm -f $@; exit 1; }

# The run list here must equal the one in each design's json
bench-runs-check:
	@for json in designs/dbp_bank.json designs/lenham_dbp.json; do \
	  listed=$$(python3 -c "import json,sys; print('|'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" $$json) || exit 1; \
	  here=$$(for run in $(BENCH_RUNS); do echo "$$run"; done | paste -sd'|'); \
	  if [ "$$listed" != "$$here" ]; then \
	    echo "bench-runs-check: $$json lists $$listed"; echo "bench-runs-check: tb/bench.mk lists $$here"; exit 1; \
	  fi; \
	done; \
	count=$$(for run in $(BENCH_RUNS); do echo "$$run"; done | wc -l); \
	echo "bench-runs-check: both designs list the $$count runs of tb/bench.mk"

# One line per run, then the count; a run passes only on a last line of BENCH PASS
bench: bench-runs-check bench-build
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS) $(PROBE_RUNS); do \
	  name=$$(echo $$run | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/logs/$$(echo $$name | tr '=,.' '___').log; \
	  start=$$(date +%s.%N); \
	  timeout 60 $(BENCH_DIR)/obj/Vlenham_dbp_tb +verilator+seed+1 $$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  verdict=$$(grep -v '^- \|^FIGURE \|^SIGNOFF \|^ *$$' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-50s %s %6.2f s\n' "$$name" $$result $$seconds; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The root-gate assertion must fire on a lost wake-up
bench-gate-selftest: bench-build
	@log=$(BENCH_DIR)/logs/gate_break.log; \
	timeout 60 $(BENCH_DIR)/obj/Vlenham_dbp_tb +verilator+seed+1 $(GATE_BREAK_RUN) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	grep -q "^INFO gate_break" $$log || { echo "bench-gate-selftest: the wake-up was not forced low"; exit 1; }; \
	grep -q "root gate closed with" $$log || { echo "bench-gate-selftest: FAIL the assertion did not fire"; exit 1; }; \
	grep -qx "BENCH FAIL" $$log || { echo "bench-gate-selftest: FAIL the run did not end in BENCH FAIL"; exit 1; }; \
	grep "^INFO gate_break\|root gate closed with" $$log | head -n 3; \
	echo "bench-gate-selftest: the assertion refused the lost wake-up (BENCH FAIL)"

# The bypass probe must fire on a buffer entry dropped as its write lands
bench-bypass-selftest: $(CELL_MODELS)
	@mkdir -p $(BYPASS_BREAK_DIR)/rtl $(BYPASS_BREAK_DIR)/obj
	@sed "$(BYPASS_BREAK_EDIT)" rtl/bank/dbp_counter_engine.sv \
	  > $(BYPASS_BREAK_DIR)/rtl/dbp_counter_engine.sv
	@changed=$$(diff rtl/bank/dbp_counter_engine.sv $(BYPASS_BREAK_DIR)/rtl/dbp_counter_engine.sv | grep -c '^>' || true); \
	test "$$changed" = 1 || { echo "bench-bypass-selftest: FAIL the edit changed $$changed lines, not 1"; exit 1; }
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BYPASS_BREAK_DIR)/obj --top-module lenham_dbp_tb \
	  $(CELL_MODELS) $(patsubst rtl/bank/dbp_counter_engine.sv,$(BYPASS_BREAK_DIR)/rtl/dbp_counter_engine.sv,$(RTL_FILES)) \
	  $(BENCH_FILES) $(PROBE_FILES) > $(BYPASS_BREAK_DIR)/obj/build.log 2>&1 || \
	  { tail -n 30 $(BYPASS_BREAK_DIR)/obj/build.log; exit 1; }
	@log=$(BYPASS_BREAK_DIR)/run.log; \
	timeout 60 $(BYPASS_BREAK_DIR)/obj/Vlenham_dbp_tb +verilator+seed+1 $(BYPASS_BREAK_RUN) +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
	grep -q "(stale bypass)" $$log || { echo "bench-bypass-selftest: FAIL the probe found no stale row"; exit 1; }; \
	grep -qx "BENCH FAIL" $$log || { echo "bench-bypass-selftest: FAIL the run did not end in BENCH FAIL"; exit 1; }; \
	grep "(stale bypass)" $$log | head -n 2; \
	echo "bench-bypass-selftest: the probe refused the dropped entry (BENCH FAIL)"

# The inop_window run must fail, at the ports alone, on sign-off mutant 29
bench-inop-selftest: $(CELL_MODELS)
	@mkdir -p $(INOP_BREAK_DIR)/rtl $(INOP_BREAK_DIR)/obj
	@sed "$(INOP_BREAK_EDIT)" rtl/bank/dbp_counter_engine.sv \
	  > $(INOP_BREAK_DIR)/rtl/dbp_counter_engine.sv
	@changed=$$(diff rtl/bank/dbp_counter_engine.sv $(INOP_BREAK_DIR)/rtl/dbp_counter_engine.sv | grep -c '^>' || true); \
	test "$$changed" = 1 || { echo "bench-inop-selftest: FAIL the edit changed $$changed lines, not 1"; exit 1; }
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(INOP_BREAK_DIR)/obj --top-module lenham_dbp_tb \
	  $(CELL_MODELS) $(patsubst rtl/bank/dbp_counter_engine.sv,$(INOP_BREAK_DIR)/rtl/dbp_counter_engine.sv,$(RTL_FILES)) \
	  $(BENCH_FILES) > $(INOP_BREAK_DIR)/obj/build.log 2>&1 || \
	  { tail -n 30 $(INOP_BREAK_DIR)/obj/build.log; exit 1; }
	@log=$(INOP_BREAK_DIR)/run.log; \
	timeout 60 $(INOP_BREAK_DIR)/obj/Vlenham_dbp_tb +verilator+seed+1 $(INOP_BREAK_RUN) +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
	grep -q "^INFO inop slot 4: .*MISMATCH" $$log || { echo "bench-inop-selftest: FAIL slot 4's lookups matched the model"; exit 1; }; \
	grep -q "code 1, counter 9..9 allows codes" $$log || { echo "bench-inop-selftest: FAIL no stale prediction against the model"; exit 1; }; \
	grep -qx "BENCH FAIL" $$log || { echo "bench-inop-selftest: FAIL the run did not end in BENCH FAIL"; exit 1; }; \
	grep "code 1, counter 9..9 allows codes" $$log | head -n 2; grep "^INFO inop slot 4" $$log; \
	echo "bench-inop-selftest: the predictions showed the freed slot at the ports (BENCH FAIL)"
