# ==============================================================================
# fix_measure.mk : own measurements of a metal-only fix on release 1.5's
#                  base (release 1.6), and their self-tests
# ==============================================================================
#
#   make metal-measure      every target below on one pair of level folders
#                           and sign-off runs, each to its end, then the
#                           list of failures
#   make metal-scan         scan chains traced through stitched spare flops,
#                           and the flush through them (measure.mk's recipes)
#   make metal-spare-map    spare map of both levels, each spare used or unused
#   make metal-spare-reach  spare reach of both levels (METAL_MODE=fix: unused
#                           spares only, reported, not judged)
#   make metal-spare-agree  the map's used spares (database) are the DEF's
#                           (the reach script's reading of its NETS)
#   make metal-pictures     routed pictures with the spares marked, both levels
#   make metal-mask-list    mask layers that differ from the base GDS, both
#                           levels, against the allowed metal and via layers
#
#   make metal-selftest           the three self-tests below
#   make metal-chains-selftest    chain trace and flush on edited copies of the
#                                 bank's final netlist
#   make metal-spare-selftest     map, reach, agreement and picture on edited
#                                 copies of the bank's final database
#   make metal-mask-selftest      mask list on edited copies of the bank's GDS
#
# Inputs: a level folder of each level (8_final.odb, 8_final.def, the GDS)
# and the whole sign-off run of each (layout/final.v). The defaults are the
# grade's layouts and whole runs, the base for metal-only fixes, on which
# every target passes with all spares unused; the self-tests read the grade's
# bank. The wide product's spare map, reach and pictures run the base mode's
# targets on its layouts (tools/wide.mk, tools/wide_release.mk). Release
# 1.6's metal fix, measured in fix mode by the command below, is outside the
# build (tools/fix.mk), and so is the mask list against a base GDS
# (metal-mask-list), which no target of the build runs; both run at commit
# d11832f. Release 1.6:
#
#   make metal-measure METAL_MODE=fix \
#       METAL_BANK_BUILD=build/flow/bank_1g2_r1 METAL_TOP_BUILD=build/flow/top_1g2_r1 \
#       METAL_BANK_RUN=build/signoff/dbp_bank_1g2_r1_full \
#       METAL_TOP_RUN=build/signoff/lenham_dbp_1g2_r1_full METAL_OUT=build/measure_1g2_r1
#
# METAL_MODE: base (the default) holds every spare unused (the map's
# SPARE_USED=none, the reach judged over all spares: release 1.5's checks);
# fix marks and lists the used spares (SPARE_USED=report) and reports the
# reach over the unused spares alone without judging it. The mask list
# compares each level's GDS with the base's (METAL_BASE_BANK_GDS,
# METAL_BASE_TOP_GDS) and allows M1 to M6 and V1 to V5 at the bank, M1 to M7
# and V1 to V6 at the top (METAL_BANK_MASKS, METAL_TOP_MASKS), by the names of
# the kit's stream layer map (METAL_LAYER_MAP).
#
# The variables and targets are named METAL_ and metal-, apart from those of
# tools/fix.mk, which builds release 1.6's levels.

METAL_MODE       ?= base
METAL_BANK_BUILD ?= build/flow/bank_1g2
METAL_TOP_BUILD  ?= build/flow/top_1g2
METAL_BANK_RUN   ?= build/signoff/dbp_bank_1g2_full
METAL_TOP_RUN    ?= build/signoff/lenham_dbp_1g2_full
METAL_OUT        ?= build/fix_measure/1g2

METAL_BASE_BANK_GDS ?= build/flow/bank_1g2/dbp_bank.gds
METAL_BASE_TOP_GDS  ?= build/flow/top_1g2/lenham_dbp.gds
METAL_BANK_GDS      ?= $(METAL_BANK_BUILD)/dbp_bank.gds
METAL_TOP_GDS       ?= $(METAL_TOP_BUILD)/lenham_dbp.gds
# The bank's outline for the top's picture (u_bankN); a metal fix keeps it
METAL_BANK_LEF      ?= $(METAL_BANK_BUILD)/abstract/dbp_bank.lef

