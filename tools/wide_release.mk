# ==============================================================================
# wide_release.mk : release 1.7, the 1.1 GHz product in the wide tile slot:
#                   flat timing, own measurements and hand-off views
# ==============================================================================
#
#   make wide-flat        flat timing of both wide levels from their whole
#                         runs, every mode, and its verdict at 0.909 ns
#   make wide-least       the bank's scan least delays (-39 ps on
#                         tst_scan_in, -9 ps on tst_scan_en) derived again on
#                         the wide whole runs, against the bank's SDC
#   make wide-least-selftest  the same verdict refuses values above them
#   make wide-scan-hold   the banks' scan pins' hold at FF: bank alone, top
#                         view and flat, on the wide whole runs
#   make wide-measure     every own measurement on the wide whole runs, with
#                         the functional SRAM path group, in build/measure_wide
#   make wide-sram-selftest  the SRAM path verdict refuses a truncated SPEF
#                         and a slack under its limit
#   make wide-spare-map   the map of every spare cell of both wide levels, and
#                         its checks (every spare unused: the wide base)
#   make wide-spare-reach distance from every standard cell to each kind of
#                         spare, 15 um at the bank and 25 um at the top
#   make wide-spare-reach-selftest  the reach check refuses the bank without
#                         the cluster whose loss leaves the farthest cell,
#                         and passes the bank as it is
#   make wide-rev-ties-routed  REVISION's 16 tie cells in the wide top's
#                         final netlist, at metal revision 0
#   make wide-classes     worst paths by class of both routed wide levels,
#                         setup at SS and hold at FF, for the run records
#   make wide-classes-selftest  the class report stops without parasitics
#   make wide-handoff     the wide levels' hand-off views and manifest, in
#                         build/handoff_wide
#
# Included after tools/wide.mk and tools/wide_fn.mk. Each target runs the
# release's recipes in the derivative's make (WIDE_MAKE: DBP_GRADE=wide, the
# wide build folders and whole runs), as tools/grade_release.mk does for the
# 1.2 GHz grade, with folders of its own: build/flow/top_wide/flat,
# build/flow/least_wide, build/flow/top_wide/scan_hold, build/measure_wide,
# build/flow/classes_wide, build/grade/rev_ties_wide_routed and
# build/handoff_wide. The constraints give 909 ps in func and mbist and
# 10 ns in shift, under the grade's constraint set: the scan enable is data
# in shift, and the skew limit is 45 ps (scripts/measure_clock_skew.tcl).
# These targets judge what is built and place or route nothing; each stops
# first when the whole runs or final layouts that it reads are missing.
#
# WIDE_CHECKS lists the checks that the release run makes for release 1.7
# after the wide layouts and the two whole runs (wide-bank-signoff-run and
# wide-top-signoff-run, tools/wide.mk).

WIDE_FLAT            := $(WIDE_TOP_BUILD)/flat
WIDE_LEAST           := build/flow/least_wide
WIDE_SCAN_HOLD       := $(WIDE_TOP_BUILD)/scan_hold
WIDE_MEASURE_OUT     ?= build/measure_wide
WIDE_SPARES          := $(WIDE_MEASURE_OUT)/spares
WIDE_CLASSES         := build/flow/classes_wide
WIDE_REV_ROUTED      := $(WIDE_FN_DIR)/rev_ties_wide_routed
WIDE_HANDOFF         ?= build/handoff_wide
WIDE_HANDOFF_WORK    ?= build/handoff_dev/work_wide

# Threads of the multi-threaded sessions here (measurements, path classes,
# hand-off sessions); the flat and least-delay sessions take one each
WIDE_RELEASE_THREADS ?= 3

WIDE_CHECKS := wide-reset-x wide-flat wide-least wide-least-selftest wide-scan-hold wide-measure \
               wide-sram-selftest wide-spare-map wide-spare-reach wide-spare-reach-selftest wide-rev-ties-routed

.PHONY: wide-flat wide-least wide-least-selftest wide-scan-hold wide-measure wide-sram-selftest \
        wide-spare-map wide-spare-reach wide-spare-reach-selftest wide-rev-ties-routed wide-classes \
        wide-classes-selftest wide-handoff

# $(call wide_runs,TARGET): stop unless both whole runs have finished
define wide_runs
	@for run in $(WIDE_BANK_SIGNOFF_OUT) $(WIDE_TOP_SIGNOFF_OUT); do \
	    test -f $$run/report.json || { echo "$(1): the wide whole run $$run has not finished"; exit 1; }; \
	done
