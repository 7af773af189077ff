# ==============================================================================
# top.mk : top level lenham_dbp, synthesis through GDS and sign-off
# ==============================================================================
#
#   make top-place      synthesis through placement
#   make top-route      bank clock insertion through the final views
#   make top-gds        GDS and the routed picture
#   make top-signoff    whole sign-off run
#   make top-flat       flat timing of both levels
#   make flat-clock-selftest  the flat clock check on two bad inputs
#   make scan-hold      hold at the banks' scan pins: bank alone, top view, flat
#   make scan-hold-selftest   its readings and table on three bad inputs
#
# Included after flow.mk, whose top synthesis and content stamps it uses:
# each stage runs again only when the content of its inputs changes.

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
TOP_THREADS  ?= 4

# The bank as a hardened block, by its abstract (LEF and one Liberty view a
# corner) and its GDS. A copy taken at a known state may stand in for them:
# TOP_BANK_LEF=DIR/dbp_bank.lef TOP_BANK_LIB=DIR/dbp_bank_SS.lib
# TOP_BANK_GDS=DIR/dbp_bank.gds on the make command line.
TOP_BANK_LEF    ?= $(BANK_BUILD)/abstract/dbp_bank.lef
TOP_BANK_LIB_TT ?= $(TOP_BANK_LIB:_SS.lib=_TT.lib)
TOP_BANK_LIB_FF ?= $(TOP_BANK_LIB:_SS.lib=_FF.lib)
TOP_BANK_GDS    ?= $(BANK_BUILD)/dbp_bank.gds
TOP_BANK_LIBS   := $(TOP_BANK_LIB) $(TOP_BANK_LIB_TT) $(TOP_BANK_LIB_FF)

# The bank's routed database, timed alone for its clock insertion
TOP_BANK_ODB    ?= $(BANK_BUILD)/8_final.odb
TOP_BANK_SDC    := constraints/dbp_bank.sdc
TOP_CLOCK       := $(TOP_BUILD)/bank_clock
TOP_TREE_LIBS   := $(TOP_CLOCK)/dbp_bank_tree_SS.lib $(TOP_CLOCK)/dbp_bank_tree_FF.lib

# Pictures: the committed figures; a trial run names its own
TOP_PLACED_PNG ?= doc/figures/lenham_dbp_placed.png
TOP_ROUTED_PNG ?= doc/figures/lenham_dbp_routed.png

TOP_SDC      := constraints/lenham_dbp.sdc
TOP_SETUP    := flow/top/setup.tcl flow/common/grade.tcl flow/common/spares.tcl
TOP_ROUTE     = $(TOP_SETUP) flow/top/route_setup.tcl flow/common/electrical.tcl $(TOP_SDC) $(TOP_BANK_LIBS) $(call top_libs,SS) $(call top_libs,FF)

# $(call top_libs,CORNER): the kit's cell views of one corner, all three Vt,
# each family at the release that sign-off reads (FF also has a later SIMPLE)
TOP_LIB_RELEASES := AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib
top_libs = $(foreach vt,RVT LVT SLVT,$(foreach release,$(TOP_LIB_RELEASES), \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst _,_$(vt)_$(1)_nldm_,$(release))))

TOP_ENV = TOP_BUILD=$(TOP_BUILD) \
          TOP_NETLIST=$(TOP_BUILD)/synth/synth.v \
          TOP_SDC=$(TOP_SDC) \
          TOP_LIBS_SS="$(strip $(call top_libs,SS))" \
          TOP_LIBS_TT="$(strip $(call top_libs,TT))" \
          TOP_LIBS_FF="$(strip $(call top_libs,FF))" \
          BANK_LEF=$(TOP_BANK_LEF) \
          BANK_LIB_SS=$(TOP_BANK_LIB) \
          BANK_LIB_TT=$(TOP_BANK_LIB_TT) \
          BANK_LIB_FF=$(TOP_BANK_LIB_FF)

# $(call top_stage,NAME,ENV): run flow/top/NAME.tcl with ENV added, its log
# in logs/NAME.log
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top: $(1)"
	@$(TOP_ENV) $(2) $(LAYPNR) -threads $(TOP_THREADS) -no_splash -exit flow/top/$(1).tcl \
	    > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: top-place top-picture top-early top-route top-gds top-signoff top-flat top-routed-picture \
        top-gate-slack top-skew top-flat-layout

