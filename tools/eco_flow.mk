# ==============================================================================
# eco_flow.mk : release 1.2 BANK_OFF layout ECO on the routed release top
# ==============================================================================
#
# Outside the build: release 1.2's layout ECO is no longer laid out, judged or
# handed off (the 1.1 GHz product is laid out anew from its copy, tools/flow.mk
# and tools/release.mk), and the Makefile no longer includes this file. Its
# start, $(TOP_BUILD)/8_final.odb, was release 1.1's routed top; the build now
# lays that top out from the copy, which already holds BANK_OFF, so the ECO's
# stages would mislead there. It runs at commit d11832f.
#
#   make eco-layout        the ECO stages through the final database
#   make eco-gds           GDS of the ECO'd top and its routed picture
#   make eco-chains        scan chains traced in the ECO's final netlist
#   make eco-flush         scan shift flush of every chain of that netlist
#   make eco-signoff-layout   sign-off's frozen, timing and layout checks
#   make eco-signoff-logic    sign-off's logic checks (equivalence and RTL)
#
# The stages of eco/ run on the top's routed, filled release database
# ($(TOP_BUILD)/8_final.odb, made by make top-route) at the top level only;
# the bank's database, GDS, abstract and views are read, never written.
# Each stage keeps a content stamp of its inputs, as tools/top.mk does, and
# runs again only when their content changes. The release database is
# stamped by content, not named as a prerequisite, so that a date alone
# never has make rebuild the frozen release under the ECO.

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
ECO_BUILD      ?= build/eco/flow
ECO_THREADS    ?= 6
ECO_JOBS       ?= 6
ECO_START      ?= $(TOP_BUILD)/8_final.odb
ECO_START_SPEF ?= $(TOP_BUILD)/8_final.spef
ECO_ROUTED_PNG ?= doc/figures/lenham_dbp_eco_routed.png
ECO_CONFIG     ?= signoff/lenham_dbp_eco.toml
ECO_SIGNOFF_LAYOUT ?= build/eco_so_layout
ECO_SIGNOFF_LOGIC  ?= build/eco_so_logic

ifneq ($(filter-out 1 2 3 4 5 6,$(ECO_THREADS) $(ECO_JOBS)),)
$(error ECO_THREADS and ECO_JOBS are $(ECO_THREADS) and $(ECO_JOBS): 1 to 6 on this shared machine)
endif

# The top's environment, with its build folder set to the ECO's, so that the
# top's report and save procs write there.
ECO_ENV = $(TOP_ENV) TOP_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF)

# Inputs of every stage: the ECO's setup, the top's route settings and views,
# and the post-route repair stage whose procs the ECO calls
ECO_COMMON = eco/setup.tcl flow/top/7_eco.tcl $(TOP_ROUTE)

# $(call eco_stage,NAME): run eco/NAME.tcl, its log in logs/NAME.log
define eco_stage
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "eco: $(1)"
	@$(ECO_ENV) $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit eco/$(1).tcl \
	    > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(ECO_BUILD)/logs/$(1).log; exit 1; }
	@grep "^eco:" $(ECO_BUILD)/logs/$(1).log
endef

.PHONY: eco-layout eco-gds eco-routed-picture eco-gate-slack eco-chains eco-flush \
        eco-signoff-layout eco-signoff-logic

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(ECO_BUILD)/1_cells.sum: FORCE
	@test -f $(ECO_START) -a -f $(ECO_START_SPEF) || \
	    { echo "eco: $(ECO_START) or its parasitics are missing; make top-route builds them"; exit 1; }
	$(call stamp_recipe,$(ECO_START) $(ECO_START_SPEF) eco/1_cells.tcl $(ECO_COMMON))

$(ECO_BUILD)/1_cells.odb: $(ECO_BUILD)/1_cells.sum
	$(call eco_stage,1_cells)

$(ECO_BUILD)/2_route.sum: $(ECO_BUILD)/1_cells.odb FORCE
	$(call stamp_recipe,$(ECO_BUILD)/1_cells.odb eco/2_route.tcl $(ECO_COMMON))

$(ECO_BUILD)/2_route.odb: $(ECO_BUILD)/2_route.sum
	$(call eco_stage,2_route)

$(ECO_BUILD)/3_repair.sum: $(ECO_BUILD)/2_route.odb FORCE
	$(call stamp_recipe,$(ECO_BUILD)/2_route.odb eco/3_repair.tcl $(ECO_COMMON))

$(ECO_BUILD)/3_repair.odb: $(ECO_BUILD)/3_repair.sum
	$(call eco_stage,3_repair)

$(ECO_BUILD)/3_repair.v $(ECO_BUILD)/3_repair_SS.spef: $(ECO_BUILD)/3_repair.odb

# Gated-clock slack at the top's own clock gates, as tools/top.mk takes it
# after the post-route repair; the register gate now clocks BANK_OFF too.
ECO_GATE_IN = $(ECO_BUILD)/3_repair.v $(ECO_BUILD)/3_repair_SS.spef scripts/gate_slack.tcl $(TOP_SDC) $(MACRO_LIBS) $(TOP_BANK_LIB)

