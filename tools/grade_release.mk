# ==============================================================================
# grade_release.mk : 1.2 GHz speed grade (release 1.3), flat timing,
#                    own measurements and hand-off views
# ==============================================================================
#
#   make grade-flat      flat timing of both grade levels from their whole
#                        runs at 0.833 ns, and its verdict
#   make grade-measure   every own measurement on the grade's whole runs
#   make grade-handoff   the grade's hand-off views and manifest, in
#                        build/handoff_1g2 (part of make handoff)
#
# Included after tools/grade.mk: each target runs the release's recipes in the
# grade's make (GRADE_MAKE), with DBP_GRADE=1g2 in the environment, so that
# the constraints give 833 ps in func and mbist and 10 ns in shift, and the
# grade's build and sign-off folders. Release 1.2's targets (eco-flat,
# eco-measure, handoff-views) and their folders are left as they are.
#
# Reset check: not run for the grade. Its inputs are those of eco-reset-x:
# the top's RTL is release 1.2's patched copy (build/eco/tree/rtl), the
# bank's RTL is the release's, the bench is tb/reset_x_tb.sv, and nothing of
# them reads DBP_GRADE; the check simulates the RTL with no delays, so the
# period does not enter it. eco-reset-x in make signoff is its run.

GRADE_FLAT         := $(GRADE_TOP_BUILD)/flat
GRADE_MEASURE_OUT  ?= build/measure_1g2
GRADE_HANDOFF      ?= build/handoff_1g2
GRADE_HANDOFF_WORK ?= build/handoff_dev/work_1g2

.PHONY: grade-flat grade-measure grade-handoff

# $(call grade_runs,TARGET): stop unless both whole runs have finished
define grade_runs
	@for run in $(GRADE_BANK_SIGNOFF_OUT) $(GRADE_TOP_SIGNOFF_OUT); do \
	    test -f $$run/report.json || { echo "$(1): the grade's whole run $$run has not finished"; exit 1; }; \
	done
endef

# ------------------------------------------------------------------------------
# Flat timing: the top's recipe on the grade's two whole runs, then the
# verdict (setup at SS and hold at FF in every mode, capture edges at the
# grade's period) in judged.txt beside the sessions' lines
# ------------------------------------------------------------------------------
grade-flat:
	$(call grade_runs,grade-flat)
	$(GRADE_MAKE) top-flat TOP_FLAT=$(GRADE_FLAT)
	@set -o pipefail; DBP_GRADE=$(GRADE_NAME) python3 scripts/measure_flat.py $(GRADE_FLAT) | tee $(GRADE_FLAT)/judged.txt

# ------------------------------------------------------------------------------
# Own measurements: the release's 'measure' on the grade's pair of runs
# ------------------------------------------------------------------------------
grade-measure:
	$(call grade_runs,grade-measure)
	$(GRADE_MAKE) measure MEASURE_BANK_RUN=$(GRADE_BANK_SIGNOFF_OUT) MEASURE_TOP_RUN=$(GRADE_TOP_SIGNOFF_OUT) \
	    MEASURE_OUT=$(GRADE_MEASURE_OUT)

# ------------------------------------------------------------------------------
# Hand-off: the release's rules (tools/handoff.mk) on the grade's final
# layouts and sign-off configurations, in a folder of its own
# ------------------------------------------------------------------------------
# The top's RTL is the patched copy, which the grade's make reads.
grade-handoff: eco-tree
	$(GRADE_MAKE) handoff-views HANDOFF=$(GRADE_HANDOFF) HANDOFF_WORK=$(GRADE_HANDOFF_WORK) \
	    HANDOFF_GRADE=$(GRADE_NAME) HANDOFF_BANK_CONFIG=signoff/dbp_bank_1g2.toml \
	    HANDOFF_TOP_CONFIG=signoff/lenham_dbp_1g2.toml HANDOFF_TOP_ODB=$(GRADE_TOP_BUILD)/8_final.odb \
	    HANDOFF_TOP_DEF=$(GRADE_TOP_BUILD)/8_final.def HANDOFF_TOP_GDS=$(GRADE_TOP_BUILD)/lenham_dbp.gds

handoff: handoff-views grade-handoff
