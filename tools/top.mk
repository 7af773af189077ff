# ==============================================================================
# top.mk : top level lenham_dbp, synthesis through placement
# ==============================================================================
#
#   make top-place      synthesis, floorplan, scan, placement
#   make top-picture    doc/figures/lenham_dbp_placed.png from the placed DEF
#   make top-early      early sign-off on the placed DEF
#
# Included after flow.mk, whose top synthesis and content stamps it uses:
# each stage runs again only when the content of its inputs changes.

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
TOP_THREADS  ?= 4

# The bank as a hardened block, by its abstract from the bank's placed database
TOP_BANK_LEF ?= $(BANK_BUILD)/abstract/dbp_bank.lef

TOP_SDC      := constraints/lenham_dbp.sdc
TOP_SETUP    := flow/top/setup.tcl

TOP_SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SIMPLE SEQ, \
                   $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))

TOP_ENV = TOP_BUILD=$(TOP_BUILD) \
          TOP_NETLIST=$(TOP_BUILD)/synth/synth.v \
          TOP_SDC=$(TOP_SDC) \
          TOP_SLOW_LIBS="$(strip $(TOP_SLOW_LIBS))" \
          BANK_LEF=$(TOP_BANK_LEF) \
          BANK_LIB_SLOW=$(TOP_BANK_LIB)

# $(call top_stage,NAME): run flow/top/NAME.tcl, its log in logs/NAME.log
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "top: $(1)"
	@$(TOP_ENV) $(LAYPNR) -threads $(TOP_THREADS) -no_splash -exit flow/top/$(1).tcl \
	    > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: top-place top-picture top-early

# Synthesis keeps to the top's thread share.
$(TOP_BUILD)/synth/synth.v: FLOW_THREADS = $(TOP_THREADS)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
$(TOP_BUILD)/1_floorplan.sum: $(TOP_BUILD)/synth/synth.v $(TOP_BANK_LEF) FORCE
	$(call stamp_recipe,$(TOP_BUILD)/synth/synth.v $(TOP_SDC) $(TOP_SETUP) flow/top/1_floorplan.tcl $(TOP_BANK_LEF) $(TOP_BANK_LIB))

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
	PICTURE_DEF=$(TOP_BUILD)/4_place.def PICTURE_PNG=doc/figures/lenham_dbp_placed.png \
	$(OPENROAD) -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

top-early: $(TOP_BUILD)/4_place.odb
	signoff run -j $(TOP_THREADS) signoff/lenham_dbp.toml --early $(TOP_BUILD)/4_place.def --out $(TOP_BUILD)/early
