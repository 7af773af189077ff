# ==============================================================================
# grade_release.mk : 1.2 GHz speed grade, flat timing, own measurements,
#                    spare checks, REVISION's ties and hand-off views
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
# grade's build and sign-off folders. The 1.1 GHz product's targets
# (release-flat, release-measure, release-handoff) and their folders are
# left as they are.
#
#   make grade-reset-x   four-state reset check of the grade's RTL, the
#                        four-patch copy
#   make grade-least     the bank's scan least delays derived again on the
#                        grade's whole runs, against the bank's SDC
#   make grade-least-selftest  the same verdict refuses values above them
#   make grade-scan-hold the banks' scan pins' hold at FF, bank alone, top
#                        view and flat, on the grade's whole runs (DR-R14-2)
#
#   make grade-spare-map the map of every spare cell of both grade levels
#                        (the base for metal-only fixes), in
#                        build/measure_1g2/spare_map_bank.txt and
#                        spare_map_top.txt, and its checks
#   make grade-spare-reach  distance from every standard cell to each kind
#                        of spare, 15 um at the bank and 25 um at the top
#   make grade-spare-reach-selftest  the reach check refuses the bank
#                        without the cluster whose loss leaves the farthest
#                        cell, and passes the bank as it is
#
# Reset check: the grade's RTL, the four-patch copy (build/grade/tree_r1),
# adds the BANK_OFF delay flops and the DEAD_THR flag to the 1.1 GHz
# product's, so the check runs on it as release-reset-x runs on that
# product's copy; it simulates the RTL with no delays, so the period does
# not enter it. The copy's REVISION bits take the kit's models of their tie
# cells, beside the clock gates' and flops', and its generated package of
# the metal revision is read first.

GRADE_FLAT         := $(GRADE_TOP_BUILD)/flat
GRADE_MEASURE_OUT  ?= build/measure_1g2
GRADE_HANDOFF      ?= build/handoff_1g2
GRADE_HANDOFF_WORK ?= build/handoff_dev/work_1g2

.PHONY: grade-flat grade-measure grade-handoff grade-reset-x grade-least grade-least-selftest grade-scan-hold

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
# Reset check of the grade's RTL, by the release's own target
# ------------------------------------------------------------------------------
GRADE_RESET_X := build/grade/reset_x_r1

# The kit's tie cell models lead the file list: a POPPY_CELLS given to the
# make would reach poppy's environment, where poppy reads a setting of that
# name and refuses a file list.
GRADE_RESET_X_TIES = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

grade-reset-x: fix-tree
	$(MAKE) --no-print-directory reset-x RESET_X_BUILD=$(GRADE_RESET_X) \
	    POPPY_RTL="$(GRADE_RESET_X_TIES) $(patsubst %,$(FIX_TREE)/%,$(REV_PKG) $(POPPY_RTL) $(GRADE_REV_RTL))"

# ------------------------------------------------------------------------------
# Least delays of the bank's scan pins (plan section 20.3), at FF and SS:
# the top flat and the bank alone, one timer session each, then the verdict
# ------------------------------------------------------------------------------
GRADE_LEAST := build/flow/least_1g2

# $(call grade_least_session,LEVEL,CORNER)
define grade_least_session
	DBP_GRADE=$(GRADE_NAME) LEAST_LEVEL=$(1) LEAST_CORNER=$(2) \
	    LEAST_LIBS="$(strip $(call top_libs,$(2))) $(MACRO_LIBS)" \
	    LEAST_BANK_NETLIST=$(GRADE_BANK_SIGNOFF_OUT)/layout/final.v \
	    LEAST_BANK_SPEF=$(GRADE_BANK_SIGNOFF_OUT)/parasitics/$(2).spef \
	    LEAST_TOP_NETLIST=$(GRADE_TOP_SIGNOFF_OUT)/layout/final.v \
	    LEAST_TOP_SPEF=$(GRADE_TOP_SIGNOFF_OUT)/parasitics/$(2).spef \
	    $(LAYPNR) -threads 1 -exit scripts/scan_least_delay.tcl \
	    > $(GRADE_LEAST)/$(1)_$(2).log 2>&1 || { tail -n 5 $(GRADE_LEAST)/$(1)_$(2).log; exit 1; }