METAL_BANK_MASKS ?= M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
METAL_TOP_MASKS  ?= M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

ifeq ($(filter base fix,$(METAL_MODE)),)
$(error METAL_MODE is $(METAL_MODE): base or fix)
endif
METAL_SPARE_USED  := $(if $(filter fix,$(METAL_MODE)),report,none)
METAL_REACH_FLAGS := $(if $(filter fix,$(METAL_MODE)),--unused-only --report)

# The kit's files where they lie: stream layer map, cell and macro LEFs
METAL_PLATFORM   ?= $(FLOW_HOME)/platforms/asap7
METAL_LAYER_MAP  ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib/asap7_TechLib.layermap
METAL_CELL_LEFS   = $(foreach vt,R L SL,$(METAL_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
METAL_MACRO_LEFS  = $(foreach macro,fakeram_256x64 fakeregfile_128x64,$(METAL_PLATFORM)/lef/$(macro).lef)
METAL_LEF_FLAGS   = $(foreach lef,$(METAL_CELL_LEFS),--lef $(lef))

# Recursive: the tools' variables come from tools/flow.mk, whichever is read first
METAL_LAYPNR  = $(LAYPNR) -threads 1 -exit
METAL_PYTHON  = python3
METAL_KLAYOUT = $(PYTHON_EXE)
METAL_SPARES  = $(METAL_OUT)/spares

.PHONY: metal-measure metal-scan metal-spare-map metal-spare-reach metal-spare-agree metal-pictures metal-mask-list \
        metal-selftest metal-chains-selftest metal-spare-selftest metal-mask-selftest

# $(call metal_need,TARGET,FILES): stop unless every file exists; these targets
# judge what is built and build nothing
define metal_need
	@for file in $(2); do \
	    test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; \
	done
endef

# ------------------------------------------------------------------------------
# Scan: measure.mk's chain and flush recipes on the given runs, which call
# the trace that follows scan selects into spare flops
# ------------------------------------------------------------------------------
metal-scan:
	$(call metal_need,metal-scan,$(METAL_BANK_RUN)/layout/final.v $(METAL_TOP_RUN)/layout/final.v)
	@$(MAKE) --no-print-directory measure-flush-bank measure-flush-top \
	    MEASURE_BANK_RUN=$(METAL_BANK_RUN) MEASURE_TOP_RUN=$(METAL_TOP_RUN) MEASURE_OUT=$(METAL_OUT)
	@grep -h "^INFO .*spare flop" $(METAL_OUT)/chains_bank.log $(METAL_OUT)/chains_top.log $(METAL_OUT)/flush_bank.log \
	    $(METAL_OUT)/flush_top.log || true

# ------------------------------------------------------------------------------
# Spare map, reach and the agreement of the two readings of use
# ------------------------------------------------------------------------------
# $(call metal_map,LEVEL,DATABASE): one level's map; summary, FAIL lines and
# verdict from the log, the level's status in 'status'
define metal_map
echo "== spare map $(1): $(2) (SPARE_USED=$(METAL_SPARE_USED))"; \
SPARE_DB=$(2) SPARE_LEVEL=$(1) SPARE_USED=$(METAL_SPARE_USED) SPARE_MAP=$(METAL_OUT)/spare_map_$(1).txt \
    $(METAL_LAYPNR) scripts/spare_map.tcl > $(METAL_SPARES)/map_$(1).log 2>&1 || status=1; \
grep -E '^(summary: [0-9]|summary: used|FAIL|MEASURE)' $(METAL_SPARES)/map_$(1).log || \
    { echo "metal-spare-map: no verdict in $(METAL_SPARES)/map_$(1).log"; tail -n 5 $(METAL_SPARES)/map_$(1).log; status=1; }
endef

metal-spare-map:
	$(call metal_need,metal-spare-map,$(METAL_BANK_BUILD)/8_final.odb $(METAL_TOP_BUILD)/8_final.odb)
	@mkdir -p $(METAL_SPARES)
	@status=0; \
	    $(call metal_map,bank,$(METAL_BANK_BUILD)/8_final.odb); \
	    $(call metal_map,top,$(METAL_TOP_BUILD)/8_final.odb); \
	    exit $$status

# $(call metal_reach,LEVEL,DEF,FLAGS,LOG)
metal_reach = $(METAL_PYTHON) scripts/spare_reach.py --level $(1) --def $(2) $(METAL_LEF_FLAGS) $(3) > $(4) 2>&1

metal-spare-reach:
	$(call metal_need,metal-spare-reach,$(METAL_BANK_BUILD)/8_final.def $(METAL_TOP_BUILD)/8_final.def)
	@mkdir -p $(METAL_SPARES)
	@status=0; \
	    $(call metal_reach,bank,$(METAL_BANK_BUILD)/8_final.def,$(METAL_REACH_FLAGS),$(METAL_SPARES)/reach_bank.log) || status=1; \
	    $(call metal_reach,top,$(METAL_TOP_BUILD)/8_final.def,$(METAL_REACH_FLAGS),$(METAL_SPARES)/reach_top.log) || status=1; \
	    grep -hE '^(INFO (unused|used|worst)|MEASURE|REPORT)' $(METAL_SPARES)/reach_bank.log $(METAL_SPARES)/reach_top.log || true; \
	    exit $$status

# Both readings of use: the map's (scripts/spare_map.tcl on the database)
# and the reach's (scripts/spare_reach.py on the DEF's NETS) name the same
# used spares at each level
metal-spare-agree: metal-spare-map
	@status=0; for level in bank top; do \
	    case $$level in bank) def=$(METAL_BANK_BUILD)/8_final.def;; top) def=$(METAL_TOP_BUILD)/8_final.def;; esac; \
	    $(METAL_PYTHON) scripts/spare_reach.py --level $$level --def $$def $(METAL_LEF_FLAGS) --unused-only --report \
	        > $(METAL_SPARES)/use_$$level.log 2>&1 || { echo "metal-spare-agree: $$level: the DEF was not read"; status=1; continue; }; \
	    sed -n 's/^INFO used \([^:]*\):.*/\1/p' $(METAL_SPARES)/use_$$level.log | sort > $(METAL_SPARES)/use_def_$$level.txt; \
	    sed -n 's/^summary: used \([^ ]*\) .*/\1/p' $(METAL_SPARES)/map_$$level.log | sort > $(METAL_SPARES)/use_odb_$$level.txt; \
	    if cmp -s $(METAL_SPARES)/use_def_$$level.txt $(METAL_SPARES)/use_odb_$$level.txt; then \
	        echo "metal-spare-agree: $$level: $$(wc -l < $(METAL_SPARES)/use_odb_$$level.txt) used spares in the map and in the DEF: PASS"; \
	    else \
	        echo "metal-spare-agree: $$level: the map and the DEF name different used spares: FAIL"; \
	        diff $(METAL_SPARES)/use_odb_$$level.txt $(METAL_SPARES)/use_def_$$level.txt | head -n 20; status=1; \
	    fi; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Pictures with the spares marked
