# ==============================================================================
# flow.mk : synthesis and layout stages, make include
# ==============================================================================
#
# Synthesis runs gatesyn, the stages run laypnr, pictures run openroad.
# Every stage keeps a content stamp (NAME.sum) of its inputs, so a stage is
# redone only when the content of a script, constraint or earlier database
# changes, never for a date alone.

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS  ?= 6
GATESYN       ?= gatesyn
LAYPNR        ?= laypnr
OPENROAD      ?= openroad

export PLATFORM_DIR
export FLOW_THREADS

# Speed grade of the constraints (constraints/*.sdc) and of the stage
# settings (flow/common/grade.tcl); unset, both are release 1.2's 1.1 GHz.
ifdef DBP_GRADE
export DBP_GRADE
endif

LIB_BUILD     := build/lib
BANK_BUILD    ?= build/flow/bank
BANK_SDC      ?= constraints/dbp_bank.sdc
TOP_BUILD     ?= build/flow/top

# The bank's pictures go to doc/figures from the default build folder alone,
# so that a trial build elsewhere leaves the committed figures alone.
ifeq ($(BANK_BUILD),build/flow/bank)
BANK_FIGURES  ?= doc/figures
else
BANK_FIGURES  ?= $(BANK_BUILD)/figures
endif

.PHONY: macro-libs macro-lib-test bank-synth top-synth bank-ci bank-place \
        bank-abstract bank-picture bank-check bank-early bank-route bank-gds bank-gate-slack bank-gate-slack-test \
        bank-electrical-selftest \
        bank-routed-picture bank-signoff FORCE

FORCE:

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# $(call stamp_recipe,FILES): write the sums of FILES, and replace the stamp
# only when they differ, so that its date moves with content alone. The new
# sums go to a file of this shell's own, so that two makes that check one
# stamp at once (make signoff runs release 1.2 and the grade side by side)
# never read each other's half-written file.
define stamp_recipe
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(1) > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $@ changed"; fi
endef

# ------------------------------------------------------------------------------
# Macro views without power groups
# ------------------------------------------------------------------------------
MACROS         := fakeram_256x64 fakeregfile_128x64
KIT_MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LIBS     := $(foreach macro,$(MACROS),$(LIB_BUILD)/$(macro).lib)
MACRO_LEFS     := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

export MACRO_LIBS
export MACRO_LEFS

macro-libs: $(MACRO_LIBS)

$(LIB_BUILD)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/macro_lib.tcl
	@mkdir -p $(@D)
	tclsh scripts/macro_lib.tcl strip $< $@
	tclsh scripts/macro_lib.tcl check $@ $<

# The check must pass on each copy and fail on the kit's own view.
macro-lib-test: $(MACRO_LIBS)
	@for macro in $(MACROS); do \
	    tclsh scripts/macro_lib.tcl check $(LIB_BUILD)/$$macro.lib $(PLATFORM_DIR)/lib/NLDM/$$macro.lib || exit 1; \
	    if tclsh scripts/macro_lib.tcl check $(PLATFORM_DIR)/lib/NLDM/$$macro.lib $(PLATFORM_DIR)/lib/NLDM/$$macro.lib > /dev/null; then \
	        echo "macro-lib-test: FAIL the check passed the kit view of $$macro, which carries power"; exit 1; \
	    fi; \
	    echo "macro-lib-test: the check refused the kit view of $$macro"; \
	done

# ------------------------------------------------------------------------------
# Synthesis, both levels
# ------------------------------------------------------------------------------
# Each level's RTL files as the repository's rtl/ names them; every patched
# copy holds them under the same names (BANK_RTL_FILES, TOP_RTL_FILES).
BANK_RTL_FILES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
TOP_RTL_FILES  := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# The 1.1 GHz product is laid out from its patched copy (make eco-tree,
# tools/eco.mk: the committed sources with eco/bank_off.patch and
# eco/engines.patch), never from the committed RTL, which stays release
# 1.1's. The grade's and the wide product's makes name their own copies.
RELEASE_TREE := build/eco/tree
BANK_RTL     := $(patsubst %,$(RELEASE_TREE)/%,$(BANK_RTL_FILES))
TOP_RTL      := $(patsubst %,$(RELEASE_TREE)/%,$(TOP_RTL_FILES))