endef

grade-least: macro-libs
	$(call grade_runs,grade-least)
	@mkdir -p $(GRADE_LEAST)
	$(call grade_least_session,top,FF)
	$(call grade_least_session,bank,FF)
	$(call grade_least_session,top,SS)
	$(call grade_least_session,bank,SS)
	@set -o pipefail; ( status=0; for corner in FF SS; do \
	    echo "least: corner $$corner"; \
	    DBP_GRADE=$(GRADE_NAME) python3 scripts/scan_least_delay.py $(GRADE_LEAST)/top_$$corner.log \
	        $(GRADE_LEAST)/bank_$$corner.log || status=1; \
	done; exit $$status ) | tee $(GRADE_LEAST)/least.txt

# Bad input: FF's sessions against least delays 1 ps above the ones derived
# there; the verdict must fail both classes.
grade-least-selftest:
	@test -f $(GRADE_LEAST)/least.txt || { echo "grade-least-selftest: run make grade-least first"; exit 1; }
	@in=$$(sed -n '2,$$s/^least: tst_scan_in \([-0-9.]*\) ps at.*/\1/p' $(GRADE_LEAST)/least.txt | head -n 1); \
	    en=$$(sed -n '2,$$s/^least: tst_scan_en \([-0-9.]*\) ps at.*/\1/p' $(GRADE_LEAST)/least.txt | head -n 1); \
	    test -n "$$in" -a -n "$$en" || { echo "grade-least-selftest: no derived values in $(GRADE_LEAST)/least.txt"; exit 1; }; \
	    bad_in=$$(python3 -c "print(round($$in + 1, 1))"); bad_en=$$(python3 -c "print(round($$en + 1, 1))"); \
	    if DBP_GRADE=$(GRADE_NAME) python3 scripts/scan_least_delay.py $(GRADE_LEAST)/top_FF.log $(GRADE_LEAST)/bank_FF.log $$bad_in $$bad_en \
	        > $(GRADE_LEAST)/selftest.txt; then \
	        echo "grade-least-selftest: FAIL the verdict passed $$bad_in and $$bad_en ps"; exit 1; fi; \
	    test $$(grep -c " FAIL$$" $(GRADE_LEAST)/selftest.txt) -eq 2 || \
	        { echo "grade-least-selftest: FAIL not both classes refused"; cat $(GRADE_LEAST)/selftest.txt; exit 1; }; \
	    echo "grade-least-selftest: PASS ($$bad_in and $$bad_en ps refused at FF)"

# ------------------------------------------------------------------------------
# Hold at the banks' scan pins: the top's recipe on the grade's whole runs
# ------------------------------------------------------------------------------
grade-scan-hold:
	$(call grade_runs,grade-scan-hold)
	$(GRADE_MAKE) scan-hold TOP_SCAN_HOLD=$(GRADE_TOP_BUILD)/scan_hold

# ------------------------------------------------------------------------------
# Own measurements: the release's 'measure' on the grade's pair of runs
# ------------------------------------------------------------------------------
grade-measure:
	$(call grade_runs,grade-measure)
	$(GRADE_MAKE) measure MEASURE_BANK_RUN=$(GRADE_BANK_SIGNOFF_OUT) MEASURE_TOP_RUN=$(GRADE_TOP_SIGNOFF_OUT) \
	    MEASURE_OUT=$(GRADE_MEASURE_OUT)

# ------------------------------------------------------------------------------
# Spare clusters (plan section 21) on the grade's final layouts: the map and
# its checks from each level's final database (laypnr), the reach from each
# level's final DEF with the kit's cell LEFs where they lie. Logs and the
# self-test's copy in GRADE_SPARES; the maps beside the measurements.
# ------------------------------------------------------------------------------
GRADE_SPARES      := $(GRADE_MEASURE_OUT)/spares
GRADE_SPARE_LEFS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GRADE_SPARE_REACH := python3 scripts/spare_reach.py $(foreach lef,$(GRADE_SPARE_LEFS),--lef $(lef))

.PHONY: grade-spare-map grade-spare-reach grade-spare-reach-selftest

# $(call grade_finals,TARGET,FILES): stop unless the grade's final layouts
# exist; these targets judge what is built and build nothing
define grade_finals
	@for file in $(2); do \
	    test -f $$file || { echo "$(1): the grade's final layout $$file is missing (make grade-layouts)"; exit 1; }; \
	done