endef

# $(call wide_finals,TARGET,FILES): stop unless the wide layouts' files exist
define wide_finals
	@for file in $(2); do \
	    test -f $$file || { echo "$(1): the wide layout's $$file is missing (make wide-bank-gds wide-top-gds)"; exit 1; }; \
	done
endef

# ------------------------------------------------------------------------------
# Flat timing: the top's recipe on the two wide whole runs, then the verdict
# (setup at SS and hold at FF in every mode, capture edges at 909 ps in func
# and mbist and 10 ns in shift) in judged.txt beside the sessions' lines
# ------------------------------------------------------------------------------
wide-flat:
	$(call wide_runs,wide-flat)
	$(WIDE_MAKE) top-flat TOP_FLAT=$(WIDE_FLAT)
	@set -o pipefail; DBP_GRADE=$(WIDE_NAME) python3 scripts/measure_flat.py $(WIDE_FLAT) | tee $(WIDE_FLAT)/judged.txt

# ------------------------------------------------------------------------------
# Least delays of the bank's scan pins (plan section 20.3), at FF and SS:
# the top flat and the bank alone, one timer session each, then the verdict
# ------------------------------------------------------------------------------
# $(call wide_least_session,LEVEL,CORNER)
define wide_least_session
	DBP_GRADE=$(WIDE_NAME) LEAST_LEVEL=$(1) LEAST_CORNER=$(2) \
	    LEAST_LIBS="$(strip $(call top_libs,$(2))) $(MACRO_LIBS)" \
	    LEAST_BANK_NETLIST=$(WIDE_BANK_SIGNOFF_OUT)/layout/final.v \
	    LEAST_BANK_SPEF=$(WIDE_BANK_SIGNOFF_OUT)/parasitics/$(2).spef \
	    LEAST_TOP_NETLIST=$(WIDE_TOP_SIGNOFF_OUT)/layout/final.v \
	    LEAST_TOP_SPEF=$(WIDE_TOP_SIGNOFF_OUT)/parasitics/$(2).spef \
	    $(LAYPNR) -threads 1 -exit scripts/scan_least_delay.tcl \
	    > $(WIDE_LEAST)/$(1)_$(2).log 2>&1 || { tail -n 5 $(WIDE_LEAST)/$(1)_$(2).log; exit 1; }
endef

wide-least: macro-libs
	$(call wide_runs,wide-least)
	@mkdir -p $(WIDE_LEAST)
	$(call wide_least_session,top,FF)
	$(call wide_least_session,bank,FF)
	$(call wide_least_session,top,SS)
	$(call wide_least_session,bank,SS)
	@set -o pipefail; ( status=0; for corner in FF SS; do \
	    echo "least: corner $$corner"; \
	    DBP_GRADE=$(WIDE_NAME) python3 scripts/scan_least_delay.py $(WIDE_LEAST)/top_$$corner.log \
	        $(WIDE_LEAST)/bank_$$corner.log || status=1; \
	done; exit $$status ) | tee $(WIDE_LEAST)/least.txt

# Bad input: FF's sessions against least delays 1 ps above the ones derived
# there; the verdict must fail both classes.
wide-least-selftest:
	@test -f $(WIDE_LEAST)/least.txt || { echo "wide-least-selftest: run make wide-least first"; exit 1; }
	@in=$$(sed -n '2,$$s/^least: tst_scan_in \([-0-9.]*\) ps at.*/\1/p' $(WIDE_LEAST)/least.txt | head -n 1); \
	    en=$$(sed -n '2,$$s/^least: tst_scan_en \([-0-9.]*\) ps at.*/\1/p' $(WIDE_LEAST)/least.txt | head -n 1); \
	    test -n "$$in" -a -n "$$en" || { echo "wide-least-selftest: no derived values in $(WIDE_LEAST)/least.txt"; exit 1; }; \
	    bad_in=$$(python3 -c "print(round($$in + 1, 1))"); bad_en=$$(python3 -c "print(round($$en + 1, 1))"); \
	    if DBP_GRADE=$(WIDE_NAME) python3 scripts/scan_least_delay.py $(WIDE_LEAST)/top_FF.log $(WIDE_LEAST)/bank_FF.log \
	        $$bad_in $$bad_en > $(WIDE_LEAST)/selftest.txt; then \
	        echo "wide-least-selftest: FAIL the verdict passed $$bad_in and $$bad_en ps"; exit 1; fi; \
	    test $$(grep -c " FAIL$$" $(WIDE_LEAST)/selftest.txt) -eq 2 || \
	        { echo "wide-least-selftest: FAIL not both classes refused"; cat $(WIDE_LEAST)/selftest.txt; exit 1; }; \
	    echo "wide-least-selftest: PASS ($$bad_in and $$bad_en ps refused at FF)"

