# ==============================================================================
# grade.mk : the 1.2 GHz speed grade, both levels (dbp_bank_1g2,
#            lenham_dbp_1g2)
# ==============================================================================
#
#   make grade-bank-ci       grade bank through global placement
#   make grade-bank-place    grade bank through placement
#   make grade-bank-route    grade bank through its routed views
#   make grade-bank-gds      grade bank GDS and routed picture
#   make grade-top-place     grade top through placement
#   make grade-top-route     grade top through its final database
#   make grade-top-gds       grade top GDS and routed picture
#   make grade-bank-signoff  whole sign-off of dbp_bank_1g2
#   make grade-top-signoff   whole sign-off of lenham_dbp_1g2
#   make grade-bank-signoff-run, grade-top-signoff-run: the same runs on what
#                            is built, building nothing
#
# The grade runs the release's make recipes, stage scripts and constraints in
# a make of its own with DBP_GRADE=1g2 and build folders of its own; the
# stage scripts take the grade's settings from flow/common/grade.tcl (spares
# included). Both levels' RTL is the four-patch copy at the grade's metal
# revision, 01 (FIX_METAL_REVISION; make fix-tree, tools/fix_fn.mk): release
# 1.6's function with the engines' mend, the top's with the copy's generated
# package of the metal revision first and rtl/top/lenham_rev_bit.sv.

GRADE_NAME        := 1g2
GRADE_TREE        ?= build/grade/tree
GRADE_BANK_BUILD  := build/flow/bank_1g2
GRADE_TOP_BUILD   := build/flow/top_1g2
GRADE_THREADS     ?= $(FLOW_THREADS)
GRADE_TOP_THREADS ?= $(TOP_THREADS)
GRADE_SIGNOFF_JOBS ?= $(TOP_SIGNOFF_JOBS)

GRADE_BANK_SIGNOFF_OUT ?= build/signoff/dbp_bank_1g2_full
GRADE_TOP_SIGNOFF_OUT  ?= build/signoff/lenham_dbp_1g2_full

# The make of the grade: the release's recipes on the grade's folders
# The grade's RTL: the four-patch copy's files in the release's lists
GRADE_BANK_RTL = $(patsubst %,$(FIX_TREE)/%,$(BANK_RTL_FILES))
GRADE_TOP_RTL  = $(patsubst %,$(FIX_TREE)/%,$(REV_PKG) $(TOP_RTL_FILES) $(GRADE_REV_RTL))

GRADE_MAKE = $(MAKE) --no-print-directory DBP_GRADE=$(GRADE_NAME) \
             BANK_BUILD=$(GRADE_BANK_BUILD) TOP_BUILD=$(GRADE_TOP_BUILD) \
             FLOW_THREADS=$(GRADE_THREADS) TOP_THREADS=$(GRADE_TOP_THREADS) \
             BANK_RTL="$(GRADE_BANK_RTL)" TOP_RTL="$(GRADE_TOP_RTL)" \
             BANK_FIGURES=$(GRADE_BANK_BUILD)/figures \
             TOP_PLACED_PNG=$(GRADE_TOP_BUILD)/lenham_dbp_1g2_placed.png \
             TOP_ROUTED_PNG=$(GRADE_TOP_BUILD)/lenham_dbp_1g2_routed.png \
             BANK_SIGNOFF_RUN=$(GRADE_BANK_SIGNOFF_OUT) TOP_SIGNOFF_OUT=$(GRADE_TOP_SIGNOFF_OUT)

.PHONY: grade-bank-ci grade-bank-place grade-bank-route grade-bank-gds grade-top-place grade-top-route \
        grade-top-gds grade-bank-signoff grade-top-signoff grade-bank-signoff-run grade-top-signoff-run

grade-bank-ci: fix-tree
	$(GRADE_MAKE) bank-ci

grade-bank-place: fix-tree
	$(GRADE_MAKE) bank-place

grade-bank-route: fix-tree
	$(GRADE_MAKE) bank-route bank-gate-slack

grade-bank-gds: fix-tree
	$(GRADE_MAKE) bank-gds bank-gate-slack
	@mkdir -p doc/figures
	cp $(GRADE_BANK_BUILD)/figures/dbp_bank_routed.png doc/figures/dbp_bank_1g2_routed.png

grade-top-place: fix-tree
	$(GRADE_MAKE) top-place

grade-top-route: fix-tree
	$(GRADE_MAKE) top-route

grade-top-gds: fix-tree
	$(GRADE_MAKE) top-gds
	cp $(GRADE_TOP_BUILD)/lenham_dbp_1g2_routed.png doc/figures/lenham_dbp_1g2_routed.png

# ------------------------------------------------------------------------------
# Whole sign-off runs of the grade, under the lock of every whole run
# ------------------------------------------------------------------------------
# A grade level is judged against the 1.1 GHz product's slot ([frozen] in its
# configuration): that product's final DEFs of both levels, as the release
# flow lays them out from its copy, come first (make bank-gds and top-gds).
GRADE_BANK_CONFIG := signoff/dbp_bank_1g2.toml
GRADE_TOP_CONFIG  := signoff/lenham_dbp_1g2.toml

# $(call grade_signoff,NAME,CONFIG,OUT): one whole run, the lock held
define grade_signoff
	@mkdir -p $(dir $(TOP_LOCK))
	@until ( set -C; echo "$(1) $$$$ $$(date -u +%FT%TZ)" > $(TOP_LOCK) ) 2> /dev/null; do \
	    echo "$(1): waiting for $(TOP_LOCK)"; sleep 60; done
	trap 'rm -f $(TOP_LOCK)' EXIT; \
	    signoff run $(2) $(SIGNOFF_FLAGS) --out $(3) -j $(GRADE_SIGNOFF_JOBS) 2>&1 | tee $(3).log