# The top sees each bank through the bank's slow timing view.
TOP_BANK_LIB ?= $(BANK_BUILD)/abstract/dbp_bank_SS.lib

bank-synth: $(BANK_BUILD)/synth.v
top-synth:  $(TOP_BUILD)/synth/synth.v

$(BANK_BUILD)/synth.sum: $(MACRO_LIBS) FORCE
	$(call stamp_recipe,tools/synth.tcl scripts/cell_counts.tcl $(BANK_SDC) $(BANK_RTL) $(MACRO_LIBS))

$(BANK_BUILD)/synth.v: $(BANK_BUILD)/synth.sum
	SYNTH_FILES="$(BANK_RTL)" SYNTH_SDC=$(BANK_SDC) SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_THREADS=$(FLOW_THREADS) $(GATESYN) tools/synth.tcl dbp_bank $(BANK_BUILD) > $(BANK_BUILD)/synth.log 2>&1 \
	    || { tail -30 $(BANK_BUILD)/synth.log; exit 1; }
	tclsh scripts/cell_counts.tcl $@ | tee $(BANK_BUILD)/synth_counts.txt

$(TOP_BUILD)/synth/synth.sum: $(TOP_BANK_LIB) FORCE
	$(call stamp_recipe,tools/synth.tcl scripts/cell_counts.tcl constraints/lenham_dbp.sdc $(TOP_RTL) $(TOP_BANK_LIB))

$(TOP_BUILD)/synth/synth.v: $(TOP_BUILD)/synth/synth.sum
	SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/lenham_dbp.sdc SYNTH_MACRO_LIBS="$(TOP_BANK_LIB)" \
	SYNTH_THREADS=$(FLOW_THREADS) $(GATESYN) tools/synth.tcl lenham_dbp $(TOP_BUILD)/synth > $(TOP_BUILD)/synth/synth.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/synth/synth.log; exit 1; }
	tclsh scripts/cell_counts.tcl $@ | tee $(TOP_BUILD)/synth/synth_counts.txt

# ------------------------------------------------------------------------------
# Bank stages
# ------------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own.
BANK_ENV := FLOW_LEVEL=dbp_bank FLOW_BUILD=$(BANK_BUILD) FLOW_SDC=$(BANK_SDC) \
            FLOW_LEFS="$(MACRO_LEFS)" FLOW_LIBS="$(MACRO_LIBS)"

BANK_COMMON := flow/common/setup.tcl flow/common/grade.tcl flow/common/spares.tcl flow/common/electrical.tcl flow/bank/plan.tcl $(BANK_SDC) $(MACRO_LIBS)

# $(call bank_stage,SCRIPT,LOG,ENV): run flow/bank/SCRIPT.tcl with ENV added,
# logging to LOG.log beside the databases.
define bank_stage
	$(BANK_ENV) $(3) $(LAYPNR) -exit flow/bank/$(1).tcl > $(BANK_BUILD)/$(2).log 2>&1 \
	    || { tail -40 $(BANK_BUILD)/$(2).log; exit 1; }
	@grep -E "^(floorplan|scan|place|cts|stage|eco|abstract):" $(BANK_BUILD)/$(2).log || true
	@! grep -E "\[WARNING STA-[0-9]+\] .* not found" $(BANK_BUILD)/$(2).log
endef

# BANK_FIX, set, leaves these stage rules out, so that the views, GDS and
# picture below are made from the final database as built and never from a
# placement of this make's own: the hand-offs set it (release-handoff,
# grade-handoff, wide-handoff), as a metal-only fix's make did for the
# database that its stages wrote (tools/fix.mk, outside the build).
ifeq ($(BANK_FIX),)