# Synthesis keeps to the top's thread share.
$(TOP_BUILD)/synth/synth.v: FLOW_THREADS = $(TOP_THREADS)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# TOP_FIX, set, leaves the stage rules out, so that the GDS, picture and
# checks below are made from the final database as built: the hand-offs set
# it, as a metal-only fix's make did for the database that its stages wrote
# (tools/fix.mk, outside the build).
ifeq ($(TOP_FIX),)

$(TOP_BUILD)/1_floorplan.sum: $(TOP_BUILD)/synth/synth.v $(TOP_BANK_LEF) FORCE
	$(call stamp_recipe,$(TOP_BUILD)/synth/synth.v $(TOP_SDC) $(TOP_SETUP) flow/top/1_floorplan.tcl flow/top/pins_release_1_2.txt $(TOP_BANK_LEF) $(TOP_BANK_LIB))

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.sum
	$(call top_stage,1_floorplan)

$(TOP_BUILD)/2_scan_swap.sum: $(TOP_BUILD)/1_floorplan.odb FORCE
	$(call stamp_recipe,$(TOP_BUILD)/1_floorplan.odb $(TOP_SETUP) flow/top/2_scan_swap.tcl flow/common/scan.tcl)

$(TOP_BUILD)/2_scan_swap.odb: $(TOP_BUILD)/2_scan_swap.sum
	$(call top_stage,2_scan_swap)

$(TOP_BUILD)/3_global_place.sum: $(TOP_BUILD)/2_scan_swap.odb FORCE
	$(call stamp_recipe,$(TOP_BUILD)/2_scan_swap.odb $(TOP_SDC) $(TOP_SETUP) flow/top/3_global_place.tcl flow/common/scan.tcl $(TOP_BANK_LIB))

$(TOP_BUILD)/3_global_place.odb: $(TOP_BUILD)/3_global_place.sum
	$(call top_stage,3_global_place)

$(TOP_BUILD)/4_place.sum: $(TOP_BUILD)/3_global_place.odb FORCE
	$(call stamp_recipe,$(TOP_BUILD)/3_global_place.odb $(TOP_SDC) $(TOP_SETUP) flow/top/4_place.tcl $(TOP_BANK_LIB))

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.sum
	$(call top_stage,4_place)

top-place: $(TOP_BUILD)/4_place.odb
	@cat $(TOP_BUILD)/reports/floorplan.txt $(TOP_BUILD)/reports/place_summary.txt

# ------------------------------------------------------------------------------
# Picture and early sign-off
# ------------------------------------------------------------------------------
top-picture: $(TOP_BUILD)/4_place.odb
	QT_QPA_PLATFORM=offscreen BANK_LEF=$(TOP_BANK_LEF) \
	PICTURE_DEF=$(TOP_BUILD)/4_place.def PICTURE_PNG=$(TOP_PLACED_PNG) \
	$(OPENROAD) -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

top-early: $(TOP_BUILD)/4_place.odb
	signoff run -j $(TOP_THREADS) signoff/lenham_dbp.toml --early $(TOP_BUILD)/4_place.def --out $(TOP_BUILD)/early

# ------------------------------------------------------------------------------
# Bank clock: insertion on the bank's routed database, tree views
# ------------------------------------------------------------------------------
# One session a corner; the slow one also writes the bank's netlist and
# parasitics for the flat clock measurement.
TOP_CLOCK_IN = flow/top/bank_clock.tcl flow/common/grade.tcl $(TOP_BANK_ODB) $(TOP_BANK_SDC) $(TOP_BANK_LIB) $(TOP_BANK_LIB_FF) \
               $(MACRO_LIBS) $(call top_libs,SS) $(call top_libs,FF)

# The bank's database and views come first, when make builds them too.
$(TOP_CLOCK)/clock.sum: $(TOP_BANK_ODB) $(TOP_BANK_LIB) $(TOP_BANK_LIB_FF) FORCE
	$(call stamp_recipe,$(TOP_CLOCK_IN))

$(TOP_CLOCK)/dbp_bank_tree_%.lib: $(TOP_CLOCK)/clock.sum
	@mkdir -p $(TOP_BUILD)/logs
	@echo "top: bank clock $*"
	@$(TOP_ENV) CLOCK_CORNER=$* CLOCK_OUT=$(TOP_CLOCK) BANK_ODB=$(TOP_BANK_ODB) BANK_SDC=$(TOP_BANK_SDC) \
	    $(LAYPNR) -threads $(TOP_THREADS) -no_splash -exit flow/top/bank_clock.tcl \
	    > $(TOP_BUILD)/logs/bank_clock_$*.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/bank_clock_$*.log; exit 1; }
	@grep "^bank_clock:" $(TOP_BUILD)/logs/bank_clock_$*.log

