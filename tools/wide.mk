# ==============================================================================
# wide.mk : release 1.7, the 1.1 GHz product in the wide tile slot, both
#           levels (dbp_bank_wide, lenham_dbp_wide)
# ==============================================================================
#
#   make wide-bank-ci        wide bank through global placement
#   make wide-bank-place     wide bank through placement
#   make wide-bank-route     wide bank through its routed views
#   make wide-bank-gds       wide bank GDS and routed picture
#   make wide-top-place      wide top through placement
#   make wide-top-route      wide top through its final database
#   make wide-top-gds        wide top GDS and routed picture
#   make wide-bank-signoff   whole sign-off of dbp_bank_wide
#   make wide-top-signoff    whole sign-off of lenham_dbp_wide
#   make wide-bank-signoff-run, wide-top-signoff-run: the same runs on what
#                            is built, building nothing
#   make wide-bank-arrangements  the bank's second macro arrangement through
#                            placement, beside the chosen one, for the
#                            comparison of plan section 23.4
#
# The derivative runs the release's make recipes, stage scripts and
# constraints in a make of its own with DBP_GRADE=wide and build folders of
# its own; the stage scripts take its plan from flow/common/grade.tcl (the
# wide column) and flow/bank/plan.tcl. Both levels' RTL is release 1.6's
# four-patch copy at metal revision 0 (make wide-tree, tools/wide_fn.mk).

WIDE_NAME         := wide
WIDE_TREE         ?= build/grade/tree_wide
WIDE_BANK_BUILD   := build/flow/bank_wide
WIDE_TOP_BUILD    := build/flow/top_wide
WIDE_THREADS      ?= $(FLOW_THREADS)
WIDE_TOP_THREADS  ?= $(TOP_THREADS)
WIDE_SIGNOFF_JOBS ?= $(TOP_SIGNOFF_JOBS)

WIDE_BANK_SIGNOFF_OUT ?= build/signoff/dbp_bank_wide_full
WIDE_TOP_SIGNOFF_OUT  ?= build/signoff/lenham_dbp_wide_full

# The derivative's RTL: the copy's files in the release's lists, the top's
# with the copy's generated package of the metal revision first
WIDE_BANK_RTL = $(patsubst %,$(WIDE_TREE)/%,$(BANK_RTL_FILES))
WIDE_TOP_RTL  = $(patsubst %,$(WIDE_TREE)/%,$(REV_PKG) $(TOP_RTL_FILES) $(GRADE_REV_RTL))

# The make of the derivative: the release's recipes on its folders
WIDE_MAKE = $(MAKE) --no-print-directory DBP_GRADE=$(WIDE_NAME) \
            BANK_BUILD=$(WIDE_BANK_BUILD) TOP_BUILD=$(WIDE_TOP_BUILD) \
            FLOW_THREADS=$(WIDE_THREADS) TOP_THREADS=$(WIDE_TOP_THREADS) \
            BANK_RTL="$(WIDE_BANK_RTL)" TOP_RTL="$(WIDE_TOP_RTL)" \
            BANK_FIGURES=$(WIDE_BANK_BUILD)/figures \
            TOP_PLACED_PNG=$(WIDE_TOP_BUILD)/lenham_dbp_wide_placed.png \
            TOP_ROUTED_PNG=$(WIDE_TOP_BUILD)/lenham_dbp_wide_routed.png \
            BANK_SIGNOFF_RUN=$(WIDE_BANK_SIGNOFF_OUT) TOP_SIGNOFF_OUT=$(WIDE_TOP_SIGNOFF_OUT)

.PHONY: wide-bank-ci wide-bank-place wide-bank-route wide-bank-gds wide-top-place wide-top-route \
        wide-top-gds wide-bank-signoff wide-top-signoff wide-bank-signoff-run wide-top-signoff-run \
        wide-bank-check wide-bank-early wide-bank-arrangements

wide-bank-ci: wide-tree $(MACRO_LIBS)
	$(WIDE_MAKE) bank-ci

