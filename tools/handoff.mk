# ==============================================================================
# handoff.mk : hand-off views of both levels for the tile integrator
# ==============================================================================
#
#   make handoff           every view into build/handoff/LEVEL/ and the manifest
#                          build/handoff/MANIFEST.txt
#   make handoff-note      the figure tables of doc/integration.rst, from
#                          build/handoff and both whole sign-off runs
#   make handoff-sdc-test  the constraints check refusing a file with an
#                          unknown port
#   make handoff-corners-test  the corner check refusing a level whose fast
#                          view carries the slow delays
#
# Included after flow.mk and top.mk. The views are taken from their make
# targets' outputs: the bank's abstract (bank-abstract) and GDS (bank-gds),
# the bank's final DEF, and the top's final DEF, database and GDS
# (top-route, top-gds), the 1.1 GHz product's levels as laid out from its
# patched copy (make release-handoff, tools/release.mk). The
# netlists and SPEF files come from a sign-off run of the parasitics check
# alone, run here for each level; the whole block's abstract and timing
# models are written here from the top's final database and netlist.
#
# The 1.2 GHz grade runs these rules again in a make of its own
# (tools/grade_release.mk, grade-handoff) with HANDOFF_GRADE=1g2, its
# folders, final layouts and sign-off configurations, into
# build/handoff_1g2, and the wide product (tools/wide_release.mk,
# wide-handoff) into build/handoff_wide with HANDOFF_GRADE=wide.
# HANDOFF_GRADE names the grade in the manifest and the resolved constraints;
# unset, the views are the 1.1 GHz product's, and the manifest refuses to be
# written when DBP_GRADE names another grade than the folder's.
# HANDOFF_MANIFEST_FLAGS passes more options to the manifest script.

HANDOFF         ?= build/handoff
HANDOFF_WORK    ?= build/handoff_dev/work
HANDOFF_THREADS ?= 4
HANDOFF_COMMIT   = $(shell git describe --always --dirty 2>/dev/null || echo unknown)

HANDOFF_MODES   := func shift mbist
HANDOFF_CORNERS := SS TT FF
HANDOFF_BANK    := $(HANDOFF)/dbp_bank
HANDOFF_TOP     := $(HANDOFF)/lenham_dbp

# The top's final layout; by default the 1.1 GHz product's
HANDOFF_TOP_ODB    ?= $(TOP_BUILD)/8_final.odb
HANDOFF_TOP_DEF    ?= $(TOP_BUILD)/8_final.def
HANDOFF_TOP_GDS    ?= $(TOP_GDS)
HANDOFF_TOP_CONFIG ?= signoff/lenham_dbp.toml
HANDOFF_BANK_CONFIG ?= signoff/dbp_bank.toml

# Speed grade of the views: unset for the 1.1 GHz product (1g1), 1g2 for the
# grade, wide for the wide product
HANDOFF_GRADE      ?=
HANDOFF_GRADE_ARG   = $(if $(HANDOFF_GRADE),--grade $(HANDOFF_GRADE))
HANDOFF_MANIFEST_FLAGS ?=

.PHONY: handoff-views handoff-note handoff-sdc-test handoff-corners-test

# ------------------------------------------------------------------------------
# Views of each level
# ------------------------------------------------------------------------------
# $(call handoff_level_views,LEVEL): netlist, SPEF per corner, SDC per mode
handoff_level_views = $(HANDOFF)/$(1)/$(1).v \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

HANDOFF_BANK_VIEWS := $(HANDOFF_BANK)/dbp_bank.lef $(HANDOFF_BANK)/dbp_bank.gds \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK)/dbp_bank_$(corner).lib) \
                      $(call handoff_level_views,dbp_bank)

HANDOFF_TOP_VIEWS  := $(HANDOFF_TOP)/lenham_dbp.lef $(HANDOFF_TOP)/lenham_dbp.gds \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/lenham_dbp_$(corner).lib) \
                      $(call handoff_level_views,lenham_dbp)

# Each mode's constraints read on the level's netlist, and the reference
# pins that they name, kept for review
HANDOFF_CHECKS := $(foreach level,dbp_bank lenham_dbp, \
                    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/$(mode).checked))
HANDOFF_REFS   := $(HANDOFF_CHECKS:.checked=.ref)

.SECONDARY: $(HANDOFF_REFS)