# ------------------------------------------------------------------------------
metal-pictures:
	$(call metal_need,metal-pictures,$(METAL_BANK_BUILD)/8_final.def $(METAL_BANK_GDS) $(METAL_TOP_BUILD)/8_final.def $(METAL_TOP_GDS) $(METAL_BANK_LEF))
	@mkdir -p $(METAL_SPARES)
	@$(METAL_KLAYOUT) scripts/spare_picture.py --level bank --def $(METAL_BANK_BUILD)/8_final.def --gds $(METAL_BANK_GDS) \
	    $(METAL_LEF_FLAGS) $(foreach lef,$(METAL_MACRO_LEFS),--lef $(lef)) --resolution 0.1 \
	    --title "dbp_bank, $(METAL_BANK_BUILD)" --png $(METAL_OUT)/dbp_bank_spares.png > $(METAL_SPARES)/picture_bank.log 2>&1 \
	    || { cat $(METAL_SPARES)/picture_bank.log; exit 1; }
	@grep -E "^INFO wrote" $(METAL_SPARES)/picture_bank.log
	@$(METAL_KLAYOUT) scripts/spare_picture.py --level top --def $(METAL_TOP_BUILD)/8_final.def --gds $(METAL_TOP_GDS) \
	    $(METAL_LEF_FLAGS) --lef $(METAL_BANK_LEF) --resolution 0.125 \
	    --title "lenham_dbp spine, $(METAL_TOP_BUILD); banks' spares in their own picture" \
	    --png $(METAL_OUT)/lenham_dbp_spares.png > $(METAL_SPARES)/picture_top.log 2>&1 \
	    || { cat $(METAL_SPARES)/picture_top.log; exit 1; }
	@grep -E "^INFO wrote" $(METAL_SPARES)/picture_top.log

