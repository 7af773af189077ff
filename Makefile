# ==============================================================================
# Makefile : Lenham-DBP build, test and sign-off targets
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# A failed recipe leaves no target behind: a stage that wrote its database
# and then failed a check is run again.
.DELETE_ON_ERROR:

# The bench's self-tests (tb/bench.mk) print their first log lines through
# "| head", which ends grep by SIGPIPE when the log holds many such lines
# (CI of commit 19269d4: bench-bypass-selftest, Error 141); their verdicts
# come from grep -q and exit statuses, so their recipes run without pipefail.
bench-gate-selftest bench-bypass-selftest bench-inop-selftest: .SHELLFLAGS := -e -c

BUILD       ?= build
SIGNOFF_OUT ?= $(BUILD)/signoff_runs
SIGNOFF_JOBS ?= 8

.PHONY: all ci ci-function ci-flow rtl-signoff mutants signoff handoff clean \
        release-layouts release-checks grade-layouts grade-checks wide-layouts wide-checks

all: ci

# ------------------------------------------------------------------------------
# Tool-specific recipes live in tools/; simulation and protocol models beside
# their sources
# ------------------------------------------------------------------------------
#
# Left in the tree but not included, as they build and judge layouts that no
# product hands off any more: release 1.2's layout ECO (tools/eco_flow.mk,
# tools/eco_release.mk) and release 1.6's metal fix (tools/fix.mk). Each
# runs at commit d11832f.
-include tools/flow.mk
-include tools/top.mk
-include tools/eco.mk
-include tools/handoff.mk
-include tools/ci.mk
-include tb/bench.mk
-include tools/measure.mk
-include tools/reset_check.mk
-include tools/release.mk
-include tools/grade.mk
-include tools/grade_release.mk
-include tools/grade_fn.mk
-include tools/fix_fn.mk
-include tools/fix_measure.mk
-include tools/wide.mk
-include tools/wide_fn.mk
-include tools/wide_release.mk
-include tools/engines.mk
-include formal/formal.mk
-include doc/doc.mk

# ------------------------------------------------------------------------------
# Function checks by the sign-off command, one target a level (tools/ci.mk)
# ------------------------------------------------------------------------------
rtl-signoff: signoff-lock bank-rtl-signoff top-rtl-signoff

mutants: top-mutants bank-mutants

# ------------------------------------------------------------------------------
# Continuous integration: the README's test command
# ------------------------------------------------------------------------------
# Every check below runs side by side in two lanes, at pinned thread counts
# within the machine's cores (tools/ci.mk, schedule).
ci:
	$(MAKE) $(CI_FLAGS) --jobs=$(CI_JOBS) $(CI_SHARED)
	$(MAKE) $(CI_FLAGS) --jobs ci-lanes

# The sign-off command's function checks of the three products' six levels
# (CI_SIGNOFF), and the model's self-test, the reset checks, the own bench
# runs with their probes, each probe's bad input and the copies' self-tests
# (CI_BENCH)
ci-function: $(CI_SIGNOFF) $(CI_BENCH)

# Bank through global placement, its equivalence to the RTL, the floorplan
# and scan check on the placed bank, and the early sign-off of both levels
ci-flow: bank-ci bank-equivalence bank-check bank-early top-ci-early

# ------------------------------------------------------------------------------
# Whole sign-off: every level from a clean checkout to GDS, then the command
# and the project's own checks
# ------------------------------------------------------------------------------
# The release run records its figures in runs/signoff.csv (--record).
SIGNOFF_FLAGS ?=
export SIGNOFF_FLAGS

# One round lays out every product anew from its patched copy, each with the
# engines' mend (eco/engines.patch, tools/eco.mk), and judges it at every
# level: whole runs, flat timing, the project's own measurements, the reset
# check of its copy, the mend's bench tests refused on the unmended engines
# (tools/engines.mk), and the checks that each product has of its own.
#
# The 1.1 GHz product (levels dbp_bank and lenham_dbp, tools/release.mk):
# both levels to GDS by the release's stages from release 1.2's copy with the
# mend (build/eco/tree); no layout ECO.
release-layouts: eco-tree bank-gds top-gds
release-checks: bank-signoff top-signoff release-flat release-reset-x release-measure engines-selftest