endef

# $(call grade_spare_map,LEVEL,DATABASE): one level's map; its summary,
# FAIL lines and verdict from the log, and the level's status in 'status'
define grade_spare_map
echo "== spare map $(1): $(2)"; \
SPARE_DB=$(2) SPARE_LEVEL=$(1) SPARE_MAP=$(GRADE_MEASURE_OUT)/spare_map_$(1).txt \
    $(LAYPNR) -threads 1 -exit scripts/spare_map.tcl > $(GRADE_SPARES)/map_$(1).log 2>&1 || status=1; \
grep -E '^(summary: [^c]|FAIL|MEASURE)' $(GRADE_SPARES)/map_$(1).log || \
    { echo "grade-spare-map: no verdict in $(GRADE_SPARES)/map_$(1).log"; tail -n 5 $(GRADE_SPARES)/map_$(1).log; status=1; }
endef

grade-spare-map:
	$(call grade_finals,grade-spare-map,$(GRADE_BANK_BUILD)/8_final.odb $(GRADE_TOP_BUILD)/8_final.odb)
	@mkdir -p $(GRADE_SPARES)
	@status=0; \
	    $(call grade_spare_map,bank,$(GRADE_BANK_BUILD)/8_final.odb); \
	    $(call grade_spare_map,top,$(GRADE_TOP_BUILD)/8_final.odb); \
	    exit $$status

grade-spare-reach:
	$(call grade_finals,grade-spare-reach,$(GRADE_BANK_BUILD)/8_final.def $(GRADE_TOP_BUILD)/8_final.def)
	@mkdir -p $(GRADE_SPARES)
	@status=0; \
	    $(GRADE_SPARE_REACH) --level bank --def $(GRADE_BANK_BUILD)/8_final.def > $(GRADE_SPARES)/reach_bank.log 2>&1 || status=1; \
	    $(GRADE_SPARE_REACH) --level top --def $(GRADE_TOP_BUILD)/8_final.def > $(GRADE_SPARES)/reach_top.log 2>&1 || status=1; \
	    cat $(GRADE_SPARES)/reach_bank.log $(GRADE_SPARES)/reach_top.log; \
	    exit $$status

# Bad input: a copy of the bank's final DEF without the cluster whose removal
# leaves the farthest cell, picked by the reach script itself; the check must
# pass the bank as it is and refuse the copy by its reach verdict.
GRADE_SPARE_BAD := $(GRADE_SPARES)/selftest

grade-spare-reach-selftest:
	$(call grade_finals,grade-spare-reach-selftest,$(GRADE_BANK_BUILD)/8_final.def)
	@rm -rf $(GRADE_SPARE_BAD)
	@mkdir -p $(GRADE_SPARE_BAD)
	@$(GRADE_SPARE_REACH) --level bank --def $(GRADE_BANK_BUILD)/8_final.def > $(GRADE_SPARE_BAD)/real.log 2>&1 || \
	    { echo "grade-spare-reach-selftest: FAIL the bank as it is did not pass"; tail -n 3 $(GRADE_SPARE_BAD)/real.log; exit 1; }
	@$(GRADE_SPARE_REACH) --level bank --def $(GRADE_BANK_BUILD)/8_final.def \
	    --drop-worst-cluster $(GRADE_SPARE_BAD)/bank_less_cluster.def > $(GRADE_SPARE_BAD)/copy.log 2>&1 || \
	    { echo "grade-spare-reach-selftest: FAIL no copy written"; tail -n 3 $(GRADE_SPARE_BAD)/copy.log; exit 1; }
	@grep "^INFO w" $(GRADE_SPARE_BAD)/copy.log
	@cluster=$$(sed -n 's/^INFO wrote .*: \(spare_c[0-9]*\) removed .*/\1/p' $(GRADE_SPARE_BAD)/copy.log); \
	    test -n "$$cluster" || { echo "grade-spare-reach-selftest: FAIL no cluster named in the copy's log"; exit 1; }; \
	    ! grep -q "( *$${cluster}_\|^ *- $${cluster}_" $(GRADE_SPARE_BAD)/bank_less_cluster.def || \
	        { echo "grade-spare-reach-selftest: FAIL the copy still holds $$cluster"; exit 1; }; \
	    if $(GRADE_SPARE_REACH) --level bank --def $(GRADE_SPARE_BAD)/bank_less_cluster.def > $(GRADE_SPARE_BAD)/bad.log 2>&1; then \
	        echo "grade-spare-reach-selftest: FAIL the check passed the bank without $$cluster"; exit 1; fi; \
	    grep -q '^MEASURE spare_reach_bank [0-9.]* um 15 FAIL$$' $(GRADE_SPARE_BAD)/bad.log || \
	        { echo "grade-spare-reach-selftest: FAIL no failing reach verdict"; tail -n 3 $(GRADE_SPARE_BAD)/bad.log; exit 1; }; \
	    echo "as it is:      $$(grep '^MEASURE' $(GRADE_SPARE_BAD)/real.log)"; \
	    echo "without $$cluster: $$(grep '^INFO worst cell' $(GRADE_SPARE_BAD)/bad.log)"; \
	    echo "without $$cluster: $$(grep '^MEASURE' $(GRADE_SPARE_BAD)/bad.log)"; \
	    echo "grade-spare-reach-selftest: PASS (the bank passed as it is and failed without $$cluster)"