# ------------------------------------------------------------------------------
# Hold at the banks' scan pins: the top's recipe on the wide whole runs
# ------------------------------------------------------------------------------
wide-scan-hold:
	$(call wide_runs,wide-scan-hold)
	$(WIDE_MAKE) scan-hold TOP_SCAN_HOLD=$(WIDE_SCAN_HOLD)

# ------------------------------------------------------------------------------
# Own measurements: the release's 'measure' on the wide pair of runs, with
# the functional SRAM path group (tools/measure.mk, measure-sram-paths); the
# limits: chains of 500 flops at most flushed with 0 faults, SLVT 35 % at
# most, utilization 52 % at most with the spares, channels 10 um at most,
# idle power 15 % of full load at most, skew 45 ps at most at SS and FF, the
# SRAM path group's setup slack 25 ps at least at SS
# ------------------------------------------------------------------------------
wide-measure:
	$(call wide_runs,wide-measure)
	$(WIDE_MAKE) measure MEASURE_BANK_RUN=$(WIDE_BANK_SIGNOFF_OUT) MEASURE_TOP_RUN=$(WIDE_TOP_SIGNOFF_OUT) \
	    MEASURE_OUT=$(WIDE_MEASURE_OUT) MEASURE_MORE=measure-sram-paths MEASURE_THREADS=$(WIDE_RELEASE_THREADS)

# The SRAM path verdict's bad inputs, on the wide bank's run
wide-sram-selftest:
	@test -f $(WIDE_BANK_SIGNOFF_OUT)/report.json || \
	    { echo "wide-sram-selftest: the wide whole run $(WIDE_BANK_SIGNOFF_OUT) has not finished"; exit 1; }
	$(WIDE_MAKE) measure-sram-selftest MEASURE_BANK_RUN=$(WIDE_BANK_SIGNOFF_OUT) MEASURE_OUT=$(WIDE_MEASURE_OUT)

# ------------------------------------------------------------------------------
# Spare clusters on the wide final layouts: the map and the reach of
# tools/fix_measure.mk in its base mode (every spare unused, the reach
# judged over all spares: release 1.5's checks), the maps in
# build/measure_wide and the logs in build/measure_wide/spares
# ------------------------------------------------------------------------------
WIDE_METAL_MAKE = $(MAKE) --no-print-directory METAL_MODE=base METAL_BANK_BUILD=$(WIDE_BANK_BUILD) \
                  METAL_TOP_BUILD=$(WIDE_TOP_BUILD) METAL_OUT=$(WIDE_MEASURE_OUT)

wide-spare-map:
	$(WIDE_METAL_MAKE) metal-spare-map

wide-spare-reach:
	$(WIDE_METAL_MAKE) metal-spare-reach

# Bad input: a copy of the wide bank's final DEF without the cluster whose
# removal leaves the farthest cell, picked by the reach script itself; the
# check must pass the bank as it is and refuse the copy by its reach verdict.
WIDE_SPARE_REACH := $(GRADE_SPARE_REACH)
WIDE_SPARE_BAD   := $(WIDE_SPARES)/selftest