# $(call handoff_libs,LEVEL,CORNER): Liberty files that time the level's
# netlist: the kit's cells, and the SRAMs in the bank or the bank at the top
handoff_libs = $(call top_libs,$(2)) \
               $(if $(filter dbp_bank,$(1)),$(MACRO_LIBS),$(HANDOFF_BANK)/dbp_bank_$(2).lib)

# ------------------------------------------------------------------------------
# Bank: abstract and GDS as the bank's targets made them
# ------------------------------------------------------------------------------
$(HANDOFF_BANK)/dbp_bank.lef: $(BANK_BUILD)/abstract/dbp_bank.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BANK)/dbp_bank_%.lib: $(BANK_BUILD)/abstract/dbp_bank_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BANK)/dbp_bank.gds: $(BANK_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Top: assembled GDS, abstract and one timing model a corner
# ------------------------------------------------------------------------------
$(HANDOFF_TOP)/lenham_dbp.gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/lenham_dbp.lef: $(HANDOFF_TOP_ODB) flow/top/views_lef.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/lenham_dbp
	VIEW_DB=$< VIEW_OUT=$@ \
	    $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit flow/top/views_lef.tcl \
	    > $(HANDOFF_WORK)/lenham_dbp/views_lef.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/lenham_dbp/views_lef.log; exit 1; }

# The models' constraints: func, without the driving cell
$(HANDOFF_WORK)/lenham_dbp/func_model.sdc: $(HANDOFF_WORK)/lenham_dbp/func.ref constraints/lenham_dbp.sdc \
                                           scripts/handoff_sdc.tcl
	tclsh scripts/handoff_sdc.tcl --sdc constraints/lenham_dbp.sdc --mode func --no-drivers \
	    --reference $< --commit $(HANDOFF_COMMIT) $(HANDOFF_GRADE_ARG) --out $@

# One session a corner
$(HANDOFF_TOP)/lenham_dbp_%.lib: $(HANDOFF_WORK)/lenham_dbp/func_model.sdc $(HANDOFF_TOP)/lenham_dbp.v \
                                 $(HANDOFF_TOP)/lenham_dbp_%.spef $(HANDOFF_BANK)/dbp_bank_%.lib \
                                 flow/top/views_timing_model.tcl
	VIEW_LEVEL=lenham_dbp VIEW_CORNER=$* VIEW_LIBS="$(strip $(call handoff_libs,lenham_dbp,$*))" \
	VIEW_NETLIST=$(HANDOFF_TOP)/lenham_dbp.v VIEW_SPEF=$(HANDOFF_TOP)/lenham_dbp_$*.spef \
	VIEW_SDC=$< VIEW_OUT=$@ \
	    $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit flow/top/views_timing_model.tcl \
	    > $(HANDOFF_WORK)/lenham_dbp/views_model_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/lenham_dbp/views_model_$*.log; exit 1; }
	@grep "^views:" $(HANDOFF_WORK)/lenham_dbp/views_model_$*.log

# ------------------------------------------------------------------------------
# Both levels: netlist and SPEF from sign-off, constraints per mode
# ------------------------------------------------------------------------------
# $(call handoff_level_rules,LEVEL,FINAL_DEF,MORE_INPUTS)
#
# The sign-off configuration names the level's DEF itself; the run is taken
# only if it read the content of FINAL_DEF and its parasitics check passed.
# Its final.v, written from that DEF without the fill and tap cells, is the
# netlist that the SPEF files describe.
define handoff_level_rules
$(HANDOFF_WORK)/$(1)/extract.done: $(2) $(3) $(4) scripts/handoff_extraction.py
	@mkdir -p $$(@D)
	@echo "handoff: $(1) parasitics, sign-off run $$(@D)/extract"
	signoff run $(4) --only parasitics -j $(HANDOFF_THREADS) --out $$(@D)/extract \
	    > $$(@D)/extract.log 2>&1 || { tail -20 $$(@D)/extract.log; exit 1; }
	python3 scripts/handoff_extraction.py --run $$(@D)/extract --def $(2)
	@touch $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1)/extract.done
	@mkdir -p $$(@D)
	cp $(HANDOFF_WORK)/$(1)/extract/layout/final.v $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1)/extract.done
	@mkdir -p $$(@D)
	cp $(HANDOFF_WORK)/$(1)/extract/parasitics/$$*.spef $$@

