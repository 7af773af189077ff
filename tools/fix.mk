# ==============================================================================
# fix.mk : release 1.6, the first metal-only fix on release 1.5's base
# ==============================================================================
#
# Outside the build: release 1.6's metal fix (flow/fix/, its layouts,
# variants, base identity, mask list, sign-off runs and hand-off) is no longer
# built or judged, and the Makefile no longer includes this file: it names
# release 1.5's routed databases as its start, which the grade's make now
# lays out anew from the four-patch copy (tools/grade.mk). The four-patch
# copy, FIX_METAL_REVISION and the copy's function checks stay in
# tools/fix_fn.mk; the reset check of the four-patch RTL is grade-reset-x
# (tools/grade_release.mk). It runs at commit d11832f.
#
#   make fix-bank-route    the bank fix's stages on release 1.5's routed bank
#   make fix-bank-gds      the fixed bank's views, GDS and routed picture
#   make fix-top-route     the top fix's stages on release 1.5's routed top
#   make fix-top-gds       the fixed top's GDS and routed picture
#   make fix-synth         the four-patch RTL of both levels resynthesised,
#                          the equivalence reference of the fixed layouts
#   make fix-layouts       all of the above
#   make fix-bank-signoff-run, fix-top-signoff-run
#                          whole sign-off of dbp_bank_1g2_r1 and
#                          lenham_dbp_1g2_r1 on what is built
#   make fix-variants      three wrong variants of the fix, each refused
#   make fix-base-gatesim  the four-patch bench on release 1.5's layout
#                          netlists, which must fail
#   make fix-flat, fix-least, fix-scan-hold, fix-measure, fix-rev-ties-routed
#                          flat timing and the own checks on the fixed levels
#   make fix-handoff       the fixed grade's hand-off views (make handoff)
#
# The fix's stages (flow/fix/) read release 1.5's final databases of the
# grade (tools/grade.mk) and write the fixed levels' final databases in
# folders of their own. There the release's views, GDS, pictures and checks
# run in the grade's make with BANK_FIX and TOP_FIX set, which leave the
# flow's placement and routing rules out (tools/flow.mk, tools/top.mk), so
# that nothing in those folders is ever placed anew.

FIX_NAME             := 1g2_r1
FIX_BANK_BUILD       := build/flow/bank_1g2_r1
FIX_TOP_BUILD        := build/flow/top_1g2_r1
FIX_BANK_START       := $(GRADE_BANK_BUILD)/8_final.odb
FIX_TOP_START        := $(GRADE_TOP_BUILD)/8_final.odb
FIX_TREE             ?= build/grade/tree_r1
FIX_THREADS          ?= $(GRADE_THREADS)
FIX_TOP_THREADS      ?= $(GRADE_TOP_THREADS)
FIX_SIGNOFF_JOBS     ?= $(GRADE_SIGNOFF_JOBS)
FIX_BANK_SIGNOFF_OUT ?= build/signoff/dbp_bank_1g2_r1_full
FIX_TOP_SIGNOFF_OUT  ?= build/signoff/lenham_dbp_1g2_r1_full
FIX_BANK_CONFIG      := signoff/dbp_bank_1g2_r1.toml
FIX_TOP_CONFIG       := signoff/lenham_dbp_1g2_r1.toml
FIX_MEASURE_OUT      ?= build/measure_1g2_r1
FIX_VARIANTS         ?= build/fix_variants
FIX_HANDOFF          ?= build/handoff_1g2_r1
FIX_HANDOFF_WORK     ?= build/handoff_dev/work_1g2_r1

# The four-patch copy's RTL of each level (make fix-tree, tools/fix_fn.mk),
# the top's with the generated package of the metal revision first
FIX_BANK_SOURCES = $(patsubst %,$(FIX_TREE)/%,$(BANK_RTL))
FIX_TOP_SOURCES  = $(patsubst %,$(FIX_TREE)/%,$(REV_PKG) $(TOP_RTL) $(GRADE_REV_RTL))

# The metal revision that the copy's REVISION reads, as the top stage takes
# it: release 1.6's setting (tools/fix_fn.mk), and the copy's package written
# from it, whose content the stage's stamp reads
FIX_REV_FILE  = $(FIX_TREE)/$(REV_PKG)
FIX_REV_VALUE = 0x$(FIX_METAL_REVISION)