wide-bank-place: wide-tree $(MACRO_LIBS)
	$(WIDE_MAKE) bank-place

wide-bank-route: wide-tree $(MACRO_LIBS)
	$(WIDE_MAKE) bank-route bank-gate-slack

wide-bank-gds: wide-tree $(MACRO_LIBS)
	$(WIDE_MAKE) bank-gds bank-gate-slack
	@mkdir -p doc/figures
	cp $(WIDE_BANK_BUILD)/figures/dbp_bank_routed.png doc/figures/dbp_bank_wide_routed.png

wide-top-place: wide-tree
	$(WIDE_MAKE) top-place

wide-top-route: wide-tree
	$(WIDE_MAKE) top-route

wide-top-gds: wide-tree
	$(WIDE_MAKE) top-gds
	cp $(WIDE_TOP_BUILD)/lenham_dbp_wide_routed.png doc/figures/lenham_dbp_wide_routed.png

# The release's floorplan check on the wide bank's 4_place.def; -o keeps the
# derivative's make from taking the stages up again.
wide-bank-check: wide-bank-place
	$(WIDE_MAKE) bank-check -o $(WIDE_BANK_BUILD)/4_place.odb

wide-bank-early: wide-bank-place
	signoff run signoff/dbp_bank_wide.toml -j $(WIDE_THREADS) --early $(WIDE_BANK_BUILD)/4_place.def \
	    --out $(WIDE_BANK_BUILD)/early

# ------------------------------------------------------------------------------
# The bank's second arrangement, for the comparison of plan section 23.4
# ------------------------------------------------------------------------------
# The same make in a folder of its own, the arrangement named by
# DBP_BANK_ARRANGEMENT (flow/bank/plan.tcl): through global route, its
# placement picture and its floorplan check. WIDE_ARRANGEMENT names the
# derivative's own (flow/common/grade.tcl, bank_arrangement).
WIDE_ARRANGEMENT       := wide_b
WIDE_OTHER_ARRANGEMENT := wide_a
WIDE_OTHER_BUILD       := build/flow/bank_wide_a

# Both arrangements' placement pictures go to doc/figures for the run record.
wide-bank-arrangements: wide-tree $(MACRO_LIBS)
	$(WIDE_MAKE) bank-place bank-picture
	DBP_BANK_ARRANGEMENT=$(WIDE_OTHER_ARRANGEMENT) $(WIDE_MAKE) BANK_BUILD=$(WIDE_OTHER_BUILD) \
	    BANK_FIGURES=$(WIDE_OTHER_BUILD)/figures bank-place bank-picture $(WIDE_OTHER_BUILD)/6_global_route.odb
	DBP_BANK_ARRANGEMENT=$(WIDE_OTHER_ARRANGEMENT) $(WIDE_MAKE) BANK_BUILD=$(WIDE_OTHER_BUILD) \
	    BANK_FIGURES=$(WIDE_OTHER_BUILD)/figures bank-check -o $(WIDE_OTHER_BUILD)/4_place.odb
	@mkdir -p doc/figures
	cp $(WIDE_BANK_BUILD)/figures/dbp_bank_placed.png doc/figures/dbp_bank_$(WIDE_ARRANGEMENT)_placed.png
	cp $(WIDE_OTHER_BUILD)/figures/dbp_bank_placed.png doc/figures/dbp_bank_$(WIDE_OTHER_ARRANGEMENT)_placed.png

# ------------------------------------------------------------------------------
# Whole sign-off runs of the derivative, under the lock of every whole run
# ------------------------------------------------------------------------------
WIDE_BANK_CONFIG := signoff/dbp_bank_wide.toml
WIDE_TOP_CONFIG  := signoff/lenham_dbp_wide.toml

wide-bank-signoff: wide-bank-gds
	$(MAKE) --no-print-directory wide-bank-signoff-run

wide-top-signoff: wide-top-gds
	$(MAKE) --no-print-directory wide-top-signoff-run