# ------------------------------------------------------------------------------
# Route stages: clock tree, global route, detailed route, finish
# ------------------------------------------------------------------------------
# The tree builder reads the bank's tree views, the later stages its views.
$(TOP_BUILD)/5_cts.sum: $(TOP_BUILD)/4_place.odb $(TOP_TREE_LIBS) $(TOP_BANK_LIBS) FORCE
	$(call stamp_recipe,$(TOP_BUILD)/4_place.odb flow/top/5_cts.tcl $(TOP_TREE_LIBS) $(TOP_ROUTE))

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/5_cts.sum
	$(call top_stage,5_cts,BANK_LIB_SS=$(TOP_CLOCK)/dbp_bank_tree_SS.lib BANK_LIB_FF=$(TOP_CLOCK)/dbp_bank_tree_FF.lib)

$(TOP_BUILD)/6_global_route.sum: $(TOP_BUILD)/5_cts.odb FORCE
	$(call stamp_recipe,$(TOP_BUILD)/5_cts.odb flow/top/6_global_route.tcl $(TOP_ROUTE))

$(TOP_BUILD)/6_global_route.odb: $(TOP_BUILD)/6_global_route.sum
	$(call top_stage,6_global_route)

$(TOP_BUILD)/7_detailed_route.sum: $(TOP_BUILD)/6_global_route.odb FORCE
	$(call stamp_recipe,$(TOP_BUILD)/6_global_route.odb flow/top/7_detailed_route.tcl $(TOP_ROUTE))

$(TOP_BUILD)/7_detailed_route.odb: $(TOP_BUILD)/7_detailed_route.sum
	$(call top_stage,7_detailed_route)

# Post-route repair, every run; its line "eco:" tells what it changed.
$(TOP_BUILD)/7_eco.sum: $(TOP_BUILD)/7_detailed_route.odb FORCE
	$(call stamp_recipe,$(TOP_BUILD)/7_detailed_route.odb flow/top/7_eco.tcl $(TOP_ROUTE))

$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/7_eco.sum
	$(call top_stage,7_eco)
	@grep "^eco:" $(TOP_BUILD)/logs/7_eco.log

$(TOP_BUILD)/7_eco.v $(TOP_BUILD)/7_eco_SS.spef: $(TOP_BUILD)/7_eco.odb

# Gated-clock slack at SS in func and mbist at the top's own clock gates,
# the banks seen through their views; it fails on a missing listed gate, a
# missing path or a negative slack, and the finish waits for it.
TOP_GATES ?= u_req_path/u_data_gate/u_icg u_ntc_path/u_data_gate/u_icg u_ntc_path/u_queue/u_entry_gate/u_icg \
             u_regs/u_wr_gate/u_icg u_regs/u_sel_gate/u_icg u_regs/u_copy_gate/u_icg \
             u_mbist_ctrl/u_status_gate/u_icg u_mbist_ctrl/u_cycles_gate/u_icg
TOP_GATE_IN  = $(TOP_BUILD)/7_eco.v $(TOP_BUILD)/7_eco_SS.spef scripts/gate_slack.tcl $(TOP_SDC) $(MACRO_LIBS) $(TOP_BANK_LIB)

