# ------------------------------------------------------------------------------
# Makefile : Lenham-DBP build, test and sign-off targets
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD       ?= build
SIGNOFF_OUT ?= $(BUILD)/signoff_runs

.PHONY: all ci ci-function ci-flow rtl-signoff mutants clean

all: ci

# ------------------------------------------------------------------------------
# Tool-specific recipes live in tools/; simulation and protocol models beside
# their sources
# ------------------------------------------------------------------------------
-include tools/flow.mk
-include tools/top.mk
-include tools/ci.mk
-include tools/measure.mk
-include tools/poppy.mk
-include tb/bench.mk
-include formal/formal.mk

# ------------------------------------------------------------------------------
# Function checks by the sign-off command
# ------------------------------------------------------------------------------
rtl-signoff:
	signoff lock
	signoff run signoff/dbp_bank.toml   --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/dbp_bank_rtl
	signoff run signoff/lenham_dbp.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/lenham_dbp_rtl

mutants:
	signoff run signoff/dbp_bank.toml   --only mutants --out $(SIGNOFF_OUT)/dbp_bank_mutants
	signoff run signoff/lenham_dbp.toml --only mutants --out $(SIGNOFF_OUT)/lenham_dbp_mutants

# ------------------------------------------------------------------------------
# Continuous integration: the README's test command
# ------------------------------------------------------------------------------
ci: ci-function ci-flow

ci-function: model-test macro-lib-test reset-x reset-x-selftest rtl-signoff mutants

# Bank through global placement, its equivalence to the RTL, the floorplan
# and scan check on the placed bank, and the early sign-off of both levels
ci-flow: bank-ci bank-eqcheck bank-check bank-early top-ci-early

clean:
	rm -rf $(BUILD)/*