# The fix's make: the grade's make on the fix's folders, stage rules left out
FIX_MAKE = $(GRADE_MAKE) BANK_BUILD=$(FIX_BANK_BUILD) TOP_BUILD=$(FIX_TOP_BUILD) BANK_FIX=1 TOP_FIX=1 \
           TOP_RTL="$(FIX_TOP_SOURCES)" BANK_FIGURES=$(FIX_BANK_BUILD)/figures \
           TOP_ROUTED_PNG=$(FIX_TOP_BUILD)/lenham_dbp_1g2_r1_routed.png \
           BANK_SIGNOFF_RUN=$(FIX_BANK_SIGNOFF_OUT) TOP_SIGNOFF_OUT=$(FIX_TOP_SIGNOFF_OUT) \
           FLOW_THREADS=$(FIX_THREADS) TOP_THREADS=$(FIX_TOP_THREADS)

.PHONY: fix-bank-route fix-bank-gds fix-top-route fix-top-gds fix-synth fix-layouts \
        fix-bank-signoff-run fix-top-signoff-run fix-variants fix-base-gatesim fix-flat fix-least \
        fix-scan-hold fix-own-measure fix-rev-ties-routed fix-handoff fix-checks

# ------------------------------------------------------------------------------
# Bank stages: rewire, route, finish
# ------------------------------------------------------------------------------
FIX_BANK_ENV = DBP_GRADE=$(GRADE_NAME) FLOW_LEVEL=dbp_bank FLOW_BUILD=$(FIX_BANK_BUILD) FLOW_SDC=$(BANK_SDC) \
               FLOW_LEFS="$(MACRO_LEFS)" FLOW_LIBS="$(MACRO_LIBS)" FLOW_THREADS=$(FIX_THREADS) \
               FIX_START=$(FIX_BANK_START)
FIX_BANK_COMMON = flow/fix/common.tcl $(BANK_COMMON) flow/bank/route_setup.tcl

# $(call fix_stage,ENV,SCRIPT,FOLDER,LOG,THREADS): one stage, its log in
# FOLDER/LOG.log
define fix_stage
	@mkdir -p $(3)
	@echo "fix: flow/fix/$(2).tcl, log $(3)/$(4).log"
	@$(1) $(LAYPNR) -threads $(5) -exit flow/fix/$(2).tcl > $(3)/$(4).log 2>&1 || { tail -30 $(3)/$(4).log; exit 1; }
	@grep -E "^(fix|stage):" $(3)/$(4).log || true
endef

$(FIX_BANK_BUILD)/1_rewire.sum: $(FIX_BANK_START) FORCE
	$(call stamp_recipe,$(FIX_BANK_START) flow/fix/bank_1_rewire.tcl $(FIX_BANK_COMMON))

$(FIX_BANK_BUILD)/1_rewire.odb: $(FIX_BANK_BUILD)/1_rewire.sum
	$(call fix_stage,$(FIX_BANK_ENV),bank_1_rewire,$(FIX_BANK_BUILD),1_rewire,$(FIX_THREADS))

$(FIX_BANK_BUILD)/2_route.sum: $(FIX_BANK_BUILD)/1_rewire.odb FORCE
	$(call stamp_recipe,$(FIX_BANK_BUILD)/1_rewire.odb flow/fix/bank_2_route.tcl $(FIX_BANK_COMMON))

$(FIX_BANK_BUILD)/2_route.odb: $(FIX_BANK_BUILD)/2_route.sum
	$(call fix_stage,$(FIX_BANK_ENV),bank_2_route,$(FIX_BANK_BUILD),2_route,$(FIX_THREADS))

$(FIX_BANK_BUILD)/8_final.sum: $(FIX_BANK_BUILD)/2_route.odb FORCE
	$(call stamp_recipe,$(FIX_BANK_BUILD)/2_route.odb flow/fix/bank_3_finish.tcl $(FIX_BANK_COMMON))

$(FIX_BANK_BUILD)/8_final.odb: $(FIX_BANK_BUILD)/8_final.sum
	$(call fix_stage,$(FIX_BANK_ENV),bank_3_finish,$(FIX_BANK_BUILD),3_finish,$(FIX_THREADS))
	@cat $(FIX_BANK_BUILD)/8_final_report.txt

