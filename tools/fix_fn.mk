# ==============================================================================
# fix_fn.mk : release 1.6, the first metal-only fix of release 1.5: its
#             function (CTRL.DEAD_THR = 0 turns dead predictions off, REVISION
#             reads 1) in a patched copy, its bench, the bench's self-test on
#             release 1.5's RTL and the own mutants of the fix
# ==============================================================================
#
#   make fix-tree              copy of build/grade/tree and doc/interface.rst
#                              with eco/revision_1.patch and the generated
#                              packages of metal revision 1
#   make fix-bench             the model's self-test and the own bench build
#                              with probes on the copy
#   make fix-bench-selftest    the new cases on release 1.5's RTL
#   make fix-mutants           own mutants of the DEAD_THR = 0 flag and of
#                              REVISION
#
# eco/revision_1.patch is applied fourth, after eco/bank_off.patch,
# eco/ctrl_word.patch and eco/revision.patch: to a copy of the grade's copy
# (tools/grade_fn.mk), never to the committed sources or to build/grade/tree.
# The copy also holds doc/interface.rst, which the patch changes; the
# committed specification stays release 1.5's. Unlike release 1.5, the fix
# changes the bank's RTL (rtl/bank/dbp_bank.sv of the copy), so both levels'
# designs name the copy (designs/dbp_bank_1g2_r1.json,
# designs/lenham_dbp_1g2_r1.json). The new test dead_off and the new cases of
# bank_off_window run in the sign-off run of thresholds; the REVISION read
# runs in protocol.
#
# The metal revision is one setting a product, FIX_METAL_REVISION here
# (release 1.6) and WIDE_METAL_REVISION in tools/wide_fn.mk (release 1.7,
# the same four patches at metal revision 0). From it make writes two
# packages into the product's copy after the patch: lenham_rev_pkg
# (rtl/top/lenham_rev_pkg.sv), which the copy's rtl/top/lenham_regs.sv
# reads, and dbp_model_rev_pkg (tb/dbp_model_rev_pkg.sv), which the model
# reads. The model's self-test takes the setting as +metal_revision and the
# tie check as its expected value (grade-rev-ties, grade-rev-ties-routed). No
# file of a copy is edited by hand.
#
# The four-patch copy at FIX_METAL_REVISION is the 1.2 GHz grade's RTL: the
# grade's make lays both grade levels out from it (tools/grade.mk), and
# designs/dbp_bank_1g2.json and designs/lenham_dbp_1g2.json name its files.
# Release 1.6's metal fix on release 1.5's layouts (tools/fix.mk) is outside
# the build; the reset check of the four-patch RTL is grade-reset-x
# (tools/grade_release.mk).

FIX_PATCH  := eco/revision_1.patch
FIX_DOCS   := doc/interface.rst
FIX_DIR    := $(GRADE_FN_DIR)
FIX_TREE   ?= $(FIX_DIR)/tree_r1
FIX_STAMP  := $(FIX_DIR)/fix_tree/tree_r1.sum
FIX_JOBS   ?= $(GRADE_FN_JOBS)

# The runs that the patches add to the bench: release 1.2's and dead_off; the
# window cases of releases 1.4 and 1.6 are part of bank_off_window, the
# REVISION read part of protocol
FIX_RUNS = $(GRADE_FN_RUNS) "+test=dead_off"

# The sign-off run that holds the new cases (designs/*_1g2_r1.json)
FIX_WINDOW_RUN = +test=thresholds +then=dead_off,bank_off_window

.PHONY: fix-tree fix-bench fix-bench-selftest fix-mutants

# ------------------------------------------------------------------------------
# Metal revision: the product's one setting and the packages written from it
# ------------------------------------------------------------------------------
# REVISION bits 7:0 of release 1.6, two hex digits
FIX_METAL_REVISION := 01

# The generated packages in a copy: the RTL's and the model's
REV_PKG       := rtl/top/lenham_rev_pkg.sv
REV_MODEL_PKG := tb/dbp_model_rev_pkg.sv