# The 1.2 GHz grade (levels dbp_bank_1g2 and lenham_dbp_1g2, tools/grade.mk,
# tools/grade_release.mk): both levels with spares to GDS by the grade's make
# from the four-patch copy at metal revision 01 (build/grade/tree_r1,
# tools/fix_fn.mk); its whole runs, flat timing, the scan least delays and pin
# hold, the reset check, the bench cases on release 1.2's top RTL, every own
# measurement, the spare map and reach, and REVISION's ties at 01. Its whole
# runs hold the grade to the 1.1 GHz product's slot, so they read that
# product's final DEFs.
grade-layouts: fix-tree grade-bank-gds grade-top-gds
grade-checks: grade-bank-signoff-run grade-top-signoff-run grade-flat grade-least grade-least-selftest \
              grade-scan-hold grade-reset-x grade-bench-selftest grade-measure grade-spare-map grade-spare-reach grade-spare-reach-selftest \
              grade-rev-ties-routed grade-engines-selftest

# The wide product (levels dbp_bank_wide and lenham_dbp_wide, tools/wide.mk,
# tools/wide_fn.mk, tools/wide_release.mk): the second macro arrangement
# through placement for the plan's comparison and both levels to GDS from
# the four-patch copy at metal revision 00; then the two whole runs (the top
# after the bank), the function checks that the release run holds for it,
# flat timing, the scan least delays and pin hold, every own measurement,
# the spare checks and REVISION's ties at 00.
wide-layouts: wide-bank-arrangements wide-bank-gds wide-bank-check wide-congestion-pictures wide-top-gds
wide-checks: wide-bank-signoff-run wide-top-signoff-run wide-bench-selftest wide-spare-pictures $(WIDE_CHECKS) \
             wide-engines-selftest

# make signoff runs the three products side by side, each in a make of its
# own with its log in build/logs: first what all read (the macro views, the
# patched copies, the bench's clock gate model), then the three products'
# layouts, then their checks. Whole sign-off runs wait for each other by
# build/signoff/LOCK, so one runs at a time; flows and measurements run
# beside them. Thread counts are the make variables of each side
# (FLOW_THREADS, TOP_THREADS, GRADE_THREADS, GRADE_TOP_THREADS,
# WIDE_THREADS, WIDE_TOP_THREADS, MEASURE_THREADS and the *_SIGNOFF_JOBS).
SIGNOFF_LOGS ?= $(BUILD)/logs

# $(call side_by_side,TARGETS): one make a target, all at once, each logged;
# the failure of any fails the step
define side_by_side
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: $(1) side by side, logs $(foreach target,$(1),$(SIGNOFF_LOGS)/$(target).log)"
	@pids=""; \
	    for target in $(1); do \
	        $(MAKE) --no-print-directory -k $$target SIGNOFF_FLAGS=--record > $(SIGNOFF_LOGS)/$$target.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; \
	    status=0; set -- $(1); \
	    for pid in $$pids; do \
	        wait $$pid || { status=1; echo "signoff: $$1 FAILED"; tail -n 20 $(SIGNOFF_LOGS)/$$1.log; }; \
	        shift; \
	    done; \
	    for target in $(1); do grep -h "^SIGNOFF " $(SIGNOFF_LOGS)/$$target.log || true; done; \
	    exit $$status
endef

signoff: SIGNOFF_FLAGS = --record
signoff:
	$(MAKE) --no-print-directory macro-libs eco-tree grade-tree fix-tree wide-tree $(CELL_MODELS)
	$(call side_by_side,release-layouts grade-layouts wide-layouts)
	$(call side_by_side,release-checks grade-checks wide-checks)

# ------------------------------------------------------------------------------
# Hand-off views for the tile integrator (tools/handoff.mk)
# ------------------------------------------------------------------------------
# The 1.1 GHz product's views in build/handoff, the grade's in
# build/handoff_1g2 and the wide product's in build/handoff_wide, each from
# its final layouts as built, with a manifest
handoff: release-handoff grade-handoff wide-handoff

clean:
	rm -rf $(BUILD)/*
