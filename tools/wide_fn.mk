# ==============================================================================
# wide_fn.mk : release 1.7's function, release 1.6's at metal revision 0: the
#              patched copy, the model's self-test and the own bench, the
#              self-tests of the model and of the bench's REVISION read, the
#              sign-off command's function checks at both levels, the reset
#              check and the check of REVISION's tie cells
# ==============================================================================
#
#   make wide-tree             the four-patch copy at metal revision 0
#                              (build/grade/tree_wide)
#   make wide-bench            the model's self-test and the own bench build
#                              with probes on the copy, at 0.909 ns
#   make wide-model-selftest   the model's self-test of release 1.6's copy
#                              under the derivative's setting, and without a
#                              setting: each must fail
#   make wide-bench-selftest   the derivative's REVISION read against its
#                              written word, on release 1.6's RTL: must fail
#   make wide-rtl-signoff      lock, design, bench and coverage of
#                              dbp_bank_wide and lenham_dbp_wide
#   make wide-bank-mutants     the sign-off command's mutants of dbp_bank_wide
#   make wide-top-mutants      the same of lenham_dbp_wide
#   make wide-reset-x          four-state reset check of the copy's RTL
#   make wide-rev-ties         REVISION's 16 tie cells in a wide top netlist
#                              (WIDE_REV_NETLIST), expected at the setting
#   make wide-top-ci-rev-ties  the wide top synthesised with black-box banks,
#                              then wide-rev-ties on that netlist
#
# Release 1.7 has release 1.6's function: its copy is the grade's copy with
# eco/revision_1.patch (four_patch_tree, tools/fix_fn.mk), with the two
# packages that make writes from the product's one setting,
# WIDE_METAL_REVISION below. REVISION reads 0x0000_0000: the derivative is a
# new base at metal revision 0. The copy differs from release 1.6's in those
# two packages alone (make wide-bench-selftest checks it). The sign-off run
# of protocol writes the product's REVISION word in its arguments,
# +revision=00000000 (designs/dbp_bank_wide.json, designs/lenham_dbp_wide.json),
# a value that comes from neither the RTL nor the model nor the setting.

# REVISION bits 7:0 of release 1.7, two hex digits
WIDE_METAL_REVISION := 00

WIDE_FN_DIR   = $(GRADE_FN_DIR)
WIDE_PERIOD  := 0.909
WIDE_DESIGNS := designs/dbp_bank_wide.json designs/lenham_dbp_wide.json

# The generated packages, written beside the copy's stamp
WIDE_PKG_DIR  = $(WIDE_FN_DIR)/wide_tree
WIDE_STAMP    = $(WIDE_PKG_DIR)/tree_wide.sum
WIDE_REV_PKGS = $(WIDE_PKG_DIR)/$(notdir $(REV_PKG)) $(WIDE_PKG_DIR)/$(notdir $(REV_MODEL_PKG))

# The sign-off run that holds the REVISION read, with the product's word
# written in its arguments (both designs list it)
WIDE_REV_WORD = 00000000
WIDE_REV_RUN  = $(GRADE_REV_RUN) +revision=$(WIDE_REV_WORD)

# The runs that the own bench adds: release 1.6's, and the REVISION read
# against the written word
WIDE_RUNS = $(FIX_RUNS) "$(WIDE_REV_RUN)"

.PHONY: wide-tree wide-bench wide-model-selftest wide-bench-selftest wide-rtl-signoff \
        wide-bank-rtl-signoff wide-top-rtl-signoff wide-bank-mutants wide-top-mutants \
        wide-reset-x wide-rev-ties wide-top-ci-synth wide-top-ci-rev-ties

# ------------------------------------------------------------------------------
# Patched copy, redone when a patch, a source, the specification or the
# setting's packages change in content
# ------------------------------------------------------------------------------
$(WIDE_PKG_DIR)/%_pkg.sv: FORCE
	$(call rev_pkg_write,$(WIDE_METAL_REVISION),release 1.7,WIDE_METAL_REVISION in tools/wide_fn.mk)

$(WIDE_STAMP): $(WIDE_REV_PKGS) FORCE
	$(call stamp_recipe,$(ECO_PATCHES) $(GRADE_FN_PATCHES) $(FIX_PATCH) $(ECO_SOURCES) $(FIX_DOCS) $(WIDE_REV_PKGS))