# Release 1.6's, written beside the copy's stamp
FIX_PKG_DIR  = $(FIX_DIR)/fix_tree
FIX_REV_PKGS = $(FIX_PKG_DIR)/$(notdir $(REV_PKG)) $(FIX_PKG_DIR)/$(notdir $(REV_MODEL_PKG))

# $(call rev_pkg_write,VALUE,PRODUCT,SETTING): the target, a package named
# as its file that holds METAL_REVISION = 8'hVALUE, replaced only when its
# content changes, so that its date, and the copy's stamp, move with the
# value alone
define rev_pkg_write
	@echo '$(1)' | grep -qx '[0-9A-Fa-f][0-9A-Fa-f]' || { echo "revision: $(3) is '$(1)', not two hex digits"; exit 1; }
	@mkdir -p $(@D)
	@new=$@.$$$$.new; printf '%s\n' \
	  '// ----------------------------------------------------------------------------' \
	  '// $(@F)  Metal revision of $(2)' \
	  '// ----------------------------------------------------------------------------' \
	  '// Written by make (rev_pkg_write, tools/fix_fn.mk) from the product'"'"'s one' \
	  '// setting, $(3); not edited by hand.' \
	  'package $(basename $(@F));' \
	  '' \
	  "  localparam logic [7:0] METAL_REVISION = 8'h$(1);   // REVISION bits 7:0" \
	  '' \
	  'endpackage' > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "revision: $@ written, metal revision 0x$(1)"; fi
endef

$(FIX_PKG_DIR)/%_pkg.sv: FORCE
	$(call rev_pkg_write,$(FIX_METAL_REVISION),release 1.6,FIX_METAL_REVISION in tools/fix_fn.mk)

# $(call four_patch_tree,PACKAGES): the target's folder made anew as the
# four-patch copy, with the generated PACKAGES (the RTL's, then the model's)
define four_patch_tree
	rm -rf $(@D)
	mkdir -p $(@D)/doc
	cp -r $(GRADE_TREE)/rtl $(GRADE_TREE)/tb $(GRADE_TREE)/designs $(GRADE_TREE)/constraints $(@D)/
	cp $(FIX_DOCS) $(@D)/doc/
	patch -p1 -s -d $(@D) < $(FIX_PATCH)
	@test ! -e $(@D)/$(REV_PKG) && test ! -e $(@D)/$(REV_MODEL_PKG) || \
	  { echo "four-patch copy: the patches wrote $(REV_PKG) or $(REV_MODEL_PKG), which make generates"; exit 1; }
	cp $(word 1,$(1)) $(@D)/$(REV_PKG)
	cp $(word 2,$(1)) $(@D)/$(REV_MODEL_PKG)
	cat $(GRADE_FN_PATCHES) $(FIX_PATCH) > $@
endef

# ------------------------------------------------------------------------------
# Patched copy, redone when a patch, a source, the specification or the
# setting's packages change in content
# ------------------------------------------------------------------------------
$(FIX_STAMP): $(FIX_REV_PKGS) FORCE
	$(call stamp_recipe,$(ECO_PATCHES) $(GRADE_FN_PATCHES) $(FIX_PATCH) $(ECO_SOURCES) $(FIX_DOCS) $(FIX_REV_PKGS))

$(FIX_TREE)/patched: $(FIX_STAMP) $(GRADE_TREE)/patched
	$(call four_patch_tree,$(FIX_REV_PKGS))

fix-tree: $(FIX_TREE)/patched

# ------------------------------------------------------------------------------
# The model's self-test, then the own bench build with the probes on the
# copy: the release runs, the probe runs and the runs of releases 1.2 and 1.6
# alone, at the grade's period, as grade-bench builds it (C++ at -O0)
# ------------------------------------------------------------------------------
FIX_BENCH_MAKE = $(MAKE) --no-print-directory -C $(FIX_TREE) -f tb/bench.mk