$(FIX_BANK_BUILD)/8_final.def $(FIX_BANK_BUILD)/8_final.v: $(FIX_BANK_BUILD)/8_final.odb

fix-bank-route: $(FIX_BANK_BUILD)/8_final.odb

# Views, GDS and the routed picture by the release's rules, in the fix's make
fix-bank-gds: fix-bank-route
	$(FIX_MAKE) bank-abstract bank-gds
	@mkdir -p doc/figures
	cp $(FIX_BANK_BUILD)/figures/dbp_bank_routed.png doc/figures/dbp_bank_1g2_r1_routed.png

# ------------------------------------------------------------------------------
# Top stages, with the fixed bank's views
# ------------------------------------------------------------------------------
FIX_BANK_VIEWS = $(FIX_BANK_BUILD)/abstract/dbp_bank.lef \
                 $(foreach corner,SS TT FF,$(FIX_BANK_BUILD)/abstract/dbp_bank_$(corner).lib)

FIX_TOP_ENV = DBP_GRADE=$(GRADE_NAME) TOP_BUILD=$(FIX_TOP_BUILD) TOP_NETLIST=$(FIX_TOP_BUILD)/synth/synth.v \
              TOP_SDC=$(TOP_SDC) \
              TOP_LIBS_SS="$(strip $(call top_libs,SS))" TOP_LIBS_TT="$(strip $(call top_libs,TT))" \
              TOP_LIBS_FF="$(strip $(call top_libs,FF))" \
              BANK_LEF=$(FIX_BANK_BUILD)/abstract/dbp_bank.lef BANK_LIB_SS=$(FIX_BANK_BUILD)/abstract/dbp_bank_SS.lib \
              BANK_LIB_TT=$(FIX_BANK_BUILD)/abstract/dbp_bank_TT.lib BANK_LIB_FF=$(FIX_BANK_BUILD)/abstract/dbp_bank_FF.lib \
              FIX_START=$(FIX_TOP_START) FIX_REV_VALUE=$(FIX_REV_VALUE)
FIX_TOP_COMMON = flow/fix/common.tcl $(TOP_SETUP) flow/top/route_setup.tcl $(TOP_SDC) $(FIX_BANK_VIEWS)

$(FIX_TOP_BUILD)/1_rewire.sum: $(FIX_TOP_START) FORCE
	@test -f $(FIX_REV_FILE) || { echo "fix: no $(FIX_REV_FILE) (make fix-tree)"; exit 1; }
	$(call stamp_recipe,$(FIX_TOP_START) $(FIX_REV_FILE) flow/fix/top_1_rewire.tcl $(FIX_TOP_COMMON))

$(FIX_TOP_BUILD)/1_rewire.odb: $(FIX_TOP_BUILD)/1_rewire.sum
	@mkdir -p $(FIX_TOP_BUILD)/reports $(FIX_TOP_BUILD)/logs
	$(call fix_stage,$(FIX_TOP_ENV),top_1_rewire,$(FIX_TOP_BUILD),1_rewire,$(FIX_TOP_THREADS))

$(FIX_TOP_BUILD)/2_route.sum: $(FIX_TOP_BUILD)/1_rewire.odb FORCE
	$(call stamp_recipe,$(FIX_TOP_BUILD)/1_rewire.odb flow/fix/top_2_route.tcl $(FIX_TOP_COMMON))

$(FIX_TOP_BUILD)/2_route.odb: $(FIX_TOP_BUILD)/2_route.sum
	$(call fix_stage,$(FIX_TOP_ENV),top_2_route,$(FIX_TOP_BUILD),2_route,$(FIX_TOP_THREADS))

$(FIX_TOP_BUILD)/8_final.sum: $(FIX_TOP_BUILD)/2_route.odb FORCE
	$(call stamp_recipe,$(FIX_TOP_BUILD)/2_route.odb flow/fix/top_3_finish.tcl $(FIX_TOP_COMMON))

$(FIX_TOP_BUILD)/8_final.odb: $(FIX_TOP_BUILD)/8_final.sum
	$(call fix_stage,$(FIX_TOP_ENV),top_3_finish,$(FIX_TOP_BUILD),3_finish,$(FIX_TOP_THREADS))
	@cat $(FIX_TOP_BUILD)/reports/8_final.txt