$(TOP_BUILD)/7_eco_gate_slack.sum: $(TOP_BUILD)/7_eco.odb FORCE
	@{ sha256sum $(TOP_GATE_IN); echo "listed gates: $(TOP_GATES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi

$(TOP_BUILD)/reports/7_eco_gate_slack.txt: $(TOP_BUILD)/7_eco_gate_slack.sum
	@echo "top: gated-clock slack"
	@GATE_DESIGN=lenham_dbp GATE_NETLISTS=$(TOP_BUILD)/7_eco.v GATE_SPEFS=$(TOP_BUILD)/7_eco_SS.spef \
	    GATE_SDC=$(TOP_SDC) GATE_LIBS="$(MACRO_LIBS) $(TOP_BANK_LIB)" GATE_GATES="$(TOP_GATES)" \
	    $(LAYPNR) -threads $(TOP_THREADS) -no_splash -exit scripts/gate_slack.tcl > $(TOP_BUILD)/logs/7_eco_gate_slack.log 2>&1 \
	    || { grep "^gate_slack:" $(TOP_BUILD)/logs/7_eco_gate_slack.log; tail -5 $(TOP_BUILD)/logs/7_eco_gate_slack.log; exit 1; }
	@grep "^gate_slack:" $(TOP_BUILD)/logs/7_eco_gate_slack.log > $@

top-gate-slack: $(TOP_BUILD)/reports/7_eco_gate_slack.txt
	@cat $<

$(TOP_BUILD)/8_final.sum: $(TOP_BUILD)/7_eco.odb $(TOP_BUILD)/reports/7_eco_gate_slack.txt FORCE
	$(call stamp_recipe,$(TOP_BUILD)/7_eco.odb flow/top/8_finish.tcl $(TOP_ROUTE))

# One stage writes the final database, DEF, netlist and parasitics together.
$(TOP_BUILD)/8_final.odb: $(TOP_BUILD)/8_final.sum
	$(call top_stage,8_finish)

$(TOP_BUILD)/8_final.def $(TOP_BUILD)/8_final.v $(TOP_BUILD)/8_final.spef: $(TOP_BUILD)/8_final.odb

else

# Where the stage rules are left out, the final database and its files are
# taken as built: each is refused when missing, never made here.
$(TOP_BUILD)/8_final.odb $(TOP_BUILD)/8_final.def $(TOP_BUILD)/8_final.v $(TOP_BUILD)/8_final.spef:
	@test -f $@ || { echo "$@ is missing: TOP_FIX takes the final layout as built and makes none"; exit 1; }

endif

top-route: $(TOP_BUILD)/8_final.odb
	@cat $(TOP_BUILD)/reports/5_cts_tree.txt | grep "^tree"
	@grep "^eco:" $(TOP_BUILD)/logs/7_eco.log
	@cat $(TOP_BUILD)/reports/8_final.txt

# ------------------------------------------------------------------------------
# Clock skew across the levels on the final layout
# ------------------------------------------------------------------------------
# Both levels' routed netlists, flat in the timer, each with its extracted
# parasitics (the kit has one set of extraction rules, so one file serves
# both corners), laid out as a sign-off run for scripts/measure_clock_skew.tcl.
TOP_SKEW := $(TOP_BUILD)/skew

$(TOP_SKEW)/skew.sum: $(TOP_BUILD)/8_final.odb $(TOP_TREE_LIBS) FORCE
	$(call stamp_recipe,$(TOP_BUILD)/8_final.v $(TOP_BUILD)/8_final.spef $(TOP_CLOCK)/bank.v $(TOP_CLOCK)/bank.spef \
	                    scripts/measure_clock_skew.tcl $(TOP_SDC) $(MACRO_LIBS))

$(TOP_SKEW)/skew_%.txt: $(TOP_SKEW)/skew.sum
	@for level in top bank; do mkdir -p $(TOP_SKEW)/$$level/layout $(TOP_SKEW)/$$level/parasitics; done
	@ln -sf $(abspath $(TOP_BUILD)/8_final.v) $(TOP_SKEW)/top/layout/final.v
	@ln -sf $(abspath $(TOP_CLOCK)/bank.v)    $(TOP_SKEW)/bank/layout/final.v
	@for corner in SS FF; do \
	    ln -sf $(abspath $(TOP_BUILD)/8_final.spef) $(TOP_SKEW)/top/parasitics/$$corner.spef; \
	    ln -sf $(abspath $(TOP_CLOCK)/bank.spef)    $(TOP_SKEW)/bank/parasitics/$$corner.spef; \
	done
	@status=0; MEASURE_CORNER=$* MEASURE_LIBS="$(strip $(call top_libs,$*) $(MACRO_LIBS))" \
	    MEASURE_BANK=$(TOP_SKEW)/bank MEASURE_TOP=$(TOP_SKEW)/top \
	    sta -no_init -exit -threads 1 scripts/measure_clock_skew.tcl > $(TOP_SKEW)/skew_$*.log 2>&1 || status=$$?; \
	    grep -E "^(INFO|MEASURE)" $(TOP_SKEW)/skew_$*.log | tee $@.new || true; \
	    if [ $$status -eq 0 ] && grep -q "^MEASURE .* PASS" $@.new; then mv $@.new $@; \
	    else rm -f $@.new; tail -3 $(TOP_SKEW)/skew_$*.log; exit 1; fi

top-skew: $(TOP_SKEW)/skew_SS.txt $(TOP_SKEW)/skew_FF.txt

# ------------------------------------------------------------------------------
# GDS: the final DEF with the kit's cell layouts and the banks' GDS
# ------------------------------------------------------------------------------
TOP_LYT     := $(PLATFORM_DIR)/KLayout/asap7.lyt
TOP_KIT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS     := $(TOP_BUILD)/lenham_dbp.gds
PYTHON_EXE  ?= python3

$(TOP_BUILD)/gds.sum: $(TOP_BUILD)/8_final.odb FORCE
	$(call stamp_recipe,$(TOP_BUILD)/8_final.def flow/top/9_gds.py $(TOP_LYT) $(TOP_KIT_LEF) $(TOP_BANK_LEF) $(TOP_KIT_GDS) $(TOP_BANK_GDS))

$(TOP_GDS): $(TOP_BUILD)/gds.sum
	$(PYTHON_EXE) flow/top/9_gds.py --def $(TOP_BUILD)/8_final.def --lyt $(TOP_LYT) \
	    $(foreach lef,$(TOP_KIT_LEF) $(TOP_BANK_LEF),--lef $(lef)) \
	    $(foreach gds,$(TOP_KIT_GDS),--gds $(gds)) --bank-gds $(TOP_BANK_GDS) \
	    --out $@ > $(TOP_BUILD)/logs/9_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/9_gds.log; exit 1; }
	@grep "^gds:" $(TOP_BUILD)/logs/9_gds.log

