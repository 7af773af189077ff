# ==============================================================================
# release.mk : the 1.1 GHz product (levels dbp_bank and lenham_dbp): flat
#              timing, reset check, own measurements and hand-off views of
#              its layouts from the patched copy
# ==============================================================================
#
#   make release-flat      flat timing of both levels from their whole runs
#                          (top-flat, tools/top.mk), and its verdict at
#                          0.909 ns in judged.txt
#   make release-reset-x   four-state reset check of the copy's RTL
#   make release-measure   every own measurement on the two whole runs
#                          (measure, tools/measure.mk), in build/measure
#   make release-handoff   the views and manifest in build/handoff
#                          (handoff-views, tools/handoff.mk)
#
# Included after tools/flow.mk, tools/top.mk, tools/eco.mk, tools/handoff.mk,
# tools/measure.mk and tools/reset_check.mk. Both levels are laid out by the
# release's stages from the copy build/eco/tree (BANK_RTL and TOP_RTL,
# tools/flow.mk; make eco-tree), and judged by signoff/dbp_bank.toml and
# signoff/lenham_dbp.toml, whose designs name the copy's files. These
# targets judge what is built and place or route nothing; each stops first
# when the whole runs or final layouts that it reads are missing.

RELEASE_RESET_X := $(ECO_DIR)/reset_x

.PHONY: release-flat release-reset-x release-measure release-handoff

# $(call release_need,TARGET,FILES): stop unless every file exists
define release_need
	@for file in $(2); do \
	    test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; \
	done
endef

# ------------------------------------------------------------------------------
# Flat timing: the top's recipe on the two whole runs, then the verdict
# (setup at SS and hold at FF in every mode, capture edges at 909 ps in func
# and mbist and 10 ns in shift) beside the sessions' lines
# ------------------------------------------------------------------------------
release-flat:
	$(call release_need,release-flat,$(BANK_SIGNOFF_RUN)/report.json $(TOP_SIGNOFF_OUT)/report.json)
	$(MAKE) --no-print-directory top-flat
	@set -o pipefail; python3 scripts/measure_flat.py $(TOP_FLAT) | tee $(TOP_FLAT)/judged.txt

# ------------------------------------------------------------------------------
# Reset check of the copy's RTL, by the release's own target
# ------------------------------------------------------------------------------
release-reset-x: eco-tree
	$(MAKE) --no-print-directory reset-x RESET_X_BUILD=$(RELEASE_RESET_X) \
	    POPPY_RTL="$(patsubst %,$(ECO_TREE)/%,$(POPPY_RTL))"

# ------------------------------------------------------------------------------
# Own measurements: measure on the two whole runs, its default pair
# ------------------------------------------------------------------------------
release-measure:
	$(call release_need,release-measure,$(MEASURE_BANK_RUN)/report.json $(MEASURE_TOP_RUN)/report.json)
	$(MAKE) --no-print-directory measure

# ------------------------------------------------------------------------------
# Hand-off: the views from the final layouts as built. BANK_FIX and TOP_FIX
# leave the flow's synthesis-to-finish rules out of this make, as in
# wide-handoff (tools/wide_release.mk), so that a stamp changed since the
# layouts never places or routes a level anew inside the hand-off.
# ------------------------------------------------------------------------------
RELEASE_HANDOFF_FINALS = $(BANK_BUILD)/8_final.def $(BANK_GDS) $(BANK_VIEWS) \
                         $(TOP_BUILD)/8_final.odb $(TOP_BUILD)/8_final.def $(TOP_GDS)

release-handoff: eco-tree
	$(call release_need,release-handoff,$(RELEASE_HANDOFF_FINALS))
	$(MAKE) --no-print-directory BANK_FIX=1 TOP_FIX=1 handoff-views