$(FIX_TOP_BUILD)/8_final.def $(FIX_TOP_BUILD)/8_final.v $(FIX_TOP_BUILD)/8_final.spef: $(FIX_TOP_BUILD)/8_final.odb

fix-top-route: fix-tree fix-bank-gds
	$(MAKE) --no-print-directory $(FIX_TOP_BUILD)/8_final.odb

fix-top-gds: fix-top-route
	@mkdir -p $(FIX_TOP_BUILD)/logs
	$(FIX_MAKE) top-gds
	cp $(FIX_TOP_BUILD)/lenham_dbp_1g2_r1_routed.png doc/figures/lenham_dbp_1g2_r1_routed.png

# ------------------------------------------------------------------------------
# The equivalence reference: the four-patch RTL resynthesised, each level by
# the release's synthesis recipe; the top against the fixed bank's view
# ------------------------------------------------------------------------------
fix-synth: fix-tree fix-bank-gds
	$(FIX_MAKE) BANK_RTL="$(FIX_BANK_SOURCES)" $(FIX_BANK_BUILD)/synth.v
	$(FIX_MAKE) $(FIX_TOP_BUILD)/synth/synth.v

fix-layouts: fix-bank-gds fix-top-gds fix-synth

# ------------------------------------------------------------------------------
# Whole sign-off runs, under the lock of every whole run
# ------------------------------------------------------------------------------
fix-bank-signoff-run:
	@for file in $(FIX_BANK_BUILD)/8_final.def $(FIX_BANK_BUILD)/dbp_bank.gds $(FIX_BANK_BUILD)/synth.v $(GRADE_BANK_BUILD)/8_final.def; do \
	    test -f $$file || { echo "fix-bank-signoff-run: $$file is missing (make fix-layouts, grade-layouts)"; exit 1; }; done
	$(call grade_signoff,dbp_bank_1g2_r1,$(FIX_BANK_CONFIG),$(FIX_BANK_SIGNOFF_OUT))

fix-top-signoff-run:
	@for file in $(FIX_TOP_BUILD)/8_final.def $(FIX_TOP_BUILD)/lenham_dbp.gds $(FIX_TOP_BUILD)/synth/synth.v \
	        $(GRADE_TOP_BUILD)/8_final.def $(FIX_BANK_SIGNOFF_OUT)/report.json; do \
	    test -f $$file || { echo "fix-top-signoff-run: $$file is missing (make fix-layouts, fix-bank-signoff-run)"; exit 1; }; done
	$(call grade_signoff,lenham_dbp_1g2_r1,$(FIX_TOP_CONFIG),$(FIX_TOP_SIGNOFF_OUT))

# ------------------------------------------------------------------------------
# Wrong variants of the fix: each on a copy of the fixed layout, each with a
# run of its own, each refused. The correct fix passes the same checks in its
# whole runs. Verdicts in FIX_VARIANTS/summary.txt.
# ------------------------------------------------------------------------------
FIX_VARIANT_JOBS ?= 4

# $(call fix_variant,NAME,DATABASE): the variant's DEF and netlist
define fix_variant
	@mkdir -p $(FIX_VARIANTS)
	VARIANT=$(1) VARIANT_DB=$(2) VARIANT_CHANGES=$(FIX_BANK_BUILD)/1_rewire_changes.txt VARIANT_OUT=$(FIX_VARIANTS)/$(1) \
	    $(LAYPNR) -threads 1 -exit flow/fix/variant.tcl > $(FIX_VARIANTS)/$(1).log 2>&1 \
	    || { tail -20 $(FIX_VARIANTS)/$(1).log; exit 1; }
	@grep "^fix:" $(FIX_VARIANTS)/$(1).log
endef