wide-spare-reach-selftest:
	$(call wide_finals,wide-spare-reach-selftest,$(WIDE_BANK_BUILD)/8_final.def)
	@rm -rf $(WIDE_SPARE_BAD)
	@mkdir -p $(WIDE_SPARE_BAD)
	@$(WIDE_SPARE_REACH) --level bank --def $(WIDE_BANK_BUILD)/8_final.def > $(WIDE_SPARE_BAD)/real.log 2>&1 || \
	    { echo "wide-spare-reach-selftest: FAIL the bank as it is did not pass"; tail -n 3 $(WIDE_SPARE_BAD)/real.log; exit 1; }
	@$(WIDE_SPARE_REACH) --level bank --def $(WIDE_BANK_BUILD)/8_final.def \
	    --drop-worst-cluster $(WIDE_SPARE_BAD)/bank_less_cluster.def > $(WIDE_SPARE_BAD)/copy.log 2>&1 || \
	    { echo "wide-spare-reach-selftest: FAIL no copy written"; tail -n 3 $(WIDE_SPARE_BAD)/copy.log; exit 1; }
	@grep "^INFO w" $(WIDE_SPARE_BAD)/copy.log
	@cluster=$$(sed -n 's/^INFO wrote .*: \(spare_c[0-9]*\) removed .*/\1/p' $(WIDE_SPARE_BAD)/copy.log); \
	    test -n "$$cluster" || { echo "wide-spare-reach-selftest: FAIL no cluster named in the copy's log"; exit 1; }; \
	    ! grep -q "( *$${cluster}_\|^ *- $${cluster}_" $(WIDE_SPARE_BAD)/bank_less_cluster.def || \
	        { echo "wide-spare-reach-selftest: FAIL the copy still holds $$cluster"; exit 1; }; \
	    if $(WIDE_SPARE_REACH) --level bank --def $(WIDE_SPARE_BAD)/bank_less_cluster.def > $(WIDE_SPARE_BAD)/bad.log 2>&1; then \
	        echo "wide-spare-reach-selftest: FAIL the check passed the bank without $$cluster"; exit 1; fi; \
	    grep -q '^MEASURE spare_reach_bank [0-9.]* um 15 FAIL$$' $(WIDE_SPARE_BAD)/bad.log || \
	        { echo "wide-spare-reach-selftest: FAIL no failing reach verdict"; tail -n 3 $(WIDE_SPARE_BAD)/bad.log; exit 1; }; \
	    echo "as it is:      $$(grep '^MEASURE' $(WIDE_SPARE_BAD)/real.log)"; \
	    echo "without $$cluster: $$(grep '^INFO worst cell' $(WIDE_SPARE_BAD)/bad.log)"; \
	    echo "without $$cluster: $$(grep '^MEASURE' $(WIDE_SPARE_BAD)/bad.log)"; \
	    echo "wide-spare-reach-selftest: PASS (the bank passed as it is and failed without $$cluster)"

# ------------------------------------------------------------------------------
# REVISION's tie cells in the wide top's final netlist: the check of
# tools/wide_fn.mk (wide-rev-ties, metal revision 0) on the routed top, in a
# folder of its own, after the layout steps that might have merged or
# removed a tie
# ------------------------------------------------------------------------------
wide-rev-ties-routed:
	$(call wide_finals,wide-rev-ties-routed,$(WIDE_TOP_BUILD)/8_final.v)
	$(MAKE) --no-print-directory wide-rev-ties WIDE_REV_NETLIST=$(WIDE_TOP_BUILD)/8_final.v \
	    WIDE_REV_DIR=$(WIDE_REV_ROUTED)

# ------------------------------------------------------------------------------
# Path classes of the wide routed levels, for the run records
# ------------------------------------------------------------------------------
# scripts/path_classes.tcl on each level's post-route netlist and parasitics,
# setup at SS and hold at FF, every mode; the top reads the wide bank's views.
# $(call wide_classes,DESIGN,BUILD,SDC,LIBS_OF_CORNER,CORNER,CHECK)
define wide_classes
	@mkdir -p $(WIDE_CLASSES)
	DBP_GRADE=$(WIDE_NAME) CLASS_DESIGN=$(1) CLASS_NETLIST=$(2)/7_eco.v CLASS_SPEF=$(2)/7_eco_SS.spef \
	    CLASS_SDC=$(3) CLASS_LIBS="$(4)" CLASS_CORNER=$(5) CLASS_CHECK=$(6) \
	    $(LAYPNR) -threads $(WIDE_RELEASE_THREADS) -exit scripts/path_classes.tcl > $(WIDE_CLASSES)/$(1)_$(6)_$(5).log 2>&1 \
	    || { tail -5 $(WIDE_CLASSES)/$(1)_$(6)_$(5).log; exit 1; }
	@grep "^classes:" $(WIDE_CLASSES)/$(1)_$(6)_$(5).log | tee $(WIDE_CLASSES)/$(1)_$(6)_$(5).txt
endef

WIDE_BANK_ABSTRACT := $(WIDE_BANK_BUILD)/abstract

