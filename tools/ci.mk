# ==============================================================================
# ci.mk : continuous integration, make include
# ==============================================================================
#
#   make ci                       the README's test command (Makefile): every
#                                 check below, side by side (see Schedule)
#   make ci-grade                 the 1.2 GHz grade's flow, proof and early runs
#   make bank-equivalence         release bank, global placement, against its RTL
#   make grade-bank-equivalence   grade bank, placement, against its RTL
#   make top-ci-early             early sign-off of a top with black-box banks
#   make grade-top-ci-early       the same for the grade, from the four-patch copy
#   make grade-rtl-signoff        lock, design, bench and coverage of both grade
#                                 levels (grade-bank-rtl-signoff, grade-top-rtl-signoff)
#   make grade-top-mutants        mutants of lenham_dbp_1g2 (grade-bank-mutants:
#                                 of dbp_bank_1g2)
#   make ci-wide                  release 1.7's bank through placement, its
#                                 proof, floorplan check and early run, and the
#                                 tie check of a synthesised wide top

# ------------------------------------------------------------------------------
# Schedule of make ci
# ------------------------------------------------------------------------------
# make ci first makes what several jobs read (CI_SHARED), then runs two
# makes side by side, each with its jobs' threads pinned:
#   the bench lane: the model's self-test, the reset check and the own bench
#     builds and runs (CI_BENCH), CI_BENCH_JOBS jobs at one thread each. Each
#     bench build spends most of its time on one large C++ file, on one core,
#     and the C++ compiles of a build take their slots from the lane's jobs.
#   the checks lane: the chains of the flows first (CI_FLOWS), then every
#     other check, CI_JOBS jobs at CI_THREADS threads each (sign-off runs,
#     synthesis, layout stages, proofs).
# So at most CI_BENCH_JOBS + CI_JOBS x CI_THREADS = 3 + 4 x 3 = 15 cores are
# busy. Each make prints a target's output whole when it ends
# (--output-sync) and goes on after a failure (--keep-going); make ci fails
# when either lane fails.
CI_BENCH_JOBS ?= 3
CI_JOBS       ?= 4
CI_THREADS    ?= 3
CI_FLAGS       = --no-print-directory --output-sync=target --keep-going \
                 SIGNOFF_JOBS=$(CI_THREADS) FLOW_THREADS=$(CI_THREADS) EQ_THREADS=$(CI_THREADS) \
                 GRADE_THREADS=$(CI_THREADS) BENCH_THREADS=1 GRADE_FN_JOBS=$(CI_THREADS)

# What several jobs read: the SRAM views, the patched copies, the bench's
# clock gate and tie cell models
CI_SHARED      = macro-libs eco-tree grade-tree fix-tree wide-tree $(CELL_MODELS) $(GRADE_TIE_MODELS)

# The function checks by the sign-off command (Makefile, ci-function): the
# six levels of the three products, each on its product's copy
CI_SIGNOFF     = wide-rtl-signoff mutants rtl-signoff grade-rtl-signoff

# The bench lane, the three bench builds first: the 1.1 GHz product's own
# bench with the probes on its copy (eco-bench, the designs' runs and the
# mend's further runs) and the probes' self-tests on the committed RTL; the
# 1.1 GHz product's reset check on its copy; the grade's own benches (release 1.5's copy, and the four-patch
# copy, whose RTL the grade is laid out from), their self-tests and the
# reset check of the four-patch copy; the wide product's; and each
# product's new bench tests on the unmended engines (tools/engines.mk)
CI_BENCH       = eco-bench bench-bypass-selftest bench-inop-selftest bench-gate-selftest \
                 model-test macro-lib-test release-reset-x reset-x-selftest \
                 grade-bench grade-bench-selftest grade-reset-x \
                 fix-bench fix-bench-selftest \
                 $(WIDE_FN_CI_BENCH) $(ENGINES_SELFTESTS)

# The checks lane's chains: each bank through placement and the top's
# synthesis with black-box banks. A make starts the next step of a chain only
# when its walk over the goals comes back to it, so a first make runs them;
# the second takes them as made (-o), and the jobs that read them start at
# once.
CI_FLOWS       = $(BANK_BUILD)/3_global_place.odb $(BANK_BUILD)/4_place.odb grade-bank-place wide-bank-place \
                 $(TOP_CI_BUILD)/synth.v