# $(call fix_variant_refused,NAME,CHECK,COMMAND,EXPECTED): COMMAND must
# fail, and its log must hold a line matching EXPECTED (grep -E), the refusal
# that the variant is built for; a crash, a missing file or another failure
# is not that refusal. Its lines and the verdict go to NAME.verdict.
define fix_variant_refused
	@if $(3) > $(FIX_VARIANTS)/$(1)_check.log 2>&1; then \
	    echo "fix-variants: FAIL variant $(1) passed $(2)" | tee $(FIX_VARIANTS)/$(1).verdict; exit 1; fi
	@grep -Eq -- '$(4)' $(FIX_VARIANTS)/$(1)_check.log || \
	    { echo "fix-variants: FAIL variant $(1) failed, but not by $(2) ('$(4)' not in its log)"; \
	      tail -n 8 $(FIX_VARIANTS)/$(1)_check.log; exit 1; }
	@{ grep -E -m 6 -- '$(4)' $(FIX_VARIANTS)/$(1)_check.log; \
	   echo "fix-variants: variant $(1) refused by $(2)"; } | tee $(FIX_VARIANTS)/$(1).verdict
endef

fix-variants:
	@test -f $(FIX_BANK_BUILD)/8_final.odb -a -f $(FIX_TOP_BUILD)/8_final.odb || { echo "fix-variants: make fix-layouts first"; exit 1; }
	$(call fix_variant,rev_bit1,$(FIX_TOP_BUILD)/8_final.odb)
	$(call fix_variant,wrong_bit,$(FIX_BANK_BUILD)/8_final.odb)
	$(call fix_variant,unstitched,$(FIX_BANK_BUILD)/8_final.odb)
	$(call fix_variant_refused,rev_bit1,equivalence,signoff run $(FIX_TOP_CONFIG) --only equiv -j $(FIX_VARIANT_JOBS) \
	    -D top_def=$(FIX_VARIANTS)/rev_bit1.def --out $(FIX_VARIANTS)/rev_bit1_signoff,fail registers: .*u_regs\.hrdata_q\[1\])
	$(call fix_variant_refused,wrong_bit,equivalence,signoff run $(FIX_BANK_CONFIG) --only equiv -j $(FIX_VARIANT_JOBS) \
	    -D bank_def=$(FIX_VARIANTS)/wrong_bit.def --out $(FIX_VARIANTS)/wrong_bit_signoff,fail registers: .*prd_code_q)
	$(call fix_variant_refused,unstitched,the chain trace,python3 scripts/measure_scan_chains.py $(FIX_VARIANTS)/unstitched.v \
	    dbp_bank $(FIX_VARIANTS)/unstitched_chains.json,spare flops with data off their tie on no chain)
	@cat $(FIX_VARIANTS)/*.verdict > $(FIX_VARIANTS)/summary.txt
	@echo "fix-variants: 3 of 3 wrong variants refused"

# ------------------------------------------------------------------------------
# The four-patch bench on release 1.5's layout netlists: the sign-off
# command's gate-level runs of each fix configuration on release 1.5's final
# DEF must fail (the new cases: DEAD_THR = 0 in the bank, REVISION = 1 at the
# top); the runs that fail are listed.
# ------------------------------------------------------------------------------
FIX_BASE_GATESIM := $(FIX_VARIANTS)/base_gatesim

# The run that must fail on each level's final netlist: the bank's DEAD_THR
# cases, the top's REVISION read
FIX_BASE_FAIL_bank = fail final/test=thresholds,then=dead_off
FIX_BASE_FAIL_top  = fail final/test=protocol,then=bank_off_regs

fix-base-gatesim:
	@mkdir -p $(FIX_BASE_GATESIM)
	@for level in bank top; do \
	    if [ $$level = bank ]; then config=$(FIX_BANK_CONFIG); arg="bank_def=$(GRADE_BANK_BUILD)/8_final.def"; \
	        expected="$(FIX_BASE_FAIL_bank)"; \
	    else config=$(FIX_TOP_CONFIG); arg="top_def=$(GRADE_TOP_BUILD)/8_final.def"; expected="$(FIX_BASE_FAIL_top)"; fi; \
	    if signoff run $$config --only gatesim -j $(FIX_VARIANT_JOBS) -D $$arg --out $(FIX_BASE_GATESIM)/$$level \
	        > $(FIX_BASE_GATESIM)/$$level.log 2>&1; then \
	        echo "fix-base-gatesim: FAIL the $$level's gate-level runs passed release 1.5's layout"; exit 1; fi; \
	    grep -F -q "$$expected" $(FIX_BASE_GATESIM)/$$level.log || \
	        { echo "fix-base-gatesim: FAIL the $$level failed, but not by '$$expected'"; tail -n 6 $(FIX_BASE_GATESIM)/$$level.log; exit 1; }; \
	    grep -E "^FAIL|^ +fail " $(FIX_BASE_GATESIM)/$$level.log | cut -c1-240; \
	    echo "fix-base-gatesim: the four-patch bench refused release 1.5's $$level layout ($$expected)"; \
	done

# ------------------------------------------------------------------------------
# Flat timing and the own checks on the fixed levels, by the grade's recipes
# ------------------------------------------------------------------------------
# $(call fix_runs,TARGET): stop unless both whole runs have finished
define fix_runs
	@for run in $(FIX_BANK_SIGNOFF_OUT) $(FIX_TOP_SIGNOFF_OUT); do \
	    test -f $$run/report.json || { echo "$(1): the fix's whole run $$run has not finished"; exit 1; }; \
	done
endef

FIX_FLAT := $(FIX_TOP_BUILD)/flat

fix-flat:
	$(call fix_runs,fix-flat)
	$(FIX_MAKE) top-flat TOP_FLAT=$(FIX_FLAT)
	@set -o pipefail; DBP_GRADE=$(GRADE_NAME) python3 scripts/measure_flat.py $(FIX_FLAT) | tee $(FIX_FLAT)/judged.txt

fix-least:
	$(call fix_runs,fix-least)
	$(MAKE) --no-print-directory grade-least GRADE_BANK_SIGNOFF_OUT=$(FIX_BANK_SIGNOFF_OUT) \
	    GRADE_TOP_SIGNOFF_OUT=$(FIX_TOP_SIGNOFF_OUT) GRADE_LEAST=build/flow/least_1g2_r1

fix-scan-hold:
	$(call fix_runs,fix-scan-hold)
	$(FIX_MAKE) scan-hold TOP_SCAN_HOLD=$(FIX_TOP_BUILD)/scan_hold

fix-own-measure:
	$(call fix_runs,fix-measure)
	$(FIX_MAKE) measure MEASURE_BANK_RUN=$(FIX_BANK_SIGNOFF_OUT) MEASURE_TOP_RUN=$(FIX_TOP_SIGNOFF_OUT) \
	    MEASURE_OUT=$(FIX_MEASURE_OUT)

# REVISION's ties in the fixed top's final netlist, read as release 1.6's
# setting, metal revision 1
fix-rev-ties-routed:
	@test -f $(FIX_TOP_BUILD)/8_final.v || { echo "fix-rev-ties-routed: make fix-top-gds first"; exit 1; }
	$(MAKE) --no-print-directory grade-rev-ties GRADE_REV_NETLIST=$(FIX_TOP_BUILD)/8_final.v \
	    GRADE_REV_DIR=$(GRADE_FN_DIR)/rev_ties_r1 GRADE_REV_VALUE=$(FIX_METAL_REVISION)

# ------------------------------------------------------------------------------
# Hand-off of the fixed grade: the release's rules on the fix's layouts and
# configurations; make handoff builds release 1.2's views and these. The
# manifest names the fix's stages for both levels' views (--fix).
# ------------------------------------------------------------------------------
fix-handoff: fix-tree
	$(FIX_MAKE) handoff-views HANDOFF=$(FIX_HANDOFF) HANDOFF_WORK=$(FIX_HANDOFF_WORK) \
	    HANDOFF_GRADE=$(GRADE_NAME) HANDOFF_BANK_CONFIG=$(FIX_BANK_CONFIG) \
	    HANDOFF_TOP_CONFIG=$(FIX_TOP_CONFIG) HANDOFF_TOP_ODB=$(FIX_TOP_BUILD)/8_final.odb \
	    HANDOFF_TOP_DEF=$(FIX_TOP_BUILD)/8_final.def HANDOFF_TOP_GDS=$(FIX_TOP_BUILD)/lenham_dbp.gds \
	    HANDOFF_MANIFEST_FLAGS=--fix

handoff: handoff-views fix-handoff

# ------------------------------------------------------------------------------
# The base the fix starts from is release 1.5's: each start database's
# sha256 equals the one that release 1.5's committed spare map records
# (doc/spares, generated from release 1.5's release run). A rebuilt base that
# differs by a byte is not the base whose masks the fix's metal fits.
# ------------------------------------------------------------------------------
.PHONY: fix-base-identity fix-base-identity-selftest fix-reset-x

fix-base-identity:
	@status=0; for level in bank top; do \
	    if [ $$level = bank ]; then db=$(FIX_BANK_START); else db=$(FIX_TOP_START); fi; \
	    want=$$(sed -n '2s/.*(sha256 \([0-9a-f]*\)).*/\1/p' doc/spares/spare_map_$$level.txt); \
	    have=$$(sha256sum $$db | cut -d' ' -f1); \
	    if [ -n "$$want" ] && [ "$$want" = "$$have" ]; then echo "fix-base-identity: $$db is release 1.5's ($$have)"; \
	    else echo "fix-base-identity: FAIL $$db is $$have, release 1.5's spare map records '$$want'"; status=1; fi; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Four-state reset check of the four-patch RTL, as grade-reset-x on the