$(WIDE_TREE)/patched: $(WIDE_STAMP) $(GRADE_TREE)/patched
	$(call four_patch_tree,$(WIDE_REV_PKGS))

wide-tree: $(WIDE_TREE)/patched

# ------------------------------------------------------------------------------
# The model's self-test with the setting, then the own bench build with the
# probes on the copy, as fix-bench builds it, at the derivative's period
# ------------------------------------------------------------------------------
WIDE_BENCH_MAKE = $(MAKE) --no-print-directory -C $(WIDE_TREE) -f tb/bench.mk

wide-bench: $(WIDE_TREE)/patched $(GRADE_CELL_MODELS)
	$(call rev_model_build,$(WIDE_TREE),$(WIDE_FN_DIR)/wide_bench/model)
	$(call rev_model_run,$(WIDE_FN_DIR)/wide_bench/model,$(WIDE_METAL_REVISION))
	$(WIDE_BENCH_MAKE) bench BENCH_DIR=$(abspath $(WIDE_FN_DIR)/wide_bench) MODEL_FILES='$(FIX_MODEL_FILES)' BENCH_RUNS='$(SIGNOFF_BENCH_RUNS)' \
	    CELL_MODELS='$(abspath $(GRADE_CELL_MODELS))' VERILATOR_FLAGS='$(VERILATOR_FLAGS) -MAKEFLAGS OPT_FAST=-O0' \
	    PROBE_RUNS='$(PROBE_RUNS) $(WIDE_RUNS) $(ENGINES_OWN_RUNS)' PERIOD_NS=$(WIDE_PERIOD)

# ------------------------------------------------------------------------------
# Bad input of the model's self-test: release 1.6's copy, whose model reads
# metal revision 1 from its package, run under the derivative's setting, 0,
# and run with no setting. Each run must end in MODEL FAIL with the REVISION
# check as its one failed check, by its expected line.
# ------------------------------------------------------------------------------
WIDE_MODEL_BREAK_DIR = $(WIDE_FN_DIR)/wide_model_release_1_6
WIDE_MODEL_EXPECTED  = MODEL CHECK FAILED: REVISION reads 0x000000$(FIX_METAL_REVISION), the setting's metal revision 0x$(WIDE_METAL_REVISION)
WIDE_MODEL_UNSET     = MODEL CHECK FAILED: REVISION: no +metal_revision=HH, the product's setting, was given

# $(call wide_model_refused,ARGUMENTS,LOG,EXPECTED): the run, and its verdict
define wide_model_refused
$(WIDE_MODEL_BREAK_DIR)/Vdbp_model_test $(1) > $(2) 2>&1 || true; \
failed=$$(grep -c "^MODEL CHECK FAILED: " $(2) || true); \
echo "wide-model-selftest: release 1.6's model with '$(1)': $$(grep -x "MODEL PASS\|MODEL FAIL" $(2) || echo no verdict), $$failed failed"; \
grep "^MODEL CHECK FAILED: \|^MODEL checks " $(2) | sed 's/^/    /'; \
grep -qx "MODEL FAIL" $(2) && grep -qxF "$(3)" $(2) && test "$$failed" = 1 || \
  { echo "wide-model-selftest: FAIL the run must end in MODEL FAIL by '$(3)' alone"; exit 1; }
endef

wide-model-selftest: $(FIX_TREE)/patched
	$(call rev_model_build,$(FIX_TREE),$(WIDE_MODEL_BREAK_DIR))
	@$(call wide_model_refused,+metal_revision=$(WIDE_METAL_REVISION),$(WIDE_MODEL_BREAK_DIR)/setting.log,$(WIDE_MODEL_EXPECTED))
	@$(call wide_model_refused,,$(WIDE_MODEL_BREAK_DIR)/unset.log,$(WIDE_MODEL_UNSET))
	@echo "wide-model-selftest: the self-test refused a model at metal revision 0x$(FIX_METAL_REVISION) under the setting 0x$(WIDE_METAL_REVISION), and a run without a setting"