top-gds: $(TOP_GDS) $(TOP_ROUTED_PNG)

# ------------------------------------------------------------------------------
# Routed picture
# ------------------------------------------------------------------------------
top-routed-picture: $(TOP_ROUTED_PNG)

$(TOP_BUILD)/picture_routed.sum: $(TOP_BUILD)/8_final.odb FORCE
	$(call stamp_recipe,$(TOP_BUILD)/8_final.def flow/top/picture_routed.tcl $(TOP_BANK_LEF))

$(TOP_ROUTED_PNG): $(TOP_BUILD)/picture_routed.sum
	QT_QPA_PLATFORM=offscreen BANK_LEF=$(TOP_BANK_LEF) \
	PICTURE_DEF=$(TOP_BUILD)/8_final.def PICTURE_PNG=$@ \
	$(OPENROAD) -no_splash -exit flow/top/picture_routed.tcl > $(TOP_BUILD)/logs/picture_routed.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/picture_routed.log; exit 1; }

# ------------------------------------------------------------------------------
# Whole sign-off, one run on the machine at a time, after the bank's
# ------------------------------------------------------------------------------
# build/signoff/LOCK marks a whole run in progress: it is taken only when
# absent (noclobber), held while this run lasts and dropped on any exit.
TOP_SIGNOFF_OUT  ?= build/signoff/lenham_dbp_full
TOP_SIGNOFF_JOBS ?= 4
BANK_SIGNOFF_RUN ?= build/signoff/dbp_bank_full
TOP_LOCK         := build/signoff/LOCK

top-signoff: $(TOP_BUILD)/8_final.odb $(TOP_GDS)
	@test -f $(BANK_SIGNOFF_RUN)/report.json || { echo "top-signoff: the bank's whole run $(BANK_SIGNOFF_RUN) has not finished"; exit 1; }
	@mkdir -p $(dir $(TOP_LOCK))
	@until ( set -C; echo "lenham_dbp $$$$ $$(date -u +%FT%TZ)" > $(TOP_LOCK) ) 2> /dev/null; do \
	    echo "top-signoff: waiting for $(TOP_LOCK)"; sleep 60; done
	trap 'rm -f $(TOP_LOCK)' EXIT; \
	    signoff run signoff/lenham_dbp.toml $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF_OUT) -j $(TOP_SIGNOFF_JOBS) 2>&1 | tee $(TOP_SIGNOFF_OUT).log

# ------------------------------------------------------------------------------
# Flat timing of both levels
# ------------------------------------------------------------------------------
# One timer session a mode and corner; the summary gathers their lines.
# top-flat reads the two whole sign-off runs and sets their figures beside
# the flat ones; top-flat-layout reads this build's final layout and the
# bank's routed database, as extracted here (one file serves both corners).
TOP_FLAT_RUNS := $(foreach mode,func shift mbist,$(foreach corner,SS FF,$(mode)_$(corner)))