# A copy's model files: the generated package first
FIX_MODEL_FILES = $(REV_MODEL_PKG) $(MODEL_FILES)

# A copy's RTL and bench files for builds without the probes
FIX_COPY_RTL   = $(REV_PKG) $(GRADE_FN_COPY_RTL)
FIX_COPY_BENCH = $(REV_MODEL_PKG) $(BENCH_FILES)

# $(call rev_model_build,TREE,FOLDER): the model's self-test of copy TREE,
# built in FOLDER as tb/bench.mk builds it, with the generated package. The
# copy's tb/bench.mk gives its run no argument, so the test is built here.
define rev_model_build
	@mkdir -p $(2)
	$(VERILATOR) $(VERILATOR_FLAGS) -MAKEFLAGS OPT_FAST=-O0 --Mdir $(2) --top-module dbp_model_test \
	  $(patsubst %,$(1)/%,$(FIX_MODEL_FILES) tb/dbp_model_test.sv) > $(2)/build.log 2>&1 || \
	  { tail -n 30 $(2)/build.log; exit 1; }
endef

# $(call rev_model_run,FOLDER,VALUE): its run with +metal_revision=VALUE, the
# product's setting; it passes on MODEL PASS alone
define rev_model_run
	$(1)/Vdbp_model_test +metal_revision=$(2) > $(1)/run.log 2>&1 || true
	@cat $(1)/run.log
	@grep -qx "MODEL PASS" $(1)/run.log
endef

fix-bench: $(FIX_TREE)/patched $(GRADE_CELL_MODELS)
	$(call rev_model_build,$(FIX_TREE),$(FIX_DIR)/fix_bench/model)
	$(call rev_model_run,$(FIX_DIR)/fix_bench/model,$(FIX_METAL_REVISION))
	$(FIX_BENCH_MAKE) bench BENCH_DIR=$(abspath $(FIX_DIR)/fix_bench) MODEL_FILES='$(FIX_MODEL_FILES)' BENCH_RUNS='$(SIGNOFF_BENCH_RUNS)' \
	    CELL_MODELS='$(abspath $(GRADE_CELL_MODELS))' VERILATOR_FLAGS='$(VERILATOR_FLAGS) -MAKEFLAGS OPT_FAST=-O0' \
	    PROBE_RUNS='$(PROBE_RUNS) $(FIX_RUNS) $(ENGINES_OWN_RUNS)' PERIOD_NS=$(GRADE_PERIOD)

# ------------------------------------------------------------------------------
# Bad input: release 1.5's RTL (the copy with the RTL part of
# eco/revision_1.patch and the RTL's generated package taken back, checked to
# differ from the copy in those files alone) under the copy's bench and model
# (which reads its own generated package), built without the probes as
# the sign-off bench is. Both sign-off runs that hold the new cases must end
# in BENCH FAIL: in the run of thresholds, every case of dead_off under
# DEAD_THR 0 with a bank on (release 1.5's bank answers dead) and every word
# of bank_off_window between DEAD_THR 10 and 0 must have predictions that the
# model refused; in the run of protocol, the REVISION reads (0 where the
# model reads 1) must be refused, and they must be its only errors. The
# target prints each case with its count.
# ------------------------------------------------------------------------------
FIX_BREAK_DIR  = $(FIX_DIR)/fix_release_rtl
FIX_RTL_FILES  = $(shell sed -n 's|^+++ b/\(rtl/.*\)|\1|p' $(FIX_PATCH) | sort -u)
FIX_LOOKUPS    = ^CHECKED DEAD_THR 0 case:
FIX_CONTROLS   = ^CHECKED DEAD_THR control:
FIX_WORDS      = ^CHECKED DEAD_THR word bank
FIX_REFUSED    = [:,] 0 refused by the model$$

# $(call fix_refused,PATTERN,LOG): the lines of PATTERN, and of those the ones
# with a prediction that the model refused, in $$lines and $$refused
define fix_refused
lines=$$(grep -c "$(1)" $(2) || true); \
refused=$$(grep "$(1)" $(2) | grep -vc "$(FIX_REFUSED)" || true)
endef