wide-classes:
	$(call wide_finals,wide-classes,$(foreach build,$(WIDE_BANK_BUILD) $(WIDE_TOP_BUILD),$(build)/7_eco.v \
	    $(build)/7_eco_SS.spef) $(WIDE_BANK_ABSTRACT)/dbp_bank_SS.lib $(WIDE_BANK_ABSTRACT)/dbp_bank_FF.lib)
	$(call wide_classes,dbp_bank,$(WIDE_BANK_BUILD),constraints/dbp_bank.sdc,$(MACRO_LIBS),SS,setup)
	$(call wide_classes,dbp_bank,$(WIDE_BANK_BUILD),constraints/dbp_bank.sdc,$(MACRO_LIBS),FF,hold)
	$(call wide_classes,lenham_dbp,$(WIDE_TOP_BUILD),constraints/lenham_dbp.sdc,$(WIDE_BANK_ABSTRACT)/dbp_bank_SS.lib,SS,setup)
	$(call wide_classes,lenham_dbp,$(WIDE_TOP_BUILD),constraints/lenham_dbp.sdc,$(WIDE_BANK_ABSTRACT)/dbp_bank_FF.lib,FF,hold)

# Bad input: the wide bank's netlist with no parasitics file; the report must stop.
wide-classes-selftest:
	$(call wide_finals,wide-classes-selftest,$(WIDE_BANK_BUILD)/7_eco.v)
	@mkdir -p $(WIDE_CLASSES)
	@if DBP_GRADE=$(WIDE_NAME) CLASS_DESIGN=dbp_bank CLASS_NETLIST=$(WIDE_BANK_BUILD)/7_eco.v \
	        CLASS_SPEF=$(WIDE_CLASSES)/no_such.spef CLASS_SDC=constraints/dbp_bank.sdc CLASS_LIBS="$(MACRO_LIBS)" \
	        CLASS_CORNER=SS CLASS_CHECK=setup $(LAYPNR) -threads 1 -exit scripts/path_classes.tcl \
	        > $(WIDE_CLASSES)/selftest.log 2>&1; then \
	    echo "wide-classes-selftest: FAIL the report ran without parasitics"; exit 1; fi
	@grep "^classes: FAIL no file" $(WIDE_CLASSES)/selftest.log
	@echo "wide-classes-selftest: the report stopped on the missing parasitics"

# ------------------------------------------------------------------------------
# Hand-off: the release's rules (tools/handoff.mk) on the wide final layouts
# and sign-off configurations, in a folder of its own. BANK_FIX and TOP_FIX
# leave the flow's synthesis-to-finish rules out of the derivative's make,
# as in the fix's folders, so that a stamp changed since the layouts (an RTL
# copy written anew, a stage script edited) never places or routes a level
# anew inside the hand-off: the views come from the final databases as
# built, and the abstract and GDS rules run only where their own stamps
# changed.
# ------------------------------------------------------------------------------
WIDE_HANDOFF_FINALS = $(WIDE_BANK_BUILD)/8_final.def $(WIDE_BANK_BUILD)/dbp_bank.gds \
                      $(WIDE_BANK_ABSTRACT)/dbp_bank.lef $(foreach corner,SS TT FF,$(WIDE_BANK_ABSTRACT)/dbp_bank_$(corner).lib) \
                      $(WIDE_TOP_BUILD)/8_final.odb $(WIDE_TOP_BUILD)/8_final.def $(WIDE_TOP_BUILD)/lenham_dbp.gds

wide-handoff: wide-tree
	$(call wide_finals,wide-handoff,$(WIDE_HANDOFF_FINALS))
	$(WIDE_MAKE) BANK_FIX=1 TOP_FIX=1 handoff-views HANDOFF=$(WIDE_HANDOFF) HANDOFF_WORK=$(WIDE_HANDOFF_WORK) \
	    HANDOFF_GRADE=$(WIDE_NAME) HANDOFF_BANK_CONFIG=$(WIDE_BANK_CONFIG) \
	    HANDOFF_TOP_CONFIG=$(WIDE_TOP_CONFIG) HANDOFF_TOP_ODB=$(WIDE_TOP_BUILD)/8_final.odb \
	    HANDOFF_TOP_DEF=$(WIDE_TOP_BUILD)/8_final.def HANDOFF_TOP_GDS=$(WIDE_TOP_BUILD)/lenham_dbp.gds \
	    HANDOFF_THREADS=$(WIDE_RELEASE_THREADS)
