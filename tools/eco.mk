# ==============================================================================
# eco.mk : the 1.1 GHz product's patched copy, its bench and self-tests
# ==============================================================================
#
#   make eco-tree              copy of the sources with eco/bank_off.patch and
#                              eco/engines.patch applied
#   make eco-bench             own bench build with probes on the patched copy
#   make eco-bench-selftest    the new runs refuse a patched copy without the mask
#
# The committed sources stay those of release 1.1; the patches are applied to
# a copy under build/eco only: eco/bank_off.patch (release 1.2), then the
# engines' mend (eco/engines.patch). The copy is the RTL, bench and model from
# which the 1.1 GHz product's levels are laid out (BANK_RTL and TOP_RTL,
# tools/flow.mk) and judged (designs/dbp_bank.json, designs/lenham_dbp.json),
# and the base of the grade's, four-patch and wide copies. eco-synth, the
# synthesis of the copy's top for release 1.2's layout ECO, is outside the
# build with that ECO (tools/eco_flow.mk, tools/eco_release.mk) and runs at
# commit d11832f.

ECO_PATCH     := eco/bank_off.patch
ENGINES_PATCH := eco/engines.patch
ECO_PATCHES   := $(ECO_PATCH) $(ENGINES_PATCH)
ECO_DIR       := build/eco
ECO_TREE      := $(RELEASE_TREE)
ECO_SOURCES  = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.mk tb/macros/*.sv designs/*.json constraints/*.sdc))

# The runs that the patch adds to the bench
ECO_RUNS = \
  "+test=bank_off_traffic" \
  "+test=bank_off_window" \
  "+test=bank_off_regs" \
  "+test=bank_off_training"

.PHONY: eco-tree eco-bench eco-bench-selftest

# ------------------------------------------------------------------------------
# Patched copy, redone when a patch or a source changes in content
# ------------------------------------------------------------------------------
$(ECO_DIR)/tree.sum: FORCE
	$(call stamp_recipe,$(ECO_PATCHES) $(ECO_SOURCES))

$(ECO_TREE)/patched: $(ECO_DIR)/tree.sum
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb designs constraints $(ECO_TREE)/
	patch -p1 -s -d $(ECO_TREE) < $(ECO_PATCH)
	patch -p1 -s -d $(ECO_TREE) < $(ENGINES_PATCH)
	cat $(ECO_PATCHES) > $@

eco-tree: $(ECO_TREE)/patched

# ------------------------------------------------------------------------------
# Own bench build with the probes on the patched copy: the release runs, the
# probe runs and the new runs, by tb/bench.mk run inside the copy
# ------------------------------------------------------------------------------
ECO_BENCH_MAKE = $(MAKE) --no-print-directory -C $(ECO_TREE) -f tb/bench.mk

# The sign-off runs that the 1.1 GHz product's designs list (designs/
# lenham_dbp.json, the same list as designs/dbp_bank.json), quoted as
# tb/bench.mk's BENCH_RUNS. The locked tb/bench.mk holds release 1.1's twelve
# runs, and its bench-runs-check compares each copy's designs/dbp_bank.json
# and designs/lenham_dbp.json with BENCH_RUNS: every own bench of a copy runs
# with this list as BENCH_RUNS, so that the check compares the designs with
# the runs that the bench makes.
SIGNOFF_BENCH_RUNS := $(shell python3 -c "import json; print(' '.join('\"%s\"' % r for r in json.load(open('designs/lenham_dbp.json'))['bench']['plusargs']))")

# The mend's bench tests beside the sign-off runs: dbg_init alone, and the
# stream with misses, at 75 and 50 requests in 100 cycles and for 9,000
# cycles (tb/lenham_dbp_tb.sv of the copy, test_stream_visible); the lower
# rates and longer streams take more notices, so more entries to evict
ENGINES_OWN_RUNS = \
  "+test=dbg_init" \
  "+test=stream_visible +stream_hits=0" \
  "+test=stream_visible +stream_rate=75 +stream_entries=1024" \
  "+test=stream_visible +stream_rate=50 +stream_entries=1024" \
  "+test=stream_visible +stream_hits=0 +stream_rate=75 +stream_entries=1024" \
  "+test=stream_visible +stream_cycles=9000 +stream_entries=1536" \
  "+test=stream_visible +stream_hits=0 +stream_cycles=9000 +stream_entries=2000"

eco-bench: $(ECO_TREE)/patched
	$(ECO_BENCH_MAKE) model-test bench BENCH_DIR=$(abspath $(ECO_DIR)/bench) BENCH_RUNS='$(SIGNOFF_BENCH_RUNS)' \
	    VERILATOR_FLAGS='$(VERILATOR_FLAGS) -MAKEFLAGS OPT_FAST=-O0' PROBE_RUNS='$(PROBE_RUNS) $(ECO_RUNS) $(ENGINES_OWN_RUNS)'

# Bad input: the prediction merge without the mask. Every new run must end in
# BENCH FAIL on it, and the release runs' workload must still pass.
ECO_BREAK_DIR  = $(ECO_DIR)/break_mask
ECO_BREAK_EDIT = s/bank_prd_code\[b\] & {2{!bank_off\[b\]}}/bank_prd_code[b]/

eco-bench-selftest: $(ECO_TREE)/patched
	rm -rf $(ECO_BREAK_DIR)
	mkdir -p $(ECO_BREAK_DIR)
	cp -r $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_BREAK_DIR)/
	sed -i "$(ECO_BREAK_EDIT)" $(ECO_BREAK_DIR)/rtl/top/lenham_pred_merge.sv
	@changed=$$(diff $(ECO_TREE)/rtl/top/lenham_pred_merge.sv $(ECO_BREAK_DIR)/rtl/top/lenham_pred_merge.sv | grep -c '^>' || true); \
	test "$$changed" = 1 || { echo "eco-bench-selftest: FAIL the edit changed $$changed lines, not 1"; exit 1; }
	$(MAKE) --no-print-directory -C $(ECO_BREAK_DIR) -f tb/bench.mk bench-build BENCH_DIR=$(abspath $(ECO_BREAK_DIR)/bench)
	@for run in $(ECO_RUNS) "+test=workload"; do \
	  log=$(ECO_BREAK_DIR)/$$(echo $$run | sed 's/^+//; s/=/_/').log; \
	  timeout 60 $(ECO_BREAK_DIR)/bench/obj/Vlenham_dbp_tb +verilator+seed+1 $$run +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
	  verdict=$$(grep -x "BENCH PASS\|BENCH FAIL" $$log | tail -n 1); \
	  echo "eco-bench-selftest: $$run on the unmasked merge: $${verdict:-no verdict}"; \
	  case "$$run:$$verdict" in \
	    *workload:BENCH\ PASS|*bank_off*:BENCH\ FAIL) ;; \
	    *) echo "eco-bench-selftest: FAIL $$run gave '$$verdict'"; exit 1;; \
	  esac; \
	done
	@echo "eco-bench-selftest: every new run refused the merge without the mask (BENCH FAIL)"