# ------------------------------------------------------------------------------
# Hand-off: the release's rules (tools/handoff.mk) on the grade's final
# layouts and sign-off configurations, in a folder of its own
# ------------------------------------------------------------------------------
# The grade's RTL is the four-patch copy, which the grade's make reads. As in
# wide-handoff (tools/wide_release.mk), BANK_FIX and TOP_FIX leave the flow's
# synthesis-to-finish rules out of the grade's make, so that the views come
# from the final databases as built and a hand-off never places or routes a
# level anew.
GRADE_HANDOFF_FINALS = $(GRADE_BANK_BUILD)/8_final.def $(GRADE_BANK_BUILD)/dbp_bank.gds \
                       $(GRADE_BANK_BUILD)/abstract/dbp_bank.lef \
                       $(foreach corner,SS TT FF,$(GRADE_BANK_BUILD)/abstract/dbp_bank_$(corner).lib) \
                       $(GRADE_TOP_BUILD)/8_final.odb $(GRADE_TOP_BUILD)/8_final.def $(GRADE_TOP_BUILD)/lenham_dbp.gds

grade-handoff: fix-tree
	$(call grade_finals,grade-handoff,$(GRADE_HANDOFF_FINALS))
	$(GRADE_MAKE) BANK_FIX=1 TOP_FIX=1 handoff-views HANDOFF=$(GRADE_HANDOFF) HANDOFF_WORK=$(GRADE_HANDOFF_WORK) \
	    HANDOFF_GRADE=$(GRADE_NAME) HANDOFF_BANK_CONFIG=signoff/dbp_bank_1g2.toml \
	    HANDOFF_TOP_CONFIG=signoff/lenham_dbp_1g2.toml HANDOFF_TOP_ODB=$(GRADE_TOP_BUILD)/8_final.odb \
	    HANDOFF_TOP_DEF=$(GRADE_TOP_BUILD)/8_final.def HANDOFF_TOP_GDS=$(GRADE_TOP_BUILD)/lenham_dbp.gds

# ------------------------------------------------------------------------------
# REVISION's tie cells in the grade top's final netlist: the check of
# tools/grade_fn.mk (grade-rev-ties) on the routed top, in a folder of its
# own, after the layout steps that might have merged or removed a tie, at the
# grade's one revision setting, FIX_METAL_REVISION (tools/fix_fn.mk), as
# wide-rev-ties-routed reads WIDE_METAL_REVISION
# ------------------------------------------------------------------------------
.PHONY: grade-rev-ties-routed

grade-rev-ties-routed:
	$(call grade_finals,grade-rev-ties-routed,$(GRADE_TOP_BUILD)/8_final.v)
	$(MAKE) --no-print-directory grade-rev-ties GRADE_REV_NETLIST=$(GRADE_TOP_BUILD)/8_final.v \
	    GRADE_REV_DIR=$(GRADE_FN_DIR)/rev_ties_routed GRADE_REV_VALUE=$(FIX_METAL_REVISION)