# Started first in the checks lane, as make takes its goals in order: the
# longest jobs (the tops' mutants, the grade's and the wide product's banks'
# mutants, the own mutants of the grade's BANK_OFF delay and REVISION and of
# the four-patch copy's DEAD_THR flag, each bank's early run). In CI of
# commit 6b4f4ab the wide product's top mutants and function checks, last
# in the list, ended last (20 min 57 s with other runs loading the machine);
# they now start first.
CI_FIRST       = wide-top-mutants top-mutants grade-top-mutants grade-bank-mutants wide-bank-mutants \
                 grade-mutants fix-mutants bank-early grade-bank-early wide-bank-early

.PHONY: ci-lanes ci-bench-lane ci-checks-lane

ci-lanes: ci-bench-lane ci-checks-lane

ci-bench-lane:
	$(MAKE) $(CI_FLAGS) --jobs=$(CI_BENCH_JOBS) $(CI_BENCH)

ci-checks-lane:
	$(MAKE) $(CI_FLAGS) --jobs=$(CI_JOBS) $(CI_FLOWS)
	$(MAKE) $(CI_FLAGS) --jobs=$(CI_JOBS) $(addprefix -o ,$(CI_FLOWS)) $(CI_FIRST) $(CI_SIGNOFF) ci-flow ci-grade ci-wide

# ------------------------------------------------------------------------------
# Equivalence proof of a placed bank
# ------------------------------------------------------------------------------
# gatesyn writes the RTL as a word-level reference; laypnr writes the netlist
# of the bank's database (scan flops swapped and stitched); eqcheck proves
# them equal in functional mode. eqcheck refuses a path through a symbolic
# link, so EQ_ROOT is the real path of build/eq; each proof has a folder of
# its own below it.