# grade's copy: the flag has no reset and loads from its input every cycle.
# The copy's generated package of the metal revision is read first.
# ------------------------------------------------------------------------------
fix-reset-x: fix-tree
	$(MAKE) --no-print-directory reset-x RESET_X_BUILD=$(GRADE_FN_DIR)/reset_x_r1 \
	    POPPY_RTL="$(GRADE_RESET_X_TIES) $(patsubst %,$(FIX_TREE)/%,$(REV_PKG) $(POPPY_RTL) $(GRADE_REV_RTL))"

# ------------------------------------------------------------------------------
# Release 1.6's checks in make signoff: what needs no whole run first, beside
# the other releases' whole runs, then the two whole runs, then what reads
# them. The own measurements of the fix (tools/fix_measure.mk) close it.
# ------------------------------------------------------------------------------
fix-checks: fix-base-identity fix-base-identity-selftest fix-reset-x fix-variants fix-base-gatesim fix-rev-ties-routed \
            fix-bank-signoff-run fix-top-signoff-run fix-flat fix-least fix-scan-hold fix-own-measure \
            fix-metal-measure metal-selftest

# Bad input: the fixed bank's database in place of release 1.5's must fail.
fix-base-identity-selftest:
	@mkdir -p $(FIX_VARIANTS)
	@if $(MAKE) --no-print-directory fix-base-identity FIX_BANK_START=$(FIX_BANK_BUILD)/8_final.odb > $(FIX_VARIANTS)/identity_selftest.log 2>&1; then \
	    echo "fix-base-identity-selftest: FAIL the check passed the fixed bank as release 1.5's"; exit 1; fi
	@grep "FAIL" $(FIX_VARIANTS)/identity_selftest.log | head -n 1
	@echo "fix-base-identity-selftest: the check refused the fixed bank's database"

