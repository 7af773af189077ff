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
        release-layouts release-checks grade-layouts grade-checks grade-fix-layouts wide-layouts wide-checks

all: ci

# ------------------------------------------------------------------------------
# Tool-specific recipes live in tools/; simulation and protocol models beside
# their sources
# ------------------------------------------------------------------------------
-include tools/flow.mk
-include tools/top.mk
-include tools/eco_flow.mk
-include tools/eco.mk
-include tools/handoff.mk
-include tools/ci.mk
-include tb/bench.mk
-include tools/measure.mk
-include tools/reset_check.mk
-include tools/eco_release.mk
-include tools/grade.mk
-include tools/grade_release.mk
-include tools/grade_fn.mk
-include tools/fix_fn.mk
-include tools/fix.mk
-include tools/fix_measure.mk
-include tools/wide.mk
-include tools/wide_fn.mk
-include tools/wide_release.mk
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

# The sign-off command's function checks at both levels and on the ECO's
# patched copy (CI_SIGNOFF), and the model's self-test, the reset check, the
# own bench runs with their probes and each probe's bad input (CI_BENCH)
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

# Release 1.1 is the frozen design: both levels to GDS and their whole runs.
# Release 1.2 is its ECO on the top's routed database: the whole run of the
# ECO configuration, flat timing and every own measurement on its layout.
release-layouts: bank-gds top-gds eco-synth eco-gds
release-checks: bank-signoff top-signoff reset-x eco-signoff eco-flat eco-reset-x eco-measure

# Release 1.4 is the 1.2 GHz speed grade's revision (tools/grade.mk,
# tools/grade_fn.mk): both levels to GDS, their whole runs, flat timing, the
# scan least delays and pin hold, the reset check, the bench cases on release
# 1.2's top and every own measurement on its layouts. Its whole runs hold the
# grade to release 1.2's slot, so they read release 1.2's final DEFs.
grade-layouts: grade-bank-gds grade-top-gds
grade-checks: grade-bank-signoff-run grade-top-signoff-run grade-flat grade-least grade-least-selftest \
              grade-scan-hold grade-reset-x grade-bench-selftest grade-measure grade-spare-map grade-spare-reach grade-spare-reach-selftest \
              grade-rev-ties-routed

# Release 1.5 rebuilds the grade as the base of metal-only fixes, spares and
# REVISION's ties in it (same targets). Release 1.6 is the first such fix, on
# release 1.5's routed databases (tools/fix.mk, tools/fix_fn.mk,
# tools/fix_measure.mk): its layouts after the grade's, its checks beside
# the others.
grade-fix-layouts: grade-layouts fix-layouts

# Release 1.7 is the 1.1 GHz product in the wide tile slot (tools/wide.mk,
# tools/wide_fn.mk, tools/wide_release.mk): the second macro arrangement
# through placement for the plan's comparison and both levels to GDS; then
# the two whole runs (the top after the bank), the function checks that the
# release run holds for the derivative, flat timing, the scan least delays
# and pin hold, every own measurement, the spare checks and REVISION's ties.
wide-layouts: wide-bank-arrangements wide-bank-gds wide-bank-check wide-congestion-pictures wide-top-gds
wide-checks: wide-bank-signoff-run wide-top-signoff-run wide-bench-selftest wide-spare-pictures $(WIDE_CHECKS)

# make signoff runs the releases side by side, each in a make of its own with
# its log in build/logs: first what all read (the macro views, the patched
# copies, the bench's clock gate model), then the layouts (release 1.2; the
# grade, then its fix), then the checks of the three. Whole sign-off runs
# wait for each other by build/signoff/LOCK, so one runs at a time; flows
# and measurements run beside them. Thread counts are the make variables of
# each side (FLOW_THREADS, TOP_THREADS, GRADE_THREADS, GRADE_TOP_THREADS,
# FIX_THREADS, FIX_TOP_THREADS, ECO_THREADS, MEASURE_THREADS and the
# *_SIGNOFF_JOBS).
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
	$(call side_by_side,release-layouts grade-fix-layouts wide-layouts)
	$(call side_by_side,release-checks grade-checks fix-checks wide-checks)

# ------------------------------------------------------------------------------
# Hand-off views for the tile integrator (tools/handoff.mk)
# ------------------------------------------------------------------------------
handoff: handoff-views wide-handoff

clean:
	rm -rf $(BUILD)/*
