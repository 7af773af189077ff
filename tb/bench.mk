# ----------------------------------------------------------------------------
# bench.mk  Reference model self-test and top-level bench runs
# ----------------------------------------------------------------------------
BENCH_DIR     ?= build/bench
VERILATOR     ?= verilator
BENCH_THREADS ?= 4
PERIOD_NS     ?= 0.909

# The clock gate cell model comes from outside the repository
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

VERILATOR_FLAGS = --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                  --timescale 1ns/1ps --x-initial unique --x-assign unique

# ----------------------------------------------------------------------------
# Runs, as the sign-off configuration lists them
# ----------------------------------------------------------------------------
BENCH_RUNS = \
  "+test=workload" \
  "+test=one_bank" \
  "+test=same_row" \
  "+test=protocol" \
  "+test=gen_swap" \
  "+test=mbist_traffic" \
  "+test=mbist_boot" \
  "+test=mbist_stuck +mbist_stuck=u_bank1.u_sig_ram0" \
  "+test=resets" \
  "+test=thresholds"

.PHONY: model-test bench bench-build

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
# Top-level bench
# ----------------------------------------------------------------------------
bench-build:
	@test -f $(CELL_MODELS) || { echo "missing clock gate cell model $(CELL_MODELS)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/obj $(BENCH_DIR)/logs
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj --top-module lenham_dbp_tb \
	  $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/obj/build.log 2>&1 || \
	  { tail -n 30 $(BENCH_DIR)/obj/build.log; exit 1; }

# One line per run, then the count; a run passes only on a last line of BENCH PASS
bench: bench-build
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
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
