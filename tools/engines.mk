# ==============================================================================
# engines.mk : the engines' mend (eco/engines.patch) in each product: its new
#              bench tests refuse the unmended engines
# ==============================================================================
#
#   make engines-selftest        the 1.1 GHz product's copy (build/eco/tree),
#                                at 0.909 ns
#   make grade-engines-selftest  the grade's four-patch copy at metal
#                                revision 01 (build/grade/tree_r1), at 0.833 ns
#   make wide-engines-selftest   the wide product's four-patch copy at metal
#                                revision 00 (build/grade/tree_wide), at 0.909 ns
#
# Bad input, as grade-bench-selftest makes one (tools/grade_fn.mk): the
# product's copy with the RTL files that eco/engines.patch changes
# (rtl/bank/dbp_counter_engine.sv and rtl/bank/dbp_signature_engine.sv) put
# back as the committed rtl/bank/ has them, checked to differ from the copy
# in those files alone, under the copy's bench and model, built without the
# probes as the sign-off bench is. Each run of ENGINES_RUNS, the runs that
# hold the mend's new bench tests, must end in BENCH FAIL there, and not by a
# test that the bench does not know.
#
# ENGINES_RUNS holds the mend's two tests, one run each. With the stand-in
# patch (header line '# Stand-in:'), which adds no bench test, the list is
# set empty on the command line: the copy and its file check run, and the
# target says plainly that no run was made; with the mend's patch in place
# and no run listed, it fails.

ENGINES_RUNS ?= "+test=dbg_init" "+test=stream_visible"

ENGINES_DIR       = $(ECO_DIR)/engines
ENGINES_RTL_FILES = $(shell sed -n 's|^+++ b/\(rtl/.*\)|\1|p' $(ENGINES_PATCH) | sort -u)
ENGINES_STAND_IN  = ^\# Stand-in:

# Every product's target, for make signoff and CI
ENGINES_SELFTESTS = engines-selftest grade-engines-selftest wide-engines-selftest

.PHONY: $(ENGINES_SELFTESTS)

# $(call engines_selftest,TARGET,TREE,FOLDER,RTL,BENCH,PERIOD): the bad input
# of copy TREE in FOLDER, built from its RTL and BENCH files, run at PERIOD ns
define engines_selftest
	rm -rf $(3)
	mkdir -p $(3)
	cp -r $(2)/rtl $(2)/tb $(3)/
	cp $(ENGINES_RTL_FILES) $(3)/rtl/bank/
	@changed=$$($(call GRADE_FN_DIFFER,$(2),$(3))); \
	patched=$$(echo $(ENGINES_RTL_FILES) | tr ' ' '\n' | sort | paste -sd' '); \
	echo "$(1): engine files put back to the committed ones: $$changed"; \
	test -n "$$patched" && test "$$changed" = "$$patched" || \
	  { echo "$(1): FAIL the copy differs in '$$changed', the mend's RTL is '$$patched'"; exit 1; }
	@if [ -z '$(strip $(ENGINES_RUNS))' ]; then \
	  if grep -q '$(ENGINES_STAND_IN)' $(ENGINES_PATCH); then \
	    echo "$(1): NOT RUN: no run is listed (ENGINES_RUNS is empty): $(ENGINES_PATCH) is the stand-in, which adds no bench test; no build made"; \
	  else \
	    echo "$(1): FAIL $(ENGINES_PATCH) is not the stand-in, and ENGINES_RUNS lists no run of its new tests"; exit 1; \
	  fi; \
	fi
	$(if $(strip $(ENGINES_RUNS)),$(call grade_fn_build,$(3),$(BENCH_THREADS),,$(4),$(5)))
	@failed=0; count=0; \
	for run in $(ENGINES_RUNS); do \
	  count=$$((count + 1)); log=$(3)/run_$$count.log; \
	  $(call grade_fn_run,$(3),$$run,$$log,$(6)); \
	  unknown=$$(grep -c "unknown test" $$log || true); \
	  echo "$(1): '$$run' on the unmended engines: $${verdict:-no verdict}, errors $$(sed -n 's/^errors: //p' $$log)"; \
	  { grep -m 5 "^ERROR" $$log || true; } | sed 's/^/    /'; \
	  test "$$verdict" = "BENCH FAIL" && test "$$unknown" = 0 || \
	    { echo "$(1): FAIL '$$run' must end in BENCH FAIL on the unmended engines, by a test the bench knows"; failed=1; }; \
	done; \
	test $$failed = 0 || exit 1; \
	if [ $$count -gt 0 ]; then echo "$(1): $$count of $$count runs of the mend's tests refused the unmended engines (BENCH FAIL)"; fi
endef

engines-selftest: $(ECO_TREE)/patched $(GRADE_CELL_MODELS)
	$(call engines_selftest,engines-selftest,$(ECO_TREE),$(ENGINES_DIR)/release,$(RTL_FILES),$(BENCH_FILES),$(PERIOD_NS))

grade-engines-selftest: $(FIX_TREE)/patched $(GRADE_CELL_MODELS)
	$(call engines_selftest,grade-engines-selftest,$(FIX_TREE),$(ENGINES_DIR)/grade,$(FIX_COPY_RTL),$(FIX_COPY_BENCH),$(GRADE_PERIOD))

wide-engines-selftest: $(WIDE_TREE)/patched $(GRADE_CELL_MODELS)
	$(call engines_selftest,wide-engines-selftest,$(WIDE_TREE),$(ENGINES_DIR)/wide,$(FIX_COPY_RTL),$(FIX_COPY_BENCH),$(WIDE_PERIOD))