$(BANK_BUILD)/1_floorplan.sum: $(BANK_BUILD)/synth.v FORCE
	$(call stamp_recipe,$(BANK_BUILD)/synth.v flow/bank/1_floorplan.tcl $(BANK_COMMON))

$(BANK_BUILD)/1_floorplan.odb: $(BANK_BUILD)/1_floorplan.sum
	$(call bank_stage,1_floorplan,1_floorplan)

$(BANK_BUILD)/2_scan.sum: $(BANK_BUILD)/1_floorplan.odb FORCE
	$(call stamp_recipe,$(BANK_BUILD)/1_floorplan.odb flow/bank/2_scan.tcl flow/common/scan.tcl $(BANK_COMMON))

$(BANK_BUILD)/2_scan.odb: $(BANK_BUILD)/2_scan.sum
	$(call bank_stage,2_scan,2_scan)

$(BANK_BUILD)/3_global_place.sum: $(BANK_BUILD)/2_scan.odb FORCE
	$(call stamp_recipe,$(BANK_BUILD)/2_scan.odb flow/bank/3_global_place.tcl flow/common/scan.tcl $(BANK_COMMON))

$(BANK_BUILD)/3_global_place.odb: $(BANK_BUILD)/3_global_place.sum
	$(call bank_stage,3_global_place,3_global_place)

# CI: synthesis through global placement
bank-ci: $(BANK_BUILD)/3_global_place.odb

$(BANK_BUILD)/4_place.sum: $(BANK_BUILD)/3_global_place.odb FORCE
	$(call stamp_recipe,$(BANK_BUILD)/3_global_place.odb flow/bank/4_place.tcl $(BANK_COMMON))

$(BANK_BUILD)/4_place.odb: $(BANK_BUILD)/4_place.sum
	$(call bank_stage,4_place,4_place)
	tclsh scripts/cell_counts.tcl $(BANK_BUILD)/4_place.v | tee $(BANK_BUILD)/4_place_counts.txt

# Synthesis through placement
bank-place: $(BANK_BUILD)/4_place.odb

# ------------------------------------------------------------------------------
# Bank route stages: clock tree, global route, detailed route, finish
# ------------------------------------------------------------------------------
BANK_ROUTE_COMMON := $(BANK_COMMON) flow/bank/route_setup.tcl

$(BANK_BUILD)/5_cts.sum: $(BANK_BUILD)/4_place.odb FORCE
	$(call stamp_recipe,$(BANK_BUILD)/4_place.odb flow/bank/5_cts.tcl $(BANK_ROUTE_COMMON))

$(BANK_BUILD)/5_cts.odb: $(BANK_BUILD)/5_cts.sum
	$(call bank_stage,5_cts,5_cts)

$(BANK_BUILD)/6_global_route.sum: $(BANK_BUILD)/5_cts.odb FORCE
	$(call stamp_recipe,$(BANK_BUILD)/5_cts.odb flow/bank/6_global_route.tcl $(BANK_ROUTE_COMMON))

$(BANK_BUILD)/6_global_route.odb: $(BANK_BUILD)/6_global_route.sum
	$(call bank_stage,6_global_route,6_global_route)

$(BANK_BUILD)/7_detailed_route.sum: $(BANK_BUILD)/6_global_route.odb FORCE
	$(call stamp_recipe,$(BANK_BUILD)/6_global_route.odb flow/bank/7_detailed_route.tcl $(BANK_ROUTE_COMMON))

$(BANK_BUILD)/7_detailed_route.odb: $(BANK_BUILD)/7_detailed_route.sum
	$(call bank_stage,7_detailed_route,7_detailed_route)