EQCHECK       ?= eqcheck
EQ_THREADS    ?= 4
EQ_ROOT        = $(realpath build)/eq
EQ_LIBS_SS     = $(foreach vt,RVT LVT SLVT, \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# The bank's RTL that the proof reads: the product's copy, from which its
# bank is built (the 1.1 GHz product's by default)
EQ_BANK_FILES  = rtl/common/dbp_clock_gate.sv rtl/common/dbp_sync.sv $(sort $(wildcard rtl/bank/*.sv))
EQ_BANK_RTL    = $(patsubst %,$(ECO_TREE)/%,$(EQ_BANK_FILES))

# $(call bank_equivalence,DATABASE,NAME): prove the netlist of DATABASE equal
# to the bank's RTL in build/eq/NAME, with the hints of synthesis beside
# DATABASE (its folder's stages/).
define bank_equivalence
	@mkdir -p build/eq/$(2)/in
	$(GATESYN) ref --top dbp_bank --remove-port tst_scan_out \
	  $(foreach lib,$(EQ_LIBS_SS) $(MACRO_LIBS),--lib $(lib)) \
	  --findings build/eq/$(2)/in/ref.findings -o build/eq/$(2)/in/ref.v $(EQ_BANK_RTL) \
	  > build/eq/$(2)/ref.log 2>&1
	echo "read_db $(1); write_verilog build/eq/$(2)/placed.v" > build/eq/$(2)/write_netlist.tcl
	$(LAYPNR) -exit build/eq/$(2)/write_netlist.tcl > build/eq/$(2)/write_netlist.log 2>&1
	python3 scripts/drop_scan_outputs.py dbp_bank build/eq/$(2)/placed.v build/eq/$(2)/in/net.v
	tclsh tools/eqcheck_job.tcl $(EQ_ROOT)/$(2) $(realpath $(dir $(1)))/stages $(EQ_THREADS) \
	  $(foreach lib,$(EQ_LIBS_SS) $(MACRO_LIBS),$(realpath $(lib))) > build/eq/$(2)/job.yaml
	cd $(EQ_ROOT)/$(2) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || \
	  { tail -n 20 eqcheck.log; echo "equivalence: FAIL $(1)"; exit 1; }
	@tail -n 1 build/eq/$(2)/eqcheck.log
endef

.PHONY: bank-equivalence grade-bank-equivalence

# Release bank: the last stage of bank-ci
bank-equivalence: $(BANK_BUILD)/3_global_place.odb $(MACRO_LIBS)
	$(call bank_equivalence,$(BANK_BUILD)/3_global_place.odb,bank)
	@echo "equivalence: PASS (placed dbp_bank netlist against its RTL, functional mode)"

# Grade bank: its last CI stage, placement; against the four-patch copy's RTL
grade-bank-equivalence: EQ_BANK_RTL = $(patsubst %,$(FIX_TREE)/%,$(EQ_BANK_FILES))
grade-bank-equivalence: grade-bank-place $(MACRO_LIBS)
	$(call bank_equivalence,$(GRADE_BANK_BUILD)/4_place.odb,bank_1g2)
	@echo "equivalence: PASS (placed dbp_bank_1g2 netlist against its RTL, functional mode)"

# ------------------------------------------------------------------------------
# Top level for CI: synthesised with the banks as black boxes, no views needed
# ------------------------------------------------------------------------------
TOP_CI_BUILD  := build/flow/top_ci
TOP_CI_FILES   = $(TOP_RTL) $(filter %rtl/bank/dbp_bank.sv,$(BANK_RTL))
TOP_CI_CONFIG := signoff/lenham_dbp.toml

.PHONY: top-ci-synth top-ci-early

top-ci-synth: $(TOP_CI_BUILD)/synth.v

$(TOP_CI_BUILD)/synth.v: $(TOP_CI_FILES) tools/synth.tcl constraints/lenham_dbp.sdc
	@mkdir -p $(TOP_CI_BUILD)
	SYNTH_FILES="$(TOP_CI_FILES)" SYNTH_SDC=constraints/lenham_dbp.sdc SYNTH_MACRO_LIBS="" \
	SYNTH_BLACKBOX=dbp_bank SYNTH_THREADS=$(FLOW_THREADS) \
	$(GATESYN) tools/synth.tcl lenham_dbp $(TOP_CI_BUILD) > $(TOP_CI_BUILD)/synth.log 2>&1 \
	    || { tail -30 $(TOP_CI_BUILD)/synth.log; exit 1; }

top-ci-early: $(TOP_CI_BUILD)/synth.v
	signoff run $(TOP_CI_CONFIG) -j $(FLOW_THREADS) --early $(TOP_CI_BUILD)/synth.v --out $(TOP_CI_BUILD)/early

# ------------------------------------------------------------------------------
# Function checks by the sign-off command, one make target a level, so that
# the levels run side by side (Makefile: rtl-signoff, mutants)
# ------------------------------------------------------------------------------
.PHONY: signoff-lock bank-rtl-signoff top-rtl-signoff bank-mutants top-mutants

signoff-lock:
	signoff lock

# The 1.1 GHz product's levels: their designs name its copy (make eco-tree)
bank-rtl-signoff: eco-tree
	signoff run -j $(SIGNOFF_JOBS) signoff/dbp_bank.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/dbp_bank_rtl

top-rtl-signoff: eco-tree
	signoff run -j $(SIGNOFF_JOBS) signoff/lenham_dbp.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/lenham_dbp_rtl

bank-mutants: eco-tree
	signoff run -j $(SIGNOFF_JOBS) signoff/dbp_bank.toml --only mutants --out $(SIGNOFF_OUT)/dbp_bank_mutants

top-mutants: eco-tree
	signoff run -j $(SIGNOFF_JOBS) signoff/lenham_dbp.toml --only mutants --out $(SIGNOFF_OUT)/lenham_dbp_mutants

# ------------------------------------------------------------------------------
# 1.2 GHz speed grade (tools/grade.mk)
# ------------------------------------------------------------------------------
# The grade's bank through placement, its proof, its floorplan check and its
# early run; the grade's top from the four-patch copy with black-box banks
# and its early run; the design check of both grade levels. An early run
# reads no [frozen] start (the 1.1 GHz product's final DEFs), so CI builds
# no layout of that product.
#
# Both grade levels' RTL, bench and model are the four-patch copy at metal
# revision 01 (build/grade/tree_r1, tools/fix_fn.mk), whose bank RTL differs
# from the 1.1 GHz product's (rtl/bank/dbp_bank.sv, eco/revision_1.patch):
# so each level has its lock, design, bench and coverage (grade-rtl-signoff)
# and its mutants (grade-bank-mutants, grade-top-mutants), beside the own
# mutants of the BANK_OFF delay and REVISION on release 1.5's copy
# (grade-mutants) and of the DEAD_THR flag and REVISION on the four-patch
# copy (fix-mutants). The own benches, the bench cases on earlier RTL and
# the reset check run in the bench lane. The check of REVISION's tie cells,
# at the grade's setting FIX_METAL_REVISION, runs on the synthesis of
# grade-top-ci-early. Every check here needs the sources alone: the
# configurations' synthesis, layout, GDS and bank report files, which CI
# does not build, are read only by checks left out by --only.

GRADE_TOP_CI_BUILD := build/flow/top_ci_1g2

.PHONY: ci-grade grade-bank-check grade-bank-early grade-top-ci-early grade-design grade-rtl-signoff \
        grade-bank-rtl-signoff grade-top-rtl-signoff grade-bank-mutants grade-top-mutants

ci-grade: grade-bank-place grade-bank-equivalence grade-bank-check grade-bank-early \
          grade-top-ci-early grade-design

# The grade's make reads the SRAM views that this make builds.
grade-bank-place: $(MACRO_LIBS)

# The release's floorplan check on the grade's 4_place.def; -o keeps the
# grade's make from taking the stages up again.
grade-bank-check: grade-bank-place
	$(GRADE_MAKE) bank-check -o $(GRADE_BANK_BUILD)/4_place.odb

grade-bank-early: grade-bank-place
	signoff run signoff/dbp_bank_1g2.toml -j $(FLOW_THREADS) --early $(GRADE_BANK_BUILD)/4_place.def \
	    --out $(GRADE_BANK_BUILD)/early

# top-ci-early in the grade's make: the four-patch top RTL (TOP_RTL),
# DBP_GRADE for the SDC, the grade's configuration and a folder of its own;
# then the check of REVISION's tie cells on that synthesis (tools/grade_fn.mk)
grade-top-ci-early: fix-tree
	$(GRADE_MAKE) top-ci-early TOP_CI_BUILD=$(GRADE_TOP_CI_BUILD) TOP_CI_CONFIG=signoff/lenham_dbp_1g2.toml
	$(MAKE) --no-print-directory grade-rev-ties GRADE_REV_NETLIST=$(GRADE_TOP_CI_BUILD)/synth.v

grade-design: fix-tree
	signoff run -j 1 signoff/dbp_bank_1g2.toml --only design --out $(SIGNOFF_OUT)/dbp_bank_1g2_design
	signoff run -j 1 signoff/lenham_dbp_1g2.toml --only design --out $(SIGNOFF_OUT)/lenham_dbp_1g2_design

# The grade levels' function checks by the sign-off command, on the
# four-patch copy
grade-rtl-signoff: grade-bank-rtl-signoff grade-top-rtl-signoff

grade-bank-rtl-signoff: fix-tree
	signoff run -j $(SIGNOFF_JOBS) signoff/dbp_bank_1g2.toml --only lock,design,bench,coverage \
	    --out $(SIGNOFF_OUT)/dbp_bank_1g2_rtl

grade-top-rtl-signoff: fix-tree
	signoff run -j $(SIGNOFF_JOBS) signoff/lenham_dbp_1g2.toml --only lock,design,bench,coverage \
	    --out $(SIGNOFF_OUT)/lenham_dbp_1g2_rtl

grade-bank-mutants: fix-tree
	signoff run -j $(SIGNOFF_JOBS) signoff/dbp_bank_1g2.toml --only mutants --out $(SIGNOFF_OUT)/dbp_bank_1g2_mutants

grade-top-mutants: fix-tree
	signoff run -j $(SIGNOFF_JOBS) signoff/lenham_dbp_1g2.toml --only mutants --out $(SIGNOFF_OUT)/lenham_dbp_1g2_mutants

# ------------------------------------------------------------------------------
# Release 1.7, the 1.1 GHz product in the wide tile slot (tools/wide.mk)
# ------------------------------------------------------------------------------
# The wide bank through placement, its equivalence to the four-patch copy's
# bank RTL, its floorplan check (with the raised-macro bad input) and its
# early run; the check of REVISION's ties, expected 0, on a wide top
# synthesised with black-box banks. The derivative's function checks by the
# sign-off command (wide-rtl-signoff, wide-bank-mutants, wide-top-mutants)
# run above with the other levels', its own bench, the model's self-test on
# the revision setting, the bench's REVISION read on release 1.6's RTL and
# its reset check in the bench lane (tools/wide_fn.mk, WIDE_FN_CI_BENCH).
.PHONY: ci-wide wide-bank-equivalence

ci-wide: wide-bank-place wide-bank-equivalence wide-bank-check wide-bank-early wide-top-ci-rev-ties

# The proof reads the copy's bank RTL, which the derivative's bank is built from.
wide-bank-equivalence: EQ_BANK_RTL = $(patsubst %,$(WIDE_TREE)/%,rtl/common/dbp_clock_gate.sv rtl/common/dbp_sync.sv \
                                         $(sort $(wildcard rtl/bank/*.sv)))
wide-bank-equivalence: wide-bank-place $(MACRO_LIBS)
	$(call bank_equivalence,$(WIDE_BANK_BUILD)/4_place.odb,bank_wide)
	@echo "equivalence: PASS (placed dbp_bank_wide netlist against its RTL, functional mode)"