# ------------------------------------------------------------------------------
# The spare checks of tools/fix_measure.mk on the fixed levels: chains and
# flush through the flag, the spare map with each spare used or unused, the
# reach over the unused spares (reported, not judged), the routed pictures
# with the spares marked, and the mask list against release 1.5's GDS. The
# pictures go to doc/figures and the maps to doc/spares/revision_1.
# ------------------------------------------------------------------------------
.PHONY: fix-metal-measure

fix-metal-measure:
	$(call fix_runs,fix-metal-measure)
	$(MAKE) --no-print-directory metal-measure METAL_MODE=fix METAL_BANK_BUILD=$(FIX_BANK_BUILD) \
	    METAL_TOP_BUILD=$(FIX_TOP_BUILD) METAL_BANK_RUN=$(FIX_BANK_SIGNOFF_OUT) METAL_TOP_RUN=$(FIX_TOP_SIGNOFF_OUT) \
	    METAL_OUT=$(FIX_MEASURE_OUT)/metal
	@mkdir -p doc/figures doc/spares/revision_1
	cp $(FIX_MEASURE_OUT)/metal/dbp_bank_spares.png doc/figures/dbp_bank_1g2_r1_spares.png
	cp $(FIX_MEASURE_OUT)/metal/lenham_dbp_spares.png doc/figures/lenham_dbp_1g2_r1_spares.png
	cp $(FIX_MEASURE_OUT)/metal/spare_map_bank.txt $(FIX_MEASURE_OUT)/metal/spare_map_top.txt doc/spares/revision_1/