# ------------------------------------------------------------------------------
# Mask list against the base GDS
# ------------------------------------------------------------------------------
metal-mask-list:
	$(call metal_need,metal-mask-list,$(METAL_BASE_BANK_GDS) $(METAL_BANK_GDS) $(METAL_BASE_TOP_GDS) $(METAL_TOP_GDS) $(METAL_LAYER_MAP))
	@mkdir -p $(METAL_OUT)
	@status=0; \
	    $(METAL_KLAYOUT) scripts/mask_list.py --old $(METAL_BASE_BANK_GDS) --new $(METAL_BANK_GDS) --map $(METAL_LAYER_MAP) \
	        --allow $(METAL_BANK_MASKS) --name bank > $(METAL_OUT)/mask_list_bank.txt 2>&1 || status=1; \
	    $(METAL_KLAYOUT) scripts/mask_list.py --old $(METAL_BASE_TOP_GDS) --new $(METAL_TOP_GDS) --map $(METAL_LAYER_MAP) \
	        --allow $(METAL_TOP_MASKS) --name top > $(METAL_OUT)/mask_list_top.txt 2>&1 || status=1; \
	    cat $(METAL_OUT)/mask_list_bank.txt $(METAL_OUT)/mask_list_top.txt; \
	    exit $$status

# ------------------------------------------------------------------------------
# All of them, each to the end, then the failures
# ------------------------------------------------------------------------------
METAL_TARGETS := metal-scan metal-spare-map metal-spare-reach metal-spare-agree metal-pictures metal-mask-list

metal-measure:
	@mkdir -p $(METAL_OUT)
	@failed=""; start=$$(date +%s); \
	for target in $(METAL_TARGETS); do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "metal-measure: $(METAL_MODE) mode, $(METAL_BANK_BUILD) $(METAL_TOP_BUILD) $(METAL_BANK_RUN) $(METAL_TOP_RUN), $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "metal-measure: FAIL:$$failed"; exit 1; fi; \
	echo "metal-measure: PASS"

# ==============================================================================
# Self-tests, on release 1.5's layouts unless told otherwise
# ==============================================================================
METAL_SELFTEST     ?= build/fix_measure/selftest
METAL_SELFTEST_V   ?= build/signoff/dbp_bank_1g2_full/layout/final.v
METAL_SELFTEST_ODB ?= build/flow/bank_1g2/8_final.odb
METAL_SELFTEST_DEF ?= build/flow/bank_1g2/8_final.def
METAL_SELFTEST_GDS ?= build/flow/bank_1g2/dbp_bank.gds

metal-selftest:
	@failed=""; \
	for target in metal-chains-selftest metal-spare-selftest metal-mask-selftest; do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "metal-selftest: FAIL:$$failed"; exit 1; fi; \
	echo "metal-selftest: PASS"