wide-bank-signoff-run:
	@test -f $(WIDE_BANK_BUILD)/dbp_bank.gds || { echo "wide-bank-signoff: the wide bank's GDS is missing (make wide-bank-gds)"; exit 1; }
	$(call grade_signoff,dbp_bank_wide,$(WIDE_BANK_CONFIG),$(WIDE_BANK_SIGNOFF_OUT))

wide-top-signoff-run:
	@test -f $(WIDE_TOP_BUILD)/lenham_dbp.gds || { echo "wide-top-signoff: the wide top's GDS is missing (make wide-top-gds)"; exit 1; }
	@test -f $(WIDE_BANK_SIGNOFF_OUT)/report.json || \
	    { echo "wide-top-signoff: the wide bank's whole run $(WIDE_BANK_SIGNOFF_OUT) has not finished"; exit 1; }
	$(call grade_signoff,lenham_dbp_wide,$(WIDE_TOP_CONFIG),$(WIDE_TOP_SIGNOFF_OUT))

# ------------------------------------------------------------------------------
# Routed pictures of both derivative levels with their spares marked
# ------------------------------------------------------------------------------
# Release 1.6's picture recipe (tools/fix_measure.mk, metal-pictures) on the
# derivative's final layouts, read as a base: no spare is used.
WIDE_METAL_OUT := build/measure_wide/metal

.PHONY: wide-spare-pictures

wide-spare-pictures:
	$(MAKE) --no-print-directory metal-pictures METAL_MODE=base METAL_BANK_BUILD=$(WIDE_BANK_BUILD) \
	    METAL_TOP_BUILD=$(WIDE_TOP_BUILD) METAL_OUT=$(WIDE_METAL_OUT)
	@mkdir -p doc/figures
	cp $(WIDE_METAL_OUT)/dbp_bank_spares.png doc/figures/dbp_bank_wide_spares.png
	cp $(WIDE_METAL_OUT)/lenham_dbp_spares.png doc/figures/lenham_dbp_wide_spares.png

# ------------------------------------------------------------------------------
# Congestion pictures of the bank's two arrangements
# ------------------------------------------------------------------------------
# Each arrangement's placed cells (4_place.def) with the gcells of its global
# route's congestion reports, before and after the stage's repair, drawn by
# scripts/congestion_picture.py for the comparison of
# runs/dbp_bank_wide_floorplan_1.rst: wide_b from $(WIDE_BANK_BUILD), wide_a
# from $(WIDE_OTHER_BUILD). It judges what make wide-bank-arrangements built
# and builds nothing. The kit's LEFs where they lie: KIT_LEFS (technology and
# the three cell LEFs, tools/flow.mk) and MACRO_LEFS.
WIDE_CONGESTION_LEFS = $(KIT_LEFS) $(MACRO_LEFS)
WIDE_CONGESTION_FILES = 4_place.def 6_global_route_congestion.rpt 6_global_route_congestion_after_repair.rpt

# $(call wide_congestion_picture,BUILD,ARRANGEMENT)
define wide_congestion_picture
	@for file in $(addprefix $(1)/,$(WIDE_CONGESTION_FILES)); do \
	    test -f $$file || { echo "wide-congestion-pictures: $$file is missing (make wide-bank-arrangements)"; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/congestion_picture.py --def $(1)/4_place.def \
	    $(foreach lef,$(WIDE_CONGESTION_LEFS),--lef $(lef)) \
	    --report $(1)/6_global_route_congestion.rpt --report-after $(1)/6_global_route_congestion_after_repair.rpt \
	    --title "dbp_bank_wide, arrangement $(2), $(1) (make wide-bank-arrangements)" \
	    --resolution 0.08 --png doc/figures/dbp_bank_$(2)_congestion.png
endef

.PHONY: wide-congestion-pictures

wide-congestion-pictures:
	@mkdir -p doc/figures
	$(call wide_congestion_picture,$(WIDE_BANK_BUILD),$(WIDE_ARRANGEMENT))
	$(call wide_congestion_picture,$(WIDE_OTHER_BUILD),$(WIDE_OTHER_ARRANGEMENT))