# Register clock pin of the port budgets, all corners loaded
$(HANDOFF_WORK)/$(1)/%.ref: $(HANDOFF)/$(1)/$(1).v \
                            $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
                            $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(1),$(corner))) \
                            constraints/$(1).sdc scripts/handoff_reference.tcl
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SDC=constraints/$(1).sdc \
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$$(strip $$(call handoff_libs,$(1),$(corner)))" \
	    HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
	HANDOFF_OUT=$$@ $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/handoff_reference.tcl \
	    > $$(@D)/$$*.ref.log 2>&1 || { tail -20 $$(@D)/$$*.ref.log; exit 1; }
	@grep "^reference:" $$(@D)/$$*.ref.log

# The mode resolved, in plain SDC
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1)/%.ref constraints/$(1).sdc scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	tclsh scripts/handoff_sdc.tcl --sdc constraints/$(1).sdc --mode $$* --reference $$< \
	    --commit $$(HANDOFF_COMMIT) $$(HANDOFF_GRADE_ARG) --out $$@

$(HANDOFF_WORK)/$(1)/%.checked: $(HANDOFF)/$(1)/$(1)_%.sdc $(HANDOFF)/$(1)/$(1).v scripts/handoff_sdc_check.tcl
	$$(call handoff_sdc_check,$(1),$$<,$$(@D)/$$*.check.log)
	@touch $$@
endef

$(eval $(call handoff_level_rules,dbp_bank,$(BANK_BUILD)/8_final.def,$(MACRO_LIBS),$(HANDOFF_BANK_CONFIG)))
$(eval $(call handoff_level_rules,lenham_dbp,$(HANDOFF_TOP_DEF),$(BANK_VIEWS) $(BANK_GDS),$(HANDOFF_TOP_CONFIG)))

# $(call handoff_sdc_check,LEVEL,SDC,LOG): read SDC on the level's hand-off
# netlist at SS; any warning or error after the marker line fails, but for
# one: in func and mbist the mode holds tst_scan_en at 0, and release 1.4's
# bank views carry its checks for shift (plan section 20.3), so the timer
# warns that the tied pin may switch gates inside the model (STA-3793). A
# warning that names any other pin still fails.
HANDOFF_TIED_SCAN_EN := WARNING STA-3793\] tied pins may make gates within a model switch as one, unseen here: u_bank[0-3]/tst_scan_en(, u_bank[0-3]/tst_scan_en)*\.$$

define handoff_sdc_check
	HANDOFF_LEVEL=$(1) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SDC_FILE=$(2) \
	HANDOFF_LIBS_SS="$(strip $(call handoff_libs,$(1),SS))" \
	    $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/handoff_sdc_check.tcl > $(3) 2>&1 \
	    || { awk 'seen; /^check: reading/ {seen = 1}' $(3) | head -20; echo "handoff: $(2) refused"; exit 1; }
	@if awk 'seen; /^check: reading/ {seen = 1}' $(3) | grep -Ev '$(HANDOFF_TIED_SCAN_EN)' | grep -E "WARNING|ERROR|Error"; then \
	    echo "handoff: $(2) refused: warnings on the netlist of $(1)"; exit 1; \
	fi
	@grep "^check: .* clock" $(3)
endef

# ------------------------------------------------------------------------------
# Timing views: each corner's own delays
# ------------------------------------------------------------------------------
# Each view is written in a session of its own corner (flow/bank/9_abstract.tcl,
# flow/top/views_timing_model.tcl); the clock-to-output arcs must fall from
# SS to TT to FF.
HANDOFF_CORNER_CHECKS := $(foreach level,dbp_bank lenham_dbp,$(HANDOFF_WORK)/$(level)/corners.checked)

# $(call handoff_corner_rule,LEVEL)
define handoff_corner_rule
$(HANDOFF_WORK)/$(1)/corners.checked: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
                                      scripts/handoff_corners.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_corners.py $(1) mesh_clk $$(filter %.lib,$$^) | tee $$(@D)/corners.log
	@touch $$@
endef

$(foreach level,dbp_bank lenham_dbp,$(eval $(call handoff_corner_rule,$(level))))

# ------------------------------------------------------------------------------
# Manifest and the target
# ------------------------------------------------------------------------------
# The bank views that the top was built with must be the ones handed off.
HANDOFF_SAME := dbp_bank/dbp_bank.lef=$(TOP_BANK_LEF) dbp_bank/dbp_bank.gds=$(TOP_BANK_GDS) \
                dbp_bank/dbp_bank_SS.lib=$(TOP_BANK_LIB) dbp_bank/dbp_bank_TT.lib=$(TOP_BANK_LIB_TT) \
                dbp_bank/dbp_bank_FF.lib=$(TOP_BANK_LIB_FF)