endef

# The -run targets judge what is built and build nothing, so that make
# signoff can run them beside the other products' checks; the plain targets
# build the grade's layout first.
GRADE_BANK_START := build/flow/bank/8_final.def
GRADE_TOP_START  := build/flow/top/8_final.def

grade-bank-signoff: grade-bank-gds
	$(MAKE) --no-print-directory grade-bank-signoff-run

grade-top-signoff: grade-top-gds
	$(MAKE) --no-print-directory grade-top-signoff-run

grade-bank-signoff-run:
	@test -f $(GRADE_BANK_START) || { echo "grade-bank-signoff: the 1.1 GHz product's bank $(GRADE_BANK_START) is missing (make bank-gds)"; exit 1; }
	@test -f $(GRADE_BANK_BUILD)/dbp_bank.gds || { echo "grade-bank-signoff: the grade bank's GDS is missing (make grade-bank-gds)"; exit 1; }
	$(call grade_signoff,dbp_bank_1g2,$(GRADE_BANK_CONFIG),$(GRADE_BANK_SIGNOFF_OUT))

grade-top-signoff-run:
	@test -f $(GRADE_TOP_START) || { echo "grade-top-signoff: the 1.1 GHz product's top $(GRADE_TOP_START) is missing (make top-gds)"; exit 1; }
	@test -f $(GRADE_TOP_BUILD)/lenham_dbp.gds || { echo "grade-top-signoff: the grade top's GDS is missing (make grade-top-gds)"; exit 1; }
	@test -f $(GRADE_BANK_SIGNOFF_OUT)/report.json || \
	    { echo "grade-top-signoff: the grade bank's whole run $(GRADE_BANK_SIGNOFF_OUT) has not finished"; exit 1; }
	$(call grade_signoff,lenham_dbp_1g2,$(GRADE_TOP_CONFIG),$(GRADE_TOP_SIGNOFF_OUT))

# ------------------------------------------------------------------------------
# Path classes of the grade's routed levels, for the run records
# ------------------------------------------------------------------------------
# scripts/path_classes.tcl on each level's post-route netlist and parasitics,
# setup at SS and hold at FF, every mode; the top reads the grade bank's views.
GRADE_CLASSES := build/flow/classes_1g2

# $(call grade_classes,DESIGN,BUILD,SDC,LIBS_OF_CORNER,CORNER,CHECK)
define grade_classes
	@mkdir -p $(GRADE_CLASSES)
	DBP_GRADE=$(GRADE_NAME) CLASS_DESIGN=$(1) CLASS_NETLIST=$(2)/7_eco.v CLASS_SPEF=$(2)/7_eco_SS.spef \
	    CLASS_SDC=$(3) CLASS_LIBS="$(4)" CLASS_CORNER=$(5) CLASS_CHECK=$(6) \
	    $(LAYPNR) -threads 4 -exit scripts/path_classes.tcl > $(GRADE_CLASSES)/$(1)_$(6)_$(5).log 2>&1 \
	    || { tail -5 $(GRADE_CLASSES)/$(1)_$(6)_$(5).log; exit 1; }
	@grep "^classes:" $(GRADE_CLASSES)/$(1)_$(6)_$(5).log | tee $(GRADE_CLASSES)/$(1)_$(6)_$(5).txt
endef

.PHONY: grade-classes grade-classes-selftest

grade-classes:
	$(call grade_classes,dbp_bank,$(GRADE_BANK_BUILD),constraints/dbp_bank.sdc,$(MACRO_LIBS),SS,setup)
	$(call grade_classes,dbp_bank,$(GRADE_BANK_BUILD),constraints/dbp_bank.sdc,$(MACRO_LIBS),FF,hold)
	$(call grade_classes,lenham_dbp,$(GRADE_TOP_BUILD),constraints/lenham_dbp.sdc,$(GRADE_BANK_BUILD)/abstract/dbp_bank_SS.lib,SS,setup)
	$(call grade_classes,lenham_dbp,$(GRADE_TOP_BUILD),constraints/lenham_dbp.sdc,$(GRADE_BANK_BUILD)/abstract/dbp_bank_FF.lib,FF,hold)

# Bad input: the bank's netlist with no parasitics file; the report must stop.
grade-classes-selftest:
	@mkdir -p $(GRADE_CLASSES)
	@if DBP_GRADE=$(GRADE_NAME) CLASS_DESIGN=dbp_bank CLASS_NETLIST=$(GRADE_BANK_BUILD)/7_eco.v \
	        CLASS_SPEF=$(GRADE_CLASSES)/no_such.spef CLASS_SDC=constraints/dbp_bank.sdc CLASS_LIBS="$(MACRO_LIBS)" \
	        CLASS_CORNER=SS CLASS_CHECK=setup $(LAYPNR) -threads 1 -exit scripts/path_classes.tcl \
	        > $(GRADE_CLASSES)/selftest.log 2>&1; then \
	    echo "grade-classes-selftest: FAIL the report ran without parasitics"; exit 1; fi
	@grep "^classes: FAIL no file" $(GRADE_CLASSES)/selftest.log
	@echo "grade-classes-selftest: the report stopped on the missing parasitics"