fix-bench-selftest: $(FIX_TREE)/patched $(GRADE_CELL_MODELS)
	rm -rf $(FIX_BREAK_DIR)
	mkdir -p $(FIX_BREAK_DIR)
	cp -r $(GRADE_TREE)/rtl $(FIX_TREE)/tb $(FIX_BREAK_DIR)/
	@changed=$$($(call GRADE_FN_DIFFER,$(FIX_TREE),$(FIX_BREAK_DIR))); \
	patched=$$(echo $(FIX_RTL_FILES) $(REV_PKG) | tr ' ' '\n' | sort | paste -sd' '); \
	echo "fix-bench-selftest: RTL taken back to release 1.5's: $$changed"; \
	test -n "$$patched" && test "$$changed" = "$$patched" || \
	  { echo "fix-bench-selftest: FAIL the copy differs in '$$changed', the patch's RTL and package are '$$patched'"; exit 1; }
	$(call grade_fn_build,$(FIX_BREAK_DIR),$(BENCH_THREADS),,,$(FIX_COPY_BENCH))
	@log=$(FIX_BREAK_DIR)/window.log; \
	$(call grade_fn_run,$(FIX_BREAK_DIR),$(FIX_WINDOW_RUN),$$log); \
	echo "fix-bench-selftest: '$(FIX_WINDOW_RUN)' on release 1.5's RTL: $${verdict:-no verdict}, errors $$(sed -n 's/^errors: //p' $$log)"; \
	$(call fix_refused,$(FIX_LOOKUPS),$$log); lookups=$$lines; lookups_refused=$$refused; \
	$(call fix_refused,$(FIX_CONTROLS),$$log); controls=$$lines; controls_refused=$$refused; \
	echo "  dead_off, DEAD_THR 0 with a bank on: $$lookups_refused of $$lookups cases refused; controls: $$controls_refused of $$controls refused"; \
	grep "$(FIX_LOOKUPS)\|$(FIX_CONTROLS)" $$log | sed 's/^CHECKED DEAD_THR /    /; s/: codes of counters 0, 3, 8, 12, 15 in banks 0 to 3: / /'; \
	$(call fix_refused,$(FIX_WORDS),$$log); words=$$lines; words_refused=$$refused; \
	echo "  bank_off_window, words between DEAD_THR 10 and 0: $$words_refused of $$words cases refused"; \
	grep "$(FIX_WORDS)" $$log | sed 's/^CHECKED DEAD_THR word /    /; s/ (o old word.*x neither)//'; \
	test "$$verdict" = "BENCH FAIL" && test "$$lookups" = 6 && test "$$lookups_refused" = 6 && \
	  test "$$words" = 16 && test "$$words_refused" = 16 || \
	  { echo "fix-bench-selftest: FAIL every DEAD_THR 0 case must be refused and the run end in BENCH FAIL"; exit 1; }
	@log=$(FIX_BREAK_DIR)/protocol.log; \
	$(call grade_fn_run,$(FIX_BREAK_DIR),$(GRADE_REV_RUN),$$log); \
	errors=$$(sed -n 's/^errors: //p' $$log); \
	reads=$$(grep -c "^CHECKED REVISION " $$log || true); \
	rev=$$(grep -c "^ERROR cycle [0-9]*: REVISION " $$log || true); \
	echo "fix-bench-selftest: '$(GRADE_REV_RUN)' on release 1.5's RTL: $${verdict:-no verdict}, errors $${errors:-0}, REVISION reads refused $$rev of $$reads"; \
	grep "^ERROR cycle [0-9]*: REVISION " $$log | sed 's/^/    /'; \
	test "$$verdict" = "BENCH FAIL" && test "$$reads" -gt 0 && test "$$rev" = "$$reads" && test "$$errors" = "$$rev" || \
	  { echo "fix-bench-selftest: FAIL every REVISION read, and nothing else, must be refused and the run end in BENCH FAIL"; exit 1; }
	@echo "fix-bench-selftest: the DEAD_THR 0 cases and the REVISION read refused release 1.5's RTL (BENCH FAIL)"