# The verdict helpers of every self-test: expect_pass / expect_fail NAME
# PATTERN COMMAND...: the command's exit status and a line of its log that
# matches PATTERN (grep -E) must both agree with what is wanted
define metal_judges
failed=""; count=0; \
expect() { \
    want=$$1; name=$$2; pattern=$$3; shift 3; count=$$((count + 1)); \
    if "$$@" > $(METAL_BAD)/$$name.log 2>&1; then got=PASS; else got=FAIL; fi; \
    line=$$(grep -E -m 1 "$$pattern" $(METAL_BAD)/$$name.log || true); \
    if [ "$$got" != "$$want" ] || [ -z "$$line" ]; then \
        echo "SELFTEST $$name: $$got, $$want wanted, '$$pattern' $${line:+found}$${line:-not found}"; \
        failed="$$failed $$name"; \
    else \
        echo "SELFTEST $$name: $$got as wanted ($$(echo "$$line" | cut -c1-160))"; \
    fi; \
}
endef

# ------------------------------------------------------------------------------
# Chain trace: the bank's final netlist as it is (longest chain L), and its
# copies by scripts/scan_spare_copies.py: a spare flop's D off its tie and
# unstitched (fail), stitched through its select with the enable on a scan
# enable net (pass, longest L + 1, and the flush shifts through it), and the
# select's enable or hold inverter on tst_scan_mode (fail); the flush must
# also fail the stitched copy against chain lengths without the spare flop.
# ------------------------------------------------------------------------------
metal-chains-selftest: METAL_BAD = $(METAL_SELFTEST)/chains
metal-chains-selftest:
	$(call metal_need,metal-chains-selftest,$(METAL_SELFTEST_V))
	@rm -rf $(METAL_BAD) && mkdir -p $(METAL_BAD)
	@$(METAL_PYTHON) scripts/measure_scan_chains.py $(METAL_SELFTEST_V) dbp_bank $(METAL_BAD)/base.json > $(METAL_BAD)/base.log 2>&1 || \
	    { echo "metal-chains-selftest: FAIL the netlist as it is did not pass"; tail -n 3 $(METAL_BAD)/base.log; exit 1; }
	@$(METAL_PYTHON) scripts/scan_spare_copies.py $(METAL_SELFTEST_V) dbp_bank $(METAL_BAD) | tee $(METAL_BAD)/copies.log
	@longest=$$(sed -n 's/^MEASURE scan_chain_flops_dbp_bank \([0-9]*\) flops.*/\1/p' $(METAL_BAD)/base.log); \
	    longer=$$((longest + 1)); \
	    $(metal_judges); \
	    expect PASS base "^MEASURE scan_chain_flops_dbp_bank $$longest flops 500 PASS" \
	        $(METAL_PYTHON) scripts/measure_scan_chains.py $(METAL_SELFTEST_V) dbp_bank $(METAL_BAD)/base.json; \
	    expect FAIL loose "FAIL \(1 spare flops with data off their tie on no chain" \
	        $(METAL_PYTHON) scripts/measure_scan_chains.py $(METAL_BAD)/loose.v dbp_bank $(METAL_BAD)/loose.json; \
	    expect PASS stitched "^MEASURE scan_chain_flops_dbp_bank $$longer flops 500 PASS" \
	        $(METAL_PYTHON) scripts/measure_scan_chains.py $(METAL_BAD)/stitched.v dbp_bank $(METAL_BAD)/stitched.json; \
	    grep -E "^INFO (spare flop|[0-9]+ spare flops)" $(METAL_BAD)/stitched.log || true; \
	    expect FAIL enable_mode "enable B2 is on tst_scan_mode, not a net of the tst_scan_en tree" \
	        $(METAL_PYTHON) scripts/measure_scan_chains.py $(METAL_BAD)/enable_mode.v dbp_bank $(METAL_BAD)/enable_mode.json; \
	    expect FAIL hold_mode "takes tst_scan_mode, not a net of the tst_scan_en tree" \
	        $(METAL_PYTHON) scripts/measure_scan_chains.py $(METAL_BAD)/hold_mode.v dbp_bank $(METAL_BAD)/hold_mode.json; \
	    if [ -f $(METAL_BAD)/stitched.json ]; then \
	        $(METAL_PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); \
	            c = next(c for c in d['chains'] if c.get('spare_flops')); \
	            [c['flops'].remove(f) for f in c.pop('spare_flops')]; c['inverted'] ^= 1; \
	            json.dump(d, open(sys.argv[2], 'w'))" $(METAL_BAD)/stitched.json $(METAL_BAD)/stitched_without_spare.json; \
	    fi; \
	    expect PASS flush_stitched "^MEASURE scan_flush_faults_dbp_bank 0 faults 0 PASS" \
	        $(METAL_PYTHON) scripts/measure_scan_flush.py dbp_bank $(METAL_BAD)/stitched.json $(METAL_BAD)/flush $(METAL_BAD)/stitched.v; \
	    grep "^INFO" $(METAL_BAD)/flush_stitched.log || true; \
	    expect FAIL flush_without_spare "^MEASURE scan_flush_faults_dbp_bank [1-9][0-9]* faults 0 FAIL" \
	        $(METAL_PYTHON) scripts/measure_scan_flush.py dbp_bank $(METAL_BAD)/stitched_without_spare.json \
	        $(METAL_BAD)/flush_without $(METAL_BAD)/stitched.v; \
	    if [ -n "$$failed" ]; then echo "metal-chains-selftest: FAIL:$$failed"; exit 1; fi; \
	    echo "metal-chains-selftest: PASS ($$count inputs judged; longest chain $$longest as it is, $$longer stitched)"