# $(call flat_session,OUT,MODE_CORNER,FILES): one session, FILES its inputs
define flat_session
	@mkdir -p $(1)
	@echo "top: flat timing $(2)"
	@$(TOP_ENV) MACRO_LIBS="$(MACRO_LIBS)" FLAT_MODE=$(word 1,$(subst _, ,$(2))) \
	    FLAT_CORNER=$(word 2,$(subst _, ,$(2))) FLAT_OUT=$(1) $(3) \
	    $(LAYPNR) -threads 1 -no_splash -exit flow/top/flat_timing.tcl > $(1)/flat_$(2).log 2>&1 \
	    || { tail -20 $(1)/flat_$(2).log; exit 1; }
endef

# From the whole sign-off runs
TOP_FLAT    := $(TOP_BUILD)/flat
TOP_FLAT_IN  = flow/top/flat_timing.tcl $(TOP_SDC) $(MACRO_LIBS) \
               $(foreach run,$(TOP_SIGNOFF_OUT) $(BANK_SIGNOFF_RUN), \
                 $(run)/report.json $(run)/layout/final.v $(run)/parasitics/SS.spef $(run)/parasitics/FF.spef)
flat_run_files = FLAT_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v \
                 FLAT_TOP_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$(1).spef \
                 FLAT_TOP_REPORT=$(TOP_SIGNOFF_OUT)/report.json \
                 FLAT_BANK_NETLIST=$(BANK_SIGNOFF_RUN)/layout/final.v \
                 FLAT_BANK_SPEF=$(BANK_SIGNOFF_RUN)/parasitics/$(1).spef \
                 FLAT_BANK_REPORT=$(BANK_SIGNOFF_RUN)/report.json

$(TOP_FLAT)/flat.sum: FORCE
	$(call stamp_recipe,$(TOP_FLAT_IN))

$(TOP_FLAT)/flat_%.txt: $(TOP_FLAT)/flat.sum
	$(call flat_session,$(TOP_FLAT),$*,$(call flat_run_files,$(word 2,$(subst _, ,$*))))

$(TOP_FLAT)/flat_summary.txt: $(foreach run,$(TOP_FLAT_RUNS),$(TOP_FLAT)/flat_$(run).txt)
	cat $^ > $@

top-flat: $(TOP_FLAT)/flat_summary.txt
	@cat $<

# From this build's final layout
TOP_FLAT_LAYOUT    := $(TOP_BUILD)/flat_layout
TOP_FLAT_LAYOUT_IN  = flow/top/flat_timing.tcl $(TOP_SDC) $(MACRO_LIBS) $(TOP_BUILD)/8_final.v $(TOP_BUILD)/8_final.spef \
                      $(TOP_CLOCK)/bank.v $(TOP_CLOCK)/bank.spef
TOP_FLAT_LAYOUT_FILES = FLAT_TOP_NETLIST=$(TOP_BUILD)/8_final.v FLAT_TOP_SPEF=$(TOP_BUILD)/8_final.spef \
                        FLAT_BANK_NETLIST=$(TOP_CLOCK)/bank.v FLAT_BANK_SPEF=$(TOP_CLOCK)/bank.spef

$(TOP_FLAT_LAYOUT)/flat.sum: $(TOP_BUILD)/8_final.odb $(TOP_TREE_LIBS) FORCE
	$(call stamp_recipe,$(TOP_FLAT_LAYOUT_IN))

$(TOP_FLAT_LAYOUT)/flat_%.txt: $(TOP_FLAT_LAYOUT)/flat.sum
	$(call flat_session,$(TOP_FLAT_LAYOUT),$*,$(TOP_FLAT_LAYOUT_FILES))

$(TOP_FLAT_LAYOUT)/flat_summary.txt: $(foreach run,$(TOP_FLAT_RUNS),$(TOP_FLAT_LAYOUT)/flat_$(run).txt)
	cat $^ > $@

top-flat-layout: $(TOP_FLAT_LAYOUT)/flat_summary.txt
	@cat $<

# ------------------------------------------------------------------------------
# Self-test of the flat clock check
# ------------------------------------------------------------------------------
# One shift session at FF on top-flat's inputs for each bad input below; each
# must stop on register clock pins without a rising clock arrival, naming
# them, and leave no line:
#   scan_en_constant  the scan enable held at 1 (FLAT_SCAN_EN=constant), timed
#                     by OpenSTA, which then passes no rising edge through a
#                     clock gate; laypnr passes it with that input
#   root_gate_shut    laypnr, with a copy of the top's constraints that also
#                     holds u_bank1's root clock gate shut (both enables at 0)
TOP_FLAT_SELFTEST := $(TOP_FLAT)/clock_selftest
STA               ?= sta