# ------------------------------------------------------------------------------
# Own mutants of the fix, each in a copy of its own by a sed edit of one file
# of the copy whose changed lines are counted, built without the probes as
# the sign-off bench is; each must make its sign-off run end in BENCH FAIL.
#   dead_off_late       the flag loaded from cfg_dead_thr_q, a cycle after the
#                       threshold: a request that meets the new DEAD_THR 0
#                       with the old flag answers dead, which neither word
#                       gives where both answer live (counter 8 at LIVE_THR
#                       10, words from 10 to 0). From 0 to 10, and at counter
#                       10, the mix answers as the old word does.
#   dead_off_dead_only  the flag gates the dead code alone: a counter at or
#                       over DEAD_THR 0 (every counter) answers no prediction
#                       and never reaches the live test
#   rev_zero            REVISION back at release 1.5's 0: the RTL's
#                       METAL_REVISION written as 8'h00 in place of the
#                       setting's package, which the model still reads
# ------------------------------------------------------------------------------
FIX_MUT_DIR     = $(FIX_DIR)/fix_mutants
FIX_MUTANTS     = dead_off_late dead_off_dead_only rev_zero
FIX_BANK_RTL    = rtl/bank/dbp_bank.sv
FIX_REGS_RTL    = rtl/top/lenham_regs.sv
FIX_DEAD_TEST   = end else if (!cfg_dead_off_q && (ctr_value >= cfg_dead_thr_q)) begin

# Per mutant: the change, the file, its sed edit, the lines it changes and
# its run
FIX_MUT_WHAT_dead_off_late      = DEAD_THR 0 flag loaded from cfg_dead_thr_q, a cycle late
FIX_MUT_FILE_dead_off_late      = $(FIX_BANK_RTL)
FIX_MUT_EDIT_dead_off_late      = s/cfg_dead_off_q <= (cfg_dead_thr == 4'd0);/cfg_dead_off_q <= (cfg_dead_thr_q == 4'd0);/
FIX_MUT_LINES_dead_off_late     = 1
FIX_MUT_RUN_dead_off_late       = $(FIX_WINDOW_RUN)
FIX_MUT_WHAT_dead_off_dead_only = the flag gates the dead code only, the compare blocks live
FIX_MUT_FILE_dead_off_dead_only = $(FIX_BANK_RTL)
FIX_MUT_EDIT_dead_off_dead_only = /$(FIX_DEAD_TEST)/{s/$(FIX_DEAD_TEST)/end else if (ctr_value >= cfg_dead_thr_q) begin/;n; \
                                  s/code = CODE_DEAD;/code = cfg_dead_off_q ? CODE_NONE : CODE_DEAD;/}
FIX_MUT_LINES_dead_off_dead_only = 2
FIX_MUT_RUN_dead_off_dead_only  = $(FIX_WINDOW_RUN)
FIX_MUT_WHAT_rev_zero           = REVISION back at 0, release 1.5's value
FIX_MUT_FILE_rev_zero           = $(FIX_REGS_RTL)
FIX_MUT_EDIT_rev_zero           = s/METAL_REVISION  = lenham_rev_pkg::METAL_REVISION;/METAL_REVISION  = 8'h00;/
FIX_MUT_LINES_rev_zero          = 1
FIX_MUT_RUN_rev_zero            = $(GRADE_REV_RUN)

FIX_MUT_BINS = $(foreach m,$(FIX_MUTANTS),$(FIX_MUT_DIR)/$(m)/obj/Vlenham_dbp_tb)