# ------------------------------------------------------------------------------
# Spares: copies of the bank's final database by scripts/spare_use_copy.tcl:
# 'used' (a select, a NAND, a flop on a functional net; an inverter driving
# the XOR), 'loose' (the same and another cluster's unused NOR without
# dont_touch) and 'all' (every spare of the cluster whose loss leaves the
# farthest cell). The map must refuse 'used' as a base and accept it as a fix,
# listing its five used spares, and refuse 'loose' as a fix; the unused-only
# reach must fail 'all' when judged and report it when not; the map and the
# DEF must name the same used spares; the picture must mark five used.
# ------------------------------------------------------------------------------
metal-spare-selftest: METAL_BAD = $(METAL_SELFTEST)/spares
metal-spare-selftest:
	$(call metal_need,metal-spare-selftest,$(METAL_SELFTEST_ODB) $(METAL_SELFTEST_DEF) $(METAL_SELFTEST_GDS))
	@rm -rf $(METAL_BAD) && mkdir -p $(METAL_BAD)
	@$(call metal_reach,bank,$(METAL_SELFTEST_DEF),--drop-worst-cluster $(METAL_BAD)/less_cluster.def,$(METAL_BAD)/worst.log) || \
	    { echo "metal-spare-selftest: FAIL no worst cluster found"; tail -n 3 $(METAL_BAD)/worst.log; exit 1; }
	@cluster=$$(sed -n 's/^INFO wrote .*: spare_c\([0-9]*\) removed .*/\1/p' $(METAL_BAD)/worst.log); \
	    test -n "$$cluster" || { echo "metal-spare-selftest: FAIL no cluster named in $(METAL_BAD)/worst.log"; exit 1; }; \
	    SPARE_DB=$(METAL_SELFTEST_ODB) SPARE_COPY=$(METAL_BAD)/used $(METAL_LAYPNR) scripts/spare_use_copy.tcl \
	        > $(METAL_BAD)/copy_used.log 2>&1 && \
	    SPARE_DB=$(METAL_SELFTEST_ODB) SPARE_COPY=$(METAL_BAD)/loose SPARE_LOOSE=1 $(METAL_LAYPNR) scripts/spare_use_copy.tcl \
	        > $(METAL_BAD)/copy_loose.log 2>&1 && \
	    SPARE_DB=$(METAL_SELFTEST_ODB) SPARE_COPY=$(METAL_BAD)/all SPARE_CLUSTER=$$cluster SPARE_TAKE_ALL=1 \
	        $(METAL_LAYPNR) scripts/spare_use_copy.tcl > $(METAL_BAD)/copy_all.log 2>&1 || \
	    { echo "metal-spare-selftest: FAIL a copy was not written"; grep -h FAIL $(METAL_BAD)/copy_*.log; exit 1; }; \
	    grep -h "^INFO copy" $(METAL_BAD)/copy_used.log $(METAL_BAD)/copy_loose.log | sort -u || true; \
	    echo "INFO copy all: every spare of spare_c$$cluster taken ($$(grep -c '^INFO copy spare' $(METAL_BAD)/copy_all.log) pins)"; \
	    worst=$$(sed -n 's/^INFO wrote .* worst expected \([0-9.]*\) um.*/\1/p' $(METAL_BAD)/worst.log); \
	    $(metal_judges); \
	    expect PASS map_base_as_base "^MEASURE spare_map_bank 0 faults 0 PASS" \
	        env SPARE_DB=$(METAL_SELFTEST_ODB) SPARE_LEVEL=bank SPARE_MAP=$(METAL_BAD)/map_base.txt \
	        $(METAL_LAYPNR) scripts/spare_map.tcl; \
	    expect FAIL map_used_as_base "^MEASURE spare_map_bank 5 faults 0 FAIL" \
	        env SPARE_DB=$(METAL_BAD)/used.odb SPARE_LEVEL=bank SPARE_MAP=$(METAL_BAD)/map_used_base.txt \
	        $(METAL_LAYPNR) scripts/spare_map.tcl; \
	    expect PASS map_used_as_fix "^summary: 5 used, 443 unused" \
	        env SPARE_DB=$(METAL_BAD)/used.odb SPARE_LEVEL=bank SPARE_USED=report SPARE_MAP=$(METAL_BAD)/map_used.txt \
	        $(METAL_LAYPNR) scripts/spare_map.tcl; \
	    grep "^summary: used" $(METAL_BAD)/map_used_as_fix.log || true; \
	    test $$(grep -c " used  *-\| used  *clk" $(METAL_BAD)/map_used.txt) -eq 5 || \
	        { echo "SELFTEST map_used_as_fix: the map's rows do not mark 5 spares used"; failed="$$failed map_rows"; }; \
	    expect FAIL map_loose_as_fix "^FAIL spare_c01_nor2: not dont_touch" \
	        env SPARE_DB=$(METAL_BAD)/loose.odb SPARE_LEVEL=bank SPARE_USED=report SPARE_MAP=$(METAL_BAD)/map_loose.txt \
	        $(METAL_LAYPNR) scripts/spare_map.tcl; \
	    expect PASS reach_base_unused "^MEASURE spare_reach_bank_unused [0-9.]+ um 15 PASS" \
	        $(METAL_PYTHON) scripts/spare_reach.py --level bank --def $(METAL_SELFTEST_DEF) $(METAL_LEF_FLAGS) --unused-only; \
	    expect FAIL reach_all_judged "^MEASURE spare_reach_bank_unused $$worst um 15 FAIL" \
	        $(METAL_PYTHON) scripts/spare_reach.py --level bank --def $(METAL_BAD)/all.def $(METAL_LEF_FLAGS) --unused-only; \
	    expect PASS reach_all_reported "^REPORT spare_reach_bank_unused $$worst um 15 \(beyond the limit; not judged\)" \
	        $(METAL_PYTHON) scripts/spare_reach.py --level bank --def $(METAL_BAD)/all.def $(METAL_LEF_FLAGS) --unused-only --report; \
	    expect PASS reach_all_default "^MEASURE spare_reach_bank [0-9.]+ um 15 PASS" \
	        $(METAL_PYTHON) scripts/spare_reach.py --level bank --def $(METAL_BAD)/all.def $(METAL_LEF_FLAGS); \
	    expect PASS use_used_def "^INFO unused spares only: 5 of 448" \
	        $(METAL_PYTHON) scripts/spare_reach.py --level bank --def $(METAL_BAD)/used.def $(METAL_LEF_FLAGS) --unused-only --report; \
	    sed -n 's/^INFO used \([^:]*\):.*/\1/p' $(METAL_BAD)/use_used_def.log | sort > $(METAL_BAD)/use_def.txt; \
	    sed -n 's/^summary: used \([^ ]*\) .*/\1/p' $(METAL_BAD)/map_used_as_fix.log | sort > $(METAL_BAD)/use_odb.txt; \
	    if cmp -s $(METAL_BAD)/use_def.txt $(METAL_BAD)/use_odb.txt && test -s $(METAL_BAD)/use_odb.txt; then \
	        echo "SELFTEST use_agree: the map and the DEF name the same $$(wc -l < $(METAL_BAD)/use_odb.txt) used spares"; \
	    else echo "SELFTEST use_agree: the map and the DEF differ"; failed="$$failed use_agree"; fi; \
	    expect PASS picture_used "^INFO wrote .* 448 spares in 32 clusters, 5 used, 443 unused" \
	        $(METAL_KLAYOUT) scripts/spare_picture.py --level bank --def $(METAL_BAD)/used.def --gds $(METAL_SELFTEST_GDS) \
	        $(METAL_LEF_FLAGS) $(foreach lef,$(METAL_MACRO_LEFS),--lef $(lef)) --title "self-test copy: 5 spares used" \
	        --png $(METAL_BAD)/picture_used.png; \
	    if [ -n "$$failed" ]; then echo "metal-spare-selftest: FAIL:$$failed"; exit 1; fi; \
	    echo "metal-spare-selftest: PASS ($$count inputs judged; picture of the copy in $(METAL_BAD)/picture_used.png)"