# ------------------------------------------------------------------------------
# Bad input of the bench's REVISION read: release 1.6's copy (RTL and model at
# metal revision 1, checked to differ from the derivative's copy in the two
# generated packages alone) under the derivative's run of protocol, whose
# arguments write the word 0x00000000, built without the probes as the
# sign-off bench is. The model agrees with that RTL, so the run's model
# compare passes, as the four patches alone passed the derivative (DR-R17-1).
# The run must end in BENCH FAIL with every read against the written word
# refused, by the expected line, and no other error.
# ------------------------------------------------------------------------------
WIDE_BREAK_DIR     = $(WIDE_FN_DIR)/wide_release_1_6
WIDE_BREAK_FILES   = $(sort $(REV_PKG) $(REV_MODEL_PKG))
WIDE_REV_EXPECTED  = written REVISION after reset: read 0x000000$(FIX_METAL_REVISION), the run's +revision gives 0x$(WIDE_REV_WORD)

# The files in which the rtl/ and tb/ folders of two copies differ, relative
# to each: changed ones and those that one of them alone holds
WIDE_DIFFER = { diff -rq $(1)/rtl $(2)/rtl || true; diff -rq $(1)/tb $(2)/tb || true; } | \
  sed 's|^Files \([^ ]*\) and .* differ$$|\1|; s|^Only in \([^:]*\): \(.*\)$$|\1/\2|' | \
  sed 's|^$(1)/||; s|^$(2)/||' | sort | paste -sd' '

wide-bench-selftest: $(WIDE_TREE)/patched $(FIX_TREE)/patched $(GRADE_CELL_MODELS)
	@for json in $(WIDE_DESIGNS); do \
	  grep -qF '"$(WIDE_REV_RUN)"' $$json || { echo "wide-bench-selftest: FAIL $$json has no run '$(WIDE_REV_RUN)'"; exit 1; }; \
	done
	@echo "wide-bench-selftest: $(WIDE_DESIGNS) run '$(WIDE_REV_RUN)'"
	rm -rf $(WIDE_BREAK_DIR)
	mkdir -p $(WIDE_BREAK_DIR)
	cp -r $(FIX_TREE)/rtl $(FIX_TREE)/tb $(WIDE_BREAK_DIR)/
	@changed=$$($(call WIDE_DIFFER,$(WIDE_TREE),$(WIDE_BREAK_DIR))); \
	echo "wide-bench-selftest: release 1.6's copy differs from the derivative's in: $$changed"; \
	test "$$changed" = "$(WIDE_BREAK_FILES)" || \
	  { echo "wide-bench-selftest: FAIL the copies differ in '$$changed', not in '$(WIDE_BREAK_FILES)' alone"; exit 1; }
	$(call grade_fn_build,$(WIDE_BREAK_DIR),$(BENCH_THREADS),,$(FIX_COPY_RTL),$(FIX_COPY_BENCH))
	@log=$(WIDE_BREAK_DIR)/protocol.log; \
	$(call grade_fn_run,$(WIDE_BREAK_DIR),$(WIDE_REV_RUN),$$log,$(WIDE_PERIOD)); \
	errors=$$(sed -n 's/^errors: //p' $$log); \
	reads=$$(grep -c "^CHECKED written REVISION " $$log || true); \
	refused=$$(grep -c "^ERROR cycle [0-9]*: written REVISION " $$log || true); \
	model=$$(grep -c "^ERROR cycle [0-9]*: REVISION " $$log || true); \
	echo "wide-bench-selftest: '$(WIDE_REV_RUN)' on release 1.6's RTL: $${verdict:-no verdict}, errors $${errors:-0}, reads against the written word refused $$refused of $$reads, against the model $$model"; \
	grep "^CHECKED REVISION \|^ERROR cycle [0-9]*: written REVISION " $$log | sed 's/^/    /'; \
	grep -q "^ERROR cycle [0-9]*: $(WIDE_REV_EXPECTED)$$" $$log || \
	  { echo "wide-bench-selftest: FAIL no line '$(WIDE_REV_EXPECTED)'"; exit 1; }; \
	test "$$verdict" = "BENCH FAIL" && test "$$reads" -gt 0 && test "$$refused" = "$$reads" && \
	  test "$$errors" = "$$refused" && test "$$model" = 0 || \
	  { echo "wide-bench-selftest: FAIL every read against the written word, and nothing else, must be refused and the run end in BENCH FAIL"; exit 1; }
	@echo "wide-bench-selftest: the REVISION read against the written 0x$(WIDE_REV_WORD) refused release 1.6's RTL (BENCH FAIL)"