.PHONY: flat-clock-selftest

flat-clock-selftest:
	@rm -rf $(TOP_FLAT_SELFTEST)
	@for case in scan_en_constant root_gate_shut; do mkdir -p $(TOP_FLAT_SELFTEST)/$$case; done
	@cp $(TOP_SDC) $(TOP_FLAT_SELFTEST)/root_gate_shut.sdc
	@printf '%s\n' '' '# Self-test of the flat clock check: u_bank1 clocked by no edge' \
	    'set_case_analysis 0 [get_pins {u_bank1/u_root_gate.u_icg/ENA u_bank1/u_root_gate.u_icg/SE}]' \
	    >> $(TOP_FLAT_SELFTEST)/root_gate_shut.sdc
	@failed=""; \
	session() { \
	    name=$$1; shift; \
	    echo "top: flat clock self-test $$name"; \
	    status=0; env $(TOP_ENV) MACRO_LIBS="$(MACRO_LIBS)" FLAT_MODE=shift FLAT_CORNER=FF \
	        FLAT_OUT=$(TOP_FLAT_SELFTEST)/$$name $(call flat_run_files,FF) "$$@" \
	        > $(TOP_FLAT_SELFTEST)/$$name.log 2>&1 || status=$$?; \
	    message=$$(grep -o "[0-9]* of [0-9]* register clock pins have no rising clock arrival.*" \
	                   $(TOP_FLAT_SELFTEST)/$$name.log | head -n 1 | cut -c1-240); \
	    if [ -n "$$message" ] && [ ! -e $(TOP_FLAT_SELFTEST)/$$name/flat_shift_FF.txt ]; then got=FAIL; else got=PASS; fi; \
	    echo "SELFTEST flat clock $$name: $$got (exit $$status), FAIL wanted ($${message:-no clock message})"; \
	    [ "$$got" = FAIL ] || failed="$$failed $$name"; \
	}; \
	session scan_en_constant FLAT_SCAN_EN=constant \
	    $(STA) -no_init -exit -threads 1 flow/top/flat_timing.tcl; \
	session root_gate_shut TOP_SDC=$(TOP_FLAT_SELFTEST)/root_gate_shut.sdc \
	    $(LAYPNR) -threads 1 -no_splash -exit flow/top/flat_timing.tcl; \
	if [ -n "$$failed" ]; then echo "flat-clock-selftest: FAIL:$$failed"; exit 1; fi; \
	echo "flat-clock-selftest: PASS (2 bad inputs refused)"

# ------------------------------------------------------------------------------
# Hold at the banks' scan pins, three readings
# ------------------------------------------------------------------------------
# scripts/scan_pin_hold.tcl at FF, in shift and func: the bank alone, the top
# with the bank's FF view (TOP_BANK_LIB_FF) and flat, on the two whole
# sign-off runs that top-flat reads; scripts/scan_pin_hold.py sets them side
# by side in table.txt and fails on any missing figure.
TOP_SCAN_HOLD      := $(TOP_BUILD)/scan_hold
TOP_SCAN_HOLD_RUNS := $(foreach view,bank top flat,$(foreach mode,shift func,$(view)_$(mode)))
TOP_SCAN_HOLD_IN    = scripts/scan_pin_hold.tcl $(TOP_SDC) $(TOP_BANK_SDC) $(MACRO_LIBS) $(TOP_BANK_LIB_FF) \
                      $(foreach run,$(TOP_SIGNOFF_OUT) $(BANK_SIGNOFF_RUN),$(run)/layout/final.v $(run)/parasitics/FF.spef)
TOP_SCAN_HOLD_ENV   = HOLD_CORNER=FF HOLD_LIBS="$(strip $(call top_libs,FF) $(MACRO_LIBS))" \
                      HOLD_BANK_NETLIST=$(BANK_SIGNOFF_RUN)/layout/final.v \
                      HOLD_BANK_SPEF=$(BANK_SIGNOFF_RUN)/parasitics/FF.spef \
                      HOLD_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v \
                      HOLD_TOP_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/FF.spef \
                      HOLD_BANK_VIEW=$(TOP_BANK_LIB_FF) HOLD_BANK_SDC=$(TOP_BANK_SDC) HOLD_TOP_SDC=$(TOP_SDC)

.PHONY: scan-hold scan-hold-selftest