# ------------------------------------------------------------------------------
# Mask list: the bank's GDS against itself (no layer), and against its copies
# by scripts/mask_copies.py: an instance moved (fail, base layers named), a
# box on Active (fail, Active alone) and a box on M4 (pass, M4 alone)
# ------------------------------------------------------------------------------
metal-mask-selftest: METAL_BAD = $(METAL_SELFTEST)/mask
metal-mask-selftest:
	$(call metal_need,metal-mask-selftest,$(METAL_SELFTEST_GDS) $(METAL_LAYER_MAP))
	@rm -rf $(METAL_BAD) && mkdir -p $(METAL_BAD)
	@$(METAL_KLAYOUT) scripts/mask_copies.py --gds $(METAL_SELFTEST_GDS) --out $(METAL_BAD) | tee $(METAL_BAD)/copies.log
	@mask="$(METAL_KLAYOUT) scripts/mask_list.py --old $(METAL_SELFTEST_GDS) --map $(METAL_LAYER_MAP) --allow $(METAL_BANK_MASKS) --name bank"; \
	    $(metal_judges); \
	    expect PASS same "^INFO differing layers: none;" $$mask --new $(METAL_SELFTEST_GDS); \
	    expect FAIL moved "^ +7/0 +Gate .* NO$$" $$mask --new $(METAL_BAD)/moved.gds; \
	    { grep "^INFO differing" $(METAL_BAD)/moved.log || true; } | cut -c1-200; \
	    expect FAIL active "^INFO differing layers: Active; outside the allowed list: Active;" $$mask --new $(METAL_BAD)/active.gds; \
	    expect PASS metal "^INFO differing layers: M4; outside the allowed list: none;" $$mask --new $(METAL_BAD)/metal.gds; \
	    grep -h "^MEASURE" $(METAL_BAD)/same.log $(METAL_BAD)/moved.log $(METAL_BAD)/active.log $(METAL_BAD)/metal.log || true; \
	    if [ -n "$$failed" ]; then echo "metal-mask-selftest: FAIL:$$failed"; exit 1; fi; \
	    echo "metal-mask-selftest: PASS ($$count inputs judged)"