# ------------------------------------------------------------------------------
# The sign-off command's function checks at both levels, each with its own
# --out. They read the sources alone: the configurations' synthesis, layout,
# GDS and bank report files are read only by checks that --only leaves out.
# ------------------------------------------------------------------------------
wide-rtl-signoff: wide-bank-rtl-signoff wide-top-rtl-signoff

wide-bank-rtl-signoff: wide-tree
	signoff run -j $(SIGNOFF_JOBS) signoff/dbp_bank_wide.toml --only lock,design,bench,coverage \
	    --out $(SIGNOFF_OUT)/dbp_bank_wide_rtl

wide-top-rtl-signoff: wide-tree
	signoff run -j $(SIGNOFF_JOBS) signoff/lenham_dbp_wide.toml --only lock,design,bench,coverage \
	    --out $(SIGNOFF_OUT)/lenham_dbp_wide_rtl

wide-bank-mutants: wide-tree
	signoff run -j $(SIGNOFF_JOBS) signoff/dbp_bank_wide.toml --only mutants --out $(SIGNOFF_OUT)/dbp_bank_wide_mutants

wide-top-mutants: wide-tree
	signoff run -j $(SIGNOFF_JOBS) signoff/lenham_dbp_wide.toml --only mutants --out $(SIGNOFF_OUT)/lenham_dbp_wide_mutants

# ------------------------------------------------------------------------------
# Four-state reset check of the copy's RTL, as fix-reset-x does it
# ------------------------------------------------------------------------------
wide-reset-x: wide-tree
	$(MAKE) --no-print-directory reset-x RESET_X_BUILD=$(WIDE_FN_DIR)/reset_x_wide \
	    POPPY_RTL="$(GRADE_RESET_X_TIES) $(patsubst %,$(WIDE_TREE)/%,$(REV_PKG) $(POPPY_RTL) $(GRADE_REV_RTL))"

# ------------------------------------------------------------------------------
# REVISION's tie cells in a synthesised wide top (grade-rev-ties, with its
# bad input), expected at the setting. WIDE_REV_NETLIST is the wide flow's
# synthesis by default; wide-top-ci-rev-ties synthesises the copy's top with
# black-box banks, as grade-top-ci-early does for the grade, and checks that.
# ------------------------------------------------------------------------------
WIDE_REV_NETLIST  ?= $(WIDE_TOP_BUILD)/synth/synth.v
WIDE_REV_DIR      ?= $(WIDE_FN_DIR)/rev_ties_wide
WIDE_TOP_CI_BUILD := build/flow/top_ci_wide
WIDE_TOP_CI_RTL    = $(patsubst %,$(WIDE_TREE)/%,$(REV_PKG) $(TOP_RTL_FILES) $(GRADE_REV_RTL))

wide-rev-ties: wide-tree
	@test -f $(WIDE_REV_NETLIST) || { echo "wide-rev-ties: FAIL no netlist $(WIDE_REV_NETLIST)"; exit 1; }
	$(MAKE) --no-print-directory grade-rev-ties GRADE_REV_NETLIST=$(WIDE_REV_NETLIST) \
	    GRADE_REV_DIR=$(WIDE_REV_DIR) GRADE_REV_VALUE=$(WIDE_METAL_REVISION)

wide-top-ci-synth: wide-tree
	$(MAKE) --no-print-directory top-ci-synth DBP_GRADE=$(WIDE_NAME) TOP_CI_BUILD=$(WIDE_TOP_CI_BUILD) \
	    TOP_RTL="$(WIDE_TOP_CI_RTL)" BANK_RTL="$(WIDE_BANK_RTL)"

wide-top-ci-rev-ties: wide-top-ci-synth
	$(MAKE) --no-print-directory wide-rev-ties WIDE_REV_NETLIST=$(WIDE_TOP_CI_BUILD)/synth.v

# ------------------------------------------------------------------------------
# The function checks that CI runs: bench builds and runs (one compile
# thread each in CI's bench lane), then the sign-off command's runs and the
# tie check (its checks lane)
# ------------------------------------------------------------------------------
WIDE_FN_CI_BENCH   = wide-bench wide-model-selftest wide-bench-selftest wide-reset-x
WIDE_FN_CI_SIGNOFF = wide-rtl-signoff wide-bank-mutants wide-top-mutants wide-top-ci-rev-ties
WIDE_FN_CI         = $(WIDE_FN_CI_BENCH) $(WIDE_FN_CI_SIGNOFF)