$(ECO_BUILD)/3_repair_gate_slack.sum: $(ECO_BUILD)/3_repair.odb FORCE
	@{ sha256sum $(ECO_GATE_IN); echo "listed gates: $(TOP_GATES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi

$(ECO_BUILD)/reports/3_repair_gate_slack.txt: $(ECO_BUILD)/3_repair_gate_slack.sum
	@echo "eco: gated-clock slack"
	@GATE_DESIGN=lenham_dbp GATE_NETLISTS=$(ECO_BUILD)/3_repair.v GATE_SPEFS=$(ECO_BUILD)/3_repair_SS.spef \
	    GATE_SDC=$(TOP_SDC) GATE_LIBS="$(MACRO_LIBS) $(TOP_BANK_LIB)" GATE_GATES="$(TOP_GATES)" \
	    $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit scripts/gate_slack.tcl > $(ECO_BUILD)/logs/3_repair_gate_slack.log 2>&1 \
	    || { grep "^gate_slack:" $(ECO_BUILD)/logs/3_repair_gate_slack.log; tail -5 $(ECO_BUILD)/logs/3_repair_gate_slack.log; exit 1; }
	@grep "^gate_slack:" $(ECO_BUILD)/logs/3_repair_gate_slack.log > $@

eco-gate-slack: $(ECO_BUILD)/reports/3_repair_gate_slack.txt
	@cat $<

$(ECO_BUILD)/4_final.sum: $(ECO_BUILD)/3_repair.odb $(ECO_BUILD)/reports/3_repair_gate_slack.txt FORCE
	$(call stamp_recipe,$(ECO_BUILD)/3_repair.odb eco/4_finish.tcl $(ECO_COMMON))

# One stage writes the final database, DEF, netlist and parasitics together.
$(ECO_BUILD)/4_final.odb: $(ECO_BUILD)/4_final.sum
	$(call eco_stage,4_finish)

$(ECO_BUILD)/4_final.def $(ECO_BUILD)/4_final.v $(ECO_BUILD)/4_final.spef: $(ECO_BUILD)/4_final.odb

eco-layout: $(ECO_BUILD)/4_final.odb
	@cat $(ECO_BUILD)/reports/4_final.txt

# ------------------------------------------------------------------------------
# GDS and routed picture, by the top's own script and the unchanged bank GDS
# ------------------------------------------------------------------------------
ECO_GDS := $(ECO_BUILD)/lenham_dbp.gds

$(ECO_BUILD)/gds.sum: $(ECO_BUILD)/4_final.odb FORCE
	$(call stamp_recipe,$(ECO_BUILD)/4_final.def flow/top/9_gds.py $(TOP_LYT) $(TOP_KIT_LEF) $(TOP_BANK_LEF) $(TOP_KIT_GDS) $(TOP_BANK_GDS))

$(ECO_GDS): $(ECO_BUILD)/gds.sum
	$(PYTHON_EXE) flow/top/9_gds.py --def $(ECO_BUILD)/4_final.def --lyt $(TOP_LYT) \
	    $(foreach lef,$(TOP_KIT_LEF) $(TOP_BANK_LEF),--lef $(lef)) \
	    $(foreach gds,$(TOP_KIT_GDS),--gds $(gds)) --bank-gds $(TOP_BANK_GDS) \
	    --out $@ > $(ECO_BUILD)/logs/9_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/9_gds.log; exit 1; }
	@grep "^gds:" $(ECO_BUILD)/logs/9_gds.log

$(ECO_BUILD)/picture_routed.sum: $(ECO_BUILD)/4_final.odb FORCE
	$(call stamp_recipe,$(ECO_BUILD)/4_final.def flow/top/picture_routed.tcl $(TOP_BANK_LEF))

$(ECO_ROUTED_PNG): $(ECO_BUILD)/picture_routed.sum
	QT_QPA_PLATFORM=offscreen BANK_LEF=$(TOP_BANK_LEF) \
	PICTURE_DEF=$(ECO_BUILD)/4_final.def PICTURE_PNG=$@ \
	$(OPENROAD) -no_splash -exit flow/top/picture_routed.tcl > $(ECO_BUILD)/logs/picture_routed.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/picture_routed.log; exit 1; }

eco-routed-picture: $(ECO_ROUTED_PNG)

eco-gds: $(ECO_GDS) $(ECO_ROUTED_PNG)

# ------------------------------------------------------------------------------
# Scan chains and flush on the ECO's final netlist, by the project's scripts
# ------------------------------------------------------------------------------
# The bank's chains are traced in the bank's own final netlist.
ECO_MEASURE := $(ECO_BUILD)/measure

eco-chains: $(ECO_BUILD)/4_final.odb
	@mkdir -p $(ECO_MEASURE)
	@set -o pipefail; python3 scripts/measure_scan_chains.py $(ECO_BUILD)/4_final.v lenham_dbp \
	    $(ECO_MEASURE)/chains_lenham_dbp.json --bank $(BANK_BUILD)/8_final.v 2>&1 \
	    | tee $(ECO_MEASURE)/chains_top.log | grep -E '^(MEASURE|INFO |Error)'

eco-flush: eco-chains
	@set -o pipefail; MEASURE_THREADS=$(MEASURE_THREADS) python3 scripts/measure_scan_flush.py lenham_dbp \
	    $(ECO_MEASURE)/chains_lenham_dbp.json $(ECO_MEASURE)/flush_lenham_dbp \
	    $(ECO_BUILD)/4_final.v $(BANK_BUILD)/8_final.v 2>&1 \
	    | tee $(ECO_MEASURE)/flush_top.log | grep -E '^(MEASURE|INFO |Error)'

# ------------------------------------------------------------------------------
# Sign-off of the ECO: --only runs, never a whole one from here
# ------------------------------------------------------------------------------
eco-signoff-layout: $(ECO_BUILD)/4_final.odb $(ECO_GDS)
	signoff validate $(ECO_CONFIG)
	signoff run -j $(ECO_JOBS) $(ECO_CONFIG) --only frozen,timing,layout --out $(ECO_SIGNOFF_LAYOUT)

eco-signoff-logic: $(ECO_BUILD)/4_final.odb
	signoff run -j $(ECO_JOBS) $(ECO_CONFIG) --only logic --out $(ECO_SIGNOFF_LOGIC)
