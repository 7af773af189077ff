# ==============================================================================
# Makefile : Lenham-DBP build, test and sign-off targets
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# A failed recipe leaves no target behind: a stage that wrote its database
# and then failed a check is run again.
.DELETE_ON_ERROR:

BUILD       ?= build
SIGNOFF_OUT ?= $(BUILD)/signoff_runs
SIGNOFF_JOBS ?= 8

.PHONY: all ci ci-function ci-flow rtl-signoff mutants signoff handoff clean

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
-include formal/formal.mk
-include doc/doc.mk

# ------------------------------------------------------------------------------
# Function checks by the sign-off command
# ------------------------------------------------------------------------------
rtl-signoff:
	signoff lock
	signoff run -j $(SIGNOFF_JOBS) signoff/dbp_bank.toml   --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/dbp_bank_rtl
	signoff run -j $(SIGNOFF_JOBS) signoff/lenham_dbp.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/lenham_dbp_rtl

mutants:
	signoff run -j $(SIGNOFF_JOBS) signoff/dbp_bank.toml   --only mutants --out $(SIGNOFF_OUT)/dbp_bank_mutants
	signoff run -j $(SIGNOFF_JOBS) signoff/lenham_dbp.toml --only mutants --out $(SIGNOFF_OUT)/lenham_dbp_mutants

# ------------------------------------------------------------------------------
# Continuous integration: the README's test command
# ------------------------------------------------------------------------------
ci: ci-function ci-flow

# The own bench runs with their probes, and each probe's bad input
ci-function: model-test macro-lib-test reset-x reset-x-selftest bench bench-gate-selftest bench-bypass-selftest bench-inop-selftest \
             rtl-signoff mutants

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
signoff: SIGNOFF_FLAGS = --record
signoff: bank-gds bank-signoff top-gds top-signoff reset-x \
         eco-gds eco-signoff eco-flat eco-reset-x eco-measure

# ------------------------------------------------------------------------------
# Hand-off views for the tile integrator (tools/handoff.mk)
# ------------------------------------------------------------------------------
handoff: handoff-views

clean:
	rm -rf $(BUILD)/*