# One mutant's copy and build; the edit must change its lines alone, and the
# copy must differ from the fix's copy in that file alone
$(FIX_MUT_DIR)/%/obj/Vlenham_dbp_tb: $(FIX_TREE)/patched $(GRADE_CELL_MODELS) tools/fix_fn.mk
	rm -rf $(FIX_MUT_DIR)/$*
	mkdir -p $(FIX_MUT_DIR)/$*
	cp -r $(FIX_TREE)/rtl $(FIX_TREE)/tb $(FIX_MUT_DIR)/$*/
	sed -i "$(FIX_MUT_EDIT_$*)" $(FIX_MUT_DIR)/$*/$(FIX_MUT_FILE_$*)
	@changed=$$(diff $(FIX_TREE)/$(FIX_MUT_FILE_$*) $(FIX_MUT_DIR)/$*/$(FIX_MUT_FILE_$*) | grep -c '^>' || true); \
	test "$$changed" = "$(FIX_MUT_LINES_$*)" || { echo "fix-mutants: FAIL mutant $* changed $$changed lines, not $(FIX_MUT_LINES_$*)"; exit 1; }; \
	files=$$($(call GRADE_FN_DIFFER,$(FIX_TREE),$(FIX_MUT_DIR)/$*)); \
	test "$$files" = "$(FIX_MUT_FILE_$*)" || { echo "fix-mutants: FAIL mutant $* changed '$$files'"; exit 1; }
	$(call grade_fn_build,$(FIX_MUT_DIR)/$*,1,,$(FIX_COPY_RTL),$(FIX_COPY_BENCH))

# $(call fix_judge,MUTANT): its run, one row of the table
define fix_judge
log=$(FIX_MUT_DIR)/$(1)/run.log; \
$(call grade_fn_run,$(FIX_MUT_DIR)/$(1),$(FIX_MUT_RUN_$(1)),$$log); \
errors=$$(sed -n 's/^errors: //p' $$log); \
$(call fix_refused,$(FIX_LOOKUPS),$$log); lookups="$$refused/$$lines"; \
$(call fix_refused,$(FIX_WORDS),$$log); words="$$refused/$$lines"; \
mixed=$$(grep "$(FIX_WORDS)" $$log | grep -vc ": 0 mixed, " || true); \
rev=$$(grep -c "^ERROR cycle [0-9]*: REVISION " $$log || true); \
revs=$$(grep -c "^CHECKED REVISION " $$log || true); \
if [ "$$verdict" = "BENCH FAIL" ]; then result=caught; else result=SURVIVED; survivors=$$((survivors + 1)); fi; \
printf '%-19s %-58s %-11s %6s %7s %6s %6s %5s  %s\n' $(1) "$(FIX_MUT_WHAT_$(1))" "$${verdict:-none}" "$${errors:-0}" \
  "$$lookups" "$$words" "$$mixed" "$$rev/$$revs" $$result;
endef

# Builds side by side, one compile thread each; then each mutant's run and
# the table. A mutant is caught when its run ends in BENCH FAIL. "lookups"
# counts the cases of dead_off under DEAD_THR 0 with a prediction that the
# model refused, of those run; "words" the same for the words of
# bank_off_window between DEAD_THR 10 and 0; "mixed" the words with a
# prediction that neither word gives; "rev" the REVISION reads that differed
# from the model, of those made.
fix-mutants: $(FIX_TREE)/patched $(GRADE_CELL_MODELS)
	$(MAKE) --no-print-directory -j $(FIX_JOBS) $(FIX_MUT_BINS)
	@survivors=0; \
	printf '%-19s %-58s %-11s %6s %7s %6s %6s %5s  %s\n' mutant change verdict errors lookups words mixed rev result; \
	$(foreach m,$(FIX_MUTANTS),$(call fix_judge,$(m))) \
	echo "fix-mutants: runs '$(FIX_WINDOW_RUN)', rev_zero '$(GRADE_REV_RUN)'"; \
	echo "fix-mutants: $$survivors of $(words $(FIX_MUTANTS)) mutants survived"; \
	test $$survivors -eq 0
