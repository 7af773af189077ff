# ==============================================================================
# eco.mk : release 1.2 ECO, patched copy, synthesis and bench
# ==============================================================================
#
#   make eco-tree              copy of the sources with eco/bank_off.patch applied
#   make eco-synth             top synthesised from the patched RTL, cell counts
#   make eco-bench             own bench build with probes on the patched copy
#   make eco-bench-selftest    the new runs refuse a patched copy without the mask
#
# The committed sources stay those of release 1.1; the patch is applied to a
# copy under build/eco only. eco-synth takes the bank as the hardened block
# through TOP_BANK_LIB, like the top's own synthesis (flow.mk), and compares
# with that synthesis of the release RTL.

ECO_PATCH   := eco/bank_off.patch
ECO_DIR     := build/eco
ECO_TREE    := $(ECO_DIR)/tree
ECO_SOURCES  = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.mk tb/macros/*.sv designs/*.json constraints/*.sdc))

# The runs that the patch adds to the bench
ECO_RUNS = \
  "+test=bank_off_traffic" \
  "+test=bank_off_window" \
  "+test=bank_off_regs" \
  "+test=bank_off_training"

.PHONY: eco-tree eco-synth eco-bench eco-bench-selftest

# ------------------------------------------------------------------------------
# Patched copy, redone when the patch or a source changes in content
# ------------------------------------------------------------------------------
$(ECO_DIR)/tree.sum: FORCE
	$(call stamp_recipe,$(ECO_PATCH) $(ECO_SOURCES))

$(ECO_TREE)/patched: $(ECO_DIR)/tree.sum
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb designs constraints $(ECO_TREE)/
	patch -p1 -s -d $(ECO_TREE) < $(ECO_PATCH)
	cp $(ECO_PATCH) $@

eco-tree: $(ECO_TREE)/patched

# ------------------------------------------------------------------------------
# Top synthesis of the patched RTL: tools/synth.tcl with the release settings
# ------------------------------------------------------------------------------
ECO_TOP_RTL = $(patsubst %,$(ECO_TREE)/%,$(TOP_RTL))

$(ECO_DIR)/synth/synth.sum: $(ECO_TREE)/patched $(TOP_BANK_LIB) FORCE
	$(call stamp_recipe,tools/synth.tcl scripts/cell_counts.tcl constraints/lenham_dbp.sdc $(ECO_TOP_RTL) $(TOP_BANK_LIB))

$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/synth/synth.sum
	SYNTH_FILES="$(ECO_TOP_RTL)" SYNTH_SDC=constraints/lenham_dbp.sdc SYNTH_MACRO_LIBS="$(TOP_BANK_LIB)" \
	SYNTH_THREADS=$(TOP_THREADS) $(GATESYN) tools/synth.tcl lenham_dbp $(ECO_DIR)/synth > $(ECO_DIR)/synth/synth.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/synth/synth.log; exit 1; }
	tclsh scripts/cell_counts.tcl $@ > $(ECO_DIR)/synth/synth_counts.txt

# Cell count of each netlist and the difference, patched less release
$(ECO_DIR)/synth/cell_diff.txt: $(ECO_DIR)/synth/synth.v $(TOP_BUILD)/synth/synth.v
	tclsh scripts/cell_counts.tcl $(TOP_BUILD)/synth/synth.v > $(ECO_DIR)/synth/release_counts.txt
	paste -d '|' $(ECO_DIR)/synth/release_counts.txt $(ECO_DIR)/synth/synth_counts.txt | awk -F'|' \
	  'NR == 1 {printf "%-28s %9s %9s %9s\n", "cell counts", "release", "patched", "change"; next} \
	   {match($$1, / [0-9]+/); name = substr($$1, 3, RSTART - 3); before = substr($$1, RSTART, RLENGTH) + 0; \
	    match($$2, / [0-9]+/); after = substr($$2, RSTART, RLENGTH) + 0; \
	    sub(/ +$$/, "", name); printf "%-28s %9d %9d %+9d\n", name, before, after, after - before}' > $@
	@cat $@

eco-synth: $(ECO_DIR)/synth/cell_diff.txt

# ------------------------------------------------------------------------------
# Own bench build with the probes on the patched copy: the release runs, the
# probe runs and the new runs, by tb/bench.mk run inside the copy
# ------------------------------------------------------------------------------
ECO_BENCH_MAKE = $(MAKE) --no-print-directory -C $(ECO_TREE) -f tb/bench.mk

eco-bench: $(ECO_TREE)/patched
	$(ECO_BENCH_MAKE) model-test bench BENCH_DIR=$(abspath $(ECO_DIR)/bench) PROBE_RUNS='$(PROBE_RUNS) $(ECO_RUNS)'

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