# The grade of the session's constraints (DBP_GRADE) must be the folder's;
# make checks it before the first view, as the first prerequisite.
.PHONY: handoff-grade-check

handoff-grade-check:
	@if [ "$(or $(DBP_GRADE),1g1)" != "$(or $(HANDOFF_GRADE),1g1)" ]; then \
	    echo "handoff: DBP_GRADE is $(or $(DBP_GRADE),1g1), but $(HANDOFF) holds grade $(or $(HANDOFF_GRADE),1g1)"; exit 1; \
	fi

$(HANDOFF)/MANIFEST.txt: handoff-grade-check $(HANDOFF_BANK_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_CHECKS) \
                         $(HANDOFF_CORNER_CHECKS) scripts/handoff_manifest.py FORCE
	$(PYTHON_EXE) scripts/handoff_manifest.py --handoff $(HANDOFF) --commit $(HANDOFF_COMMIT) $(HANDOFF_GRADE_ARG) $(HANDOFF_MANIFEST_FLAGS) \
	    $(foreach view,$(HANDOFF_BANK_VIEWS) $(HANDOFF_TOP_VIEWS),--view $(view:$(HANDOFF)/%=%)) $(foreach pair,$(HANDOFF_SAME),--same $(pair)) \
	    --layout dbp_bank=$(BANK_BUILD)/8_final.def --layout lenham_dbp=$(HANDOFF_TOP_DEF) \
	    --gds lenham_dbp/lenham_dbp.gds --out $@

handoff-views: $(HANDOFF)/MANIFEST.txt
	@cat $<

# ------------------------------------------------------------------------------
# Integration note figures, from the hand-off folder and the sign-off runs
# ------------------------------------------------------------------------------
handoff-note:
	$(PYTHON_EXE) scripts/handoff_figures.py --handoff $(HANDOFF) \
	    --bank-run $(BANK_SIGNOFF_OUT) --top-run $(TOP_SIGNOFF_OUT) --doc doc/integration.rst

# ------------------------------------------------------------------------------
# The constraints check must refuse a copy with one port renamed.
# ------------------------------------------------------------------------------
handoff-sdc-test: $(HANDOFF_BANK)/dbp_bank_func.sdc $(HANDOFF_BANK)/dbp_bank.v
	@mkdir -p $(HANDOFF_WORK)/sdc_test
	sed 's/\breq_valid\b/req_valid_renamed/' $< > $(HANDOFF_WORK)/sdc_test/renamed_port.sdc
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	        $(HANDOFF_WORK)/sdc_test/renamed_port.refused > $(HANDOFF_WORK)/sdc_test/refusal.log 2>&1; then \
	    echo "handoff-sdc-test: FAIL the check passed an SDC with an unknown port"; exit 1; \
	fi
	@grep -E "not found|refused" $(HANDOFF_WORK)/sdc_test/refusal.log
	@echo "handoff-sdc-test: the check refused the SDC with port req_valid renamed"

$(HANDOFF_WORK)/sdc_test/%.refused: FORCE
	$(call handoff_sdc_check,dbp_bank,$(HANDOFF_WORK)/sdc_test/$*.sdc,$(HANDOFF_WORK)/sdc_test/$*.log)

# ------------------------------------------------------------------------------
# The corner check must refuse the bank with its SS view given as the FF view.
# ------------------------------------------------------------------------------
handoff-corners-test: $(foreach corner,SS TT,$(HANDOFF_BANK)/dbp_bank_$(corner).lib)
	@mkdir -p $(HANDOFF_WORK)/corners_test
	@if python3 scripts/handoff_corners.py dbp_bank mesh_clk $(HANDOFF_BANK)/dbp_bank_SS.lib \
	        $(HANDOFF_BANK)/dbp_bank_TT.lib $(HANDOFF_BANK)/dbp_bank_SS.lib > $(HANDOFF_WORK)/corners_test/slow_as_fast.log; then \
	    echo "handoff-corners-test: FAIL the check passed a fast view with the slow delays"; exit 1; \
	fi
	@cat $(HANDOFF_WORK)/corners_test/slow_as_fast.log
	@grep -q "^corners: dbp_bank FAIL .*FF is not" $(HANDOFF_WORK)/corners_test/slow_as_fast.log
	@echo "handoff-corners-test: the check refused the bank with its SS view as the FF view"