# Post-route repair: one round on extracted wires, every run, even when it
# changes nothing; it writes the netlist and SS parasitics that the gate-slack
# report reads.
$(BANK_BUILD)/7_eco.sum: $(BANK_BUILD)/7_detailed_route.odb FORCE
	$(call stamp_recipe,$(BANK_BUILD)/7_detailed_route.odb flow/bank/7_eco.tcl $(BANK_ROUTE_COMMON))

$(BANK_BUILD)/7_eco.odb: $(BANK_BUILD)/7_eco.sum
	$(call bank_stage,7_eco,7_eco)

$(BANK_BUILD)/7_eco.v $(BANK_BUILD)/7_eco_SS.spef: $(BANK_BUILD)/7_eco.odb

# Gated-clock slack at SS in func and mbist, at every clock gate of the
# repaired bank; it fails on a missing listed gate, a missing path or a
# negative slack, and the finish waits for it.
BANK_GATES ?= u_root_gate/u_icg
GATE_ENV = GATE_NETLISTS=$(BANK_BUILD)/7_eco.v GATE_SPEFS=$(BANK_BUILD)/7_eco_SS.spef \
           GATE_SDC=$(BANK_SDC) GATE_LIBS="$(MACRO_LIBS)" GATE_DESIGN=dbp_bank

# The stamp holds the listed gates too.
GATE_INPUTS = $(BANK_BUILD)/7_eco.v $(BANK_BUILD)/7_eco_SS.spef scripts/gate_slack.tcl $(BANK_SDC) $(MACRO_LIBS)