$(TOP_SCAN_HOLD)/scan_hold.sum: FORCE
	$(call stamp_recipe,$(TOP_SCAN_HOLD_IN))

$(TOP_SCAN_HOLD)/%.txt: $(TOP_SCAN_HOLD)/scan_hold.sum
	@echo "top: scan pin hold $*"
	@$(TOP_SCAN_HOLD_ENV) HOLD_VIEW=$(word 1,$(subst _, ,$*)) HOLD_MODE=$(word 2,$(subst _, ,$*)) HOLD_OUT=$@ \
	    $(LAYPNR) -threads 1 -no_splash -exit scripts/scan_pin_hold.tcl > $(TOP_SCAN_HOLD)/$*.log 2>&1 \
	    || { tail -20 $(TOP_SCAN_HOLD)/$*.log; exit 1; }

scan-hold: $(foreach run,$(TOP_SCAN_HOLD_RUNS),$(TOP_SCAN_HOLD)/$(run).txt)
	python3 scripts/scan_pin_hold.py $(TOP_SCAN_HOLD) | tee $(TOP_SCAN_HOLD)/table.txt

# Self-test on the readings of scan-hold: the bank's session with its
# parasitics missing must stop and write no file; the table must fail on a
# copy without one flat line and on one with a line cut short, naming each.
TOP_SCAN_HOLD_BAD := $(TOP_SCAN_HOLD)/selftest

scan-hold-selftest:
	@for run in $(TOP_SCAN_HOLD_RUNS); do test -f $(TOP_SCAN_HOLD)/$$run.txt || \
	    { echo "scan-hold-selftest: no reading $(TOP_SCAN_HOLD)/$$run.txt"; exit 1; }; done
	@rm -rf $(TOP_SCAN_HOLD_BAD)
	@for copy in no_line short_line; do mkdir -p $(TOP_SCAN_HOLD_BAD)/$$copy; \
	    cp $(foreach run,$(TOP_SCAN_HOLD_RUNS),$(TOP_SCAN_HOLD)/$(run).txt) $(TOP_SCAN_HOLD_BAD)/$$copy/; done
	@sed -i '/^hold flat shift u_bank3 tst_scan_in\[1\] /d' $(TOP_SCAN_HOLD_BAD)/no_line/flat_shift.txt
	@sed -i -E 's/^(hold top func u_bank2 tst_scan_in\[0\]) .*/\1/' $(TOP_SCAN_HOLD_BAD)/short_line/top_func.txt
	@failed=""; \
	judge() { \
	    name=$$1; wanted=$$2; shift 2; \
	    if "$$@" > $(TOP_SCAN_HOLD_BAD)/$$name.log 2>&1; then got=PASS; else got=FAIL; fi; \
	    if [ "$$got" = FAIL ] && grep -qF -- "$$wanted" $(TOP_SCAN_HOLD_BAD)/$$name.log; then seen=yes; else seen=no; fi; \
	    echo "SELFTEST scan hold $$name: $$got, FAIL wanted, '$$wanted' $$([ $$seen = yes ] && echo seen || echo not seen)"; \
	    [ $$seen = yes ] || failed="$$failed $$name"; \
	}; \
	judge no_spef "no file $(TOP_SCAN_HOLD_BAD)/missing.spef" env $(TOP_SCAN_HOLD_ENV) \
	    HOLD_BANK_SPEF=$(TOP_SCAN_HOLD_BAD)/missing.spef HOLD_VIEW=bank HOLD_MODE=shift \
	    HOLD_OUT=$(TOP_SCAN_HOLD_BAD)/bank_shift.txt \
	    $(LAYPNR) -threads 1 -no_splash -exit scripts/scan_pin_hold.tcl; \
	if [ -e $(TOP_SCAN_HOLD_BAD)/bank_shift.txt ]; then echo "SELFTEST scan hold no_spef: a file was written"; failed="$$failed no_spef"; fi; \
	judge no_line "missing flat shift u_bank3 tst_scan_in[1]: no line" \
	    python3 scripts/scan_pin_hold.py $(TOP_SCAN_HOLD_BAD)/no_line; \
	judge short_line "line not read: 'hold top func u_bank2 tst_scan_in[0]'" \
	    python3 scripts/scan_pin_hold.py $(TOP_SCAN_HOLD_BAD)/short_line; \
	if [ -n "$$failed" ]; then echo "scan-hold-selftest: FAIL:$$failed"; exit 1; fi; \
	echo "scan-hold-selftest: PASS (3 bad inputs refused)"