$(BANK_BUILD)/7_eco_gate_slack.sum: $(BANK_BUILD)/7_eco.odb FORCE
	@{ sha256sum $(GATE_INPUTS); echo "listed gates: $(BANK_GATES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi

$(BANK_BUILD)/7_eco_gate_slack.txt: $(BANK_BUILD)/7_eco_gate_slack.sum
	$(GATE_ENV) GATE_GATES="$(BANK_GATES)" $(LAYPNR) -exit scripts/gate_slack.tcl > $@.log 2>&1 \
	    || { grep "^gate_slack:" $@.log; tail -5 $@.log; exit 1; }
	grep "^gate_slack:" $@.log > $@
	@cat $@

bank-gate-slack: $(BANK_BUILD)/7_eco_gate_slack.txt

# The report must refuse the repaired netlist with the listed gates taken out.
GATE_TEST := $(BANK_BUILD)/gate_slack_test

bank-gate-slack-test: $(BANK_BUILD)/7_eco_gate_slack.txt
	@mkdir -p $(GATE_TEST)
	cp $(BANK_BUILD)/7_eco.v $(GATE_TEST)/no_gate.v
	for gate in $(subst /,.,$(BANK_GATES)); do \
	    awk -v name="\\$$gate " 'index($$0, name) {skip = 1} skip {if ($$0 ~ /\);[ \t]*$$/) skip = 0; next} {print}' \
	        $(GATE_TEST)/no_gate.v > $(GATE_TEST)/next.v && mv $(GATE_TEST)/next.v $(GATE_TEST)/no_gate.v; \
	done
	@if $(GATE_ENV) GATE_NETLISTS=$(GATE_TEST)/no_gate.v GATE_GATES="$(BANK_GATES)" \
	        $(LAYPNR) -exit scripts/gate_slack.tcl > $(GATE_TEST)/no_gate.log 2>&1; then \
	    echo "bank-gate-slack-test: FAIL the report passed a netlist without $(BANK_GATES)"; exit 1; \
	fi
	@grep "^gate_slack: FAIL" $(GATE_TEST)/no_gate.log
	@grep -q "^gate_slack: FAIL listed gate .* is not in" $(GATE_TEST)/no_gate.log
	@echo "bank-gate-slack-test: the report refused the netlist without $(BANK_GATES)"

# The stages' electrical check must stop on a bank whose scan enable leaves
# are bypassed (flow/bank/electrical_selftest.tcl).
bank-electrical-selftest: $(BANK_BUILD)/5_cts.odb
	@$(BANK_ENV) $(LAYPNR) -exit flow/bank/electrical_selftest.tcl > $(BANK_BUILD)/electrical_selftest.log 2>&1 \
	    || { tail -5 $(BANK_BUILD)/electrical_selftest.log; echo "bank-electrical-selftest: FAIL"; exit 1; }
	@grep "^selftest:" $(BANK_BUILD)/electrical_selftest.log
	@grep -q "^selftest: the stage check stopped: electrical: [0-9]* violators" $(BANK_BUILD)/electrical_selftest.log
	@echo "bank-electrical-selftest: the stage check stopped on the bad input"

$(BANK_BUILD)/8_final.sum: $(BANK_BUILD)/7_eco.odb $(BANK_BUILD)/7_eco_gate_slack.txt FORCE
	$(call stamp_recipe,$(BANK_BUILD)/7_eco.odb flow/bank/8_finish.tcl $(BANK_ROUTE_COMMON))

# One stage writes the final database, DEF and netlist together.
$(BANK_BUILD)/8_final.odb: $(BANK_BUILD)/8_final.sum
	$(call bank_stage,8_finish,8_finish)
	tclsh scripts/cell_counts.tcl $(BANK_BUILD)/8_final.v | tee $(BANK_BUILD)/8_final_counts.txt

$(BANK_BUILD)/8_final.def $(BANK_BUILD)/8_final.v: $(BANK_BUILD)/8_final.odb

else

# Where the stage rules are left out, the final database and its files are
# taken as built: each is refused when missing, never made here.
$(BANK_BUILD)/8_final.odb $(BANK_BUILD)/8_final.def $(BANK_BUILD)/8_final.v:
	@test -f $@ || { echo "$@ is missing: BANK_FIX takes the final layout as built and makes none"; exit 1; }

endif

# ------------------------------------------------------------------------------
# Bank abstract from the routed database, one session a view
# ------------------------------------------------------------------------------
BANK_VIEWS := $(BANK_BUILD)/abstract/dbp_bank.lef \
              $(foreach corner,SS TT FF,$(BANK_BUILD)/abstract/dbp_bank_$(corner).lib)

$(BANK_BUILD)/abstract.sum: $(BANK_BUILD)/8_final.odb FORCE
	$(call stamp_recipe,$(BANK_BUILD)/8_final.odb flow/bank/9_abstract.tcl $(BANK_COMMON))

$(BANK_BUILD)/abstract/dbp_bank.lef: $(BANK_BUILD)/abstract.sum
	@mkdir -p $(@D)
	$(call bank_stage,9_abstract,9_abstract_lef,ABSTRACT_VIEW=lef)

$(BANK_BUILD)/abstract/dbp_bank_%.lib: $(BANK_BUILD)/abstract.sum
	@mkdir -p $(@D)
	$(call bank_stage,9_abstract,9_abstract_$*,ABSTRACT_VIEW=$*)

bank-abstract: $(BANK_VIEWS)

# Placement through the routed database, its netlist and the abstract
bank-route: $(BANK_BUILD)/8_final.odb $(BANK_VIEWS)

# ------------------------------------------------------------------------------
# Bank GDS: the final DEF streamed with the kit's cell layouts
# ------------------------------------------------------------------------------
# The SRAM macros have no layout in the kit and stay empty: black boxes, held
# to their LEF pins at sign-off.
KIT_LYT       := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BANK_GDS      := $(BANK_BUILD)/dbp_bank.gds
PYTHON_EXE    ?= python3

$(BANK_BUILD)/gds.sum: $(BANK_BUILD)/8_final.odb FORCE
	$(call stamp_recipe,$(BANK_BUILD)/8_final.def scripts/def_to_gds.py $(KIT_LYT) $(KIT_LEFS) $(MACRO_LEFS) $(KIT_GDS))

$(BANK_GDS): $(BANK_BUILD)/gds.sum
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(BANK_BUILD)/8_final.def --top dbp_bank --lyt $(KIT_LYT) \
	    $(foreach lef,$(KIT_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS),--gds $(gds)) \
	    --black-boxes 'fake(ram|regfile)_.*' --out $@ > $(BANK_BUILD)/gds.log 2>&1 \
	    || { tail -20 $(BANK_BUILD)/gds.log; exit 1; }
	@grep "^gds:" $(BANK_BUILD)/gds.log

bank-gds: $(BANK_GDS) $(BANK_FIGURES)/dbp_bank_routed.png

# ------------------------------------------------------------------------------
# Bank sign-off, whole, one run on the machine at a time
# ------------------------------------------------------------------------------
# build/signoff/LOCK marks a whole run in progress: wait for it to go, hold it
# while this one runs, and on any exit drop it only if it is still this run's.
SIGNOFF_LOCK     := build/signoff/LOCK
BANK_SIGNOFF_OUT ?= build/signoff/dbp_bank_full

# signoff/dbp_bank.toml reads build/flow/bank: a run on another folder would
# judge the wrong layout, so it is refused.
bank-signoff: $(BANK_BUILD)/8_final.def $(BANK_GDS)
	@if [ "$(BANK_BUILD)" != build/flow/bank ]; then \
	    echo "bank-signoff: signoff/dbp_bank.toml reads build/flow/bank, not $(BANK_BUILD)"; exit 1; \
	fi
	@mkdir -p $(dir $(SIGNOFF_LOCK))
	@while [ -e $(SIGNOFF_LOCK) ]; do echo "bank-signoff: waiting for $(SIGNOFF_LOCK)"; sleep 60; done
	tag="dbp_bank $$$$ $$(date -u +%FT%TZ)"; echo "$$tag" > $(SIGNOFF_LOCK); \
	    trap '[ "$$(cat $(SIGNOFF_LOCK) 2>/dev/null)" = "$$tag" ] && rm -f $(SIGNOFF_LOCK)' EXIT; \
	    signoff run signoff/dbp_bank.toml $(SIGNOFF_FLAGS) -j $(FLOW_THREADS) --out $(BANK_SIGNOFF_OUT) \
	    2>&1 | tee $(BANK_SIGNOFF_OUT).log

# ------------------------------------------------------------------------------
# Placement picture, plan check, early sign-off
# ------------------------------------------------------------------------------
PICTURE_ENV := QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(MACRO_LEFS)"
CHECK_ENV   := FLOW_LEFS="$(MACRO_LEFS)"

bank-picture: $(BANK_FIGURES)/dbp_bank_placed.png

$(BANK_FIGURES)/dbp_bank_placed.png: $(BANK_BUILD)/4_place.odb flow/bank/picture.tcl
	@mkdir -p $(@D)
	$(PICTURE_ENV) PICTURE_DEF=$(BANK_BUILD)/4_place.def PICTURE_PNG=$@ \
	    $(OPENROAD) -no_splash -exit flow/bank/picture.tcl > $(BANK_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(BANK_BUILD)/picture.log; exit 1; }

bank-routed-picture: $(BANK_FIGURES)/dbp_bank_routed.png

$(BANK_BUILD)/picture_routed.sum: $(BANK_BUILD)/8_final.odb FORCE
	$(call stamp_recipe,$(BANK_BUILD)/8_final.def flow/bank/picture_routed.tcl)

$(BANK_FIGURES)/dbp_bank_routed.png: $(BANK_BUILD)/picture_routed.sum
	@mkdir -p $(@D)
	$(PICTURE_ENV) PICTURE_DEF=$(BANK_BUILD)/8_final.def PICTURE_PNG=$@ \
	    $(OPENROAD) -no_splash -exit flow/bank/picture_routed.tcl > $(BANK_BUILD)/picture_routed.log 2>&1 \
	    || { tail -20 $(BANK_BUILD)/picture_routed.log; exit 1; }

# The check must pass on the placed bank and refuse a copy with one pin moved
# to the outer edge, and a copy with the counter macro raised 0.024 um off the
# M4 track grid, by its pin-on-track verdict.
bank-check: $(BANK_BUILD)/4_place.odb
	$(CHECK_ENV) CHECK_DEF=$(BANK_BUILD)/4_place.def $(OPENROAD) -no_splash -exit scripts/check_bank_plan.tcl \
	    2>&1 | tee $(BANK_BUILD)/check.log | grep -E "^check"
	@grep -q "^check_bank_plan: .* 0 failed" $(BANK_BUILD)/check.log
	tclsh scripts/def_move_pin.tcl $(BANK_BUILD)/4_place.def $(BANK_BUILD)/check_moved_pin.def "req_valid"
	@if $(CHECK_ENV) CHECK_DEF=$(BANK_BUILD)/check_moved_pin.def $(OPENROAD) -no_splash -exit scripts/check_bank_plan.tcl \
	        > $(BANK_BUILD)/check_moved_pin.log 2>&1; then \
	    echo "bank-check: FAIL the check passed a DEF with req_valid on the west edge"; exit 1; \
	fi
	@grep -E "^check: FAIL|^check_bank_plan" $(BANK_BUILD)/check_moved_pin.log
	@echo "bank-check: the check refused the DEF with req_valid on the west edge"
	tclsh scripts/def_raise_macro.tcl $(BANK_BUILD)/4_place.def $(BANK_BUILD)/check_raised_macro.def u_ctr_ram.u_macro 0.024
	@if $(CHECK_ENV) CHECK_DEF=$(BANK_BUILD)/check_raised_macro.def $(OPENROAD) -no_splash -exit scripts/check_bank_plan.tcl \
	        > $(BANK_BUILD)/check_raised_macro.log 2>&1; then \
	    echo "bank-check: FAIL the check passed a DEF with u_ctr_ram.u_macro off the M4 track grid"; exit 1; \
	fi
	@grep -E "^check: FAIL|^check_bank_plan" $(BANK_BUILD)/check_raised_macro.log
	@grep -q "^check: FAIL macro_pin_tracks: " $(BANK_BUILD)/check_raised_macro.log || \
	    { echo "bank-check: FAIL the raised macro was not refused by macro_pin_tracks"; exit 1; }
	@echo "bank-check: the check refused the DEF with u_ctr_ram.u_macro raised 0.024 um off the M4 track grid"
	@# With spare clusters (the grade's base) the check must also refuse a copy
	@# with one spare flop renamed as a plain flop; a bank without spares (the
	@# 1.1 GHz release) has no such flop and this copy is not made.
	@if grep -q " spare_c00_dff0 " $(BANK_BUILD)/4_place.def; then \
	    sed 's/spare_c00_dff0/unscanned_dff0/g' $(BANK_BUILD)/4_place.def > $(BANK_BUILD)/check_plain_flop.def; \
	    if $(CHECK_ENV) CHECK_DEF=$(BANK_BUILD)/check_plain_flop.def $(OPENROAD) -no_splash -exit scripts/check_bank_plan.tcl \
	            > $(BANK_BUILD)/check_plain_flop.log 2>&1; then \
	        echo "bank-check: FAIL the check passed a DEF with a spare flop renamed as a plain one"; exit 1; \
	    fi; \
	    grep -q "^check: FAIL scan_swap: 1 flops without scan" $(BANK_BUILD)/check_plain_flop.log || \
	        { echo "bank-check: FAIL the renamed flop was not refused by scan_swap"; exit 1; }; \
	    echo "bank-check: the check refused the DEF with spare_c00_dff0 renamed as a plain flop"; \
	fi

bank-early: $(BANK_BUILD)/4_place.odb
	signoff run signoff/dbp_bank.toml -j $(FLOW_THREADS) --early $(BANK_BUILD)/4_place.def --out $(BANK_BUILD)/early
