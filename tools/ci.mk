# ==============================================================================
# ci.mk : CI equivalence proof and early top synthesis, make include
# ==============================================================================
#
# gatesyn writes the RTL as a word-level reference; laypnr writes the netlist
# of the last CI stage (global placement, scan flops swapped and stitched);
# eqcheck proves them equal in functional mode. Paths are made real because
# eqcheck refuses a path through a symbolic link.

EQCHECK       ?= eqcheck
EQ_THREADS    ?= 4
EQ_DIR         = $(realpath build)/eq/bank
EQ_LIBS_SS     = $(foreach vt,RVT LVT SLVT, \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQ_BANK_RTL    = rtl/common/dbp_clock_gate.sv rtl/common/dbp_sync.sv $(sort $(wildcard rtl/bank/*.sv))

.PHONY: bank-equivalence

bank-equivalence: $(BANK_BUILD)/3_global_place.odb $(MACRO_LIBS)
	@mkdir -p build/eq/bank/in
	$(GATESYN) ref --top dbp_bank --remove-port tst_scan_out \
	  $(foreach lib,$(EQ_LIBS_SS) $(MACRO_LIBS),--lib $(lib)) \
	  --findings build/eq/bank/in/ref.findings -o build/eq/bank/in/ref.v $(EQ_BANK_RTL) \
	  > build/eq/bank/ref.log 2>&1
	echo "read_db $(BANK_BUILD)/3_global_place.odb; write_verilog build/eq/bank/placed.v" \
	  > build/eq/bank/write_netlist.tcl
	$(LAYPNR) -exit build/eq/bank/write_netlist.tcl > build/eq/bank/write_netlist.log 2>&1
	python3 scripts/drop_scan_outputs.py dbp_bank build/eq/bank/placed.v build/eq/bank/in/net.v
	tclsh tools/eqcheck_job.tcl $(EQ_DIR) $(realpath $(BANK_BUILD))/stages $(EQ_THREADS) \
	  $(foreach lib,$(EQ_LIBS_SS) $(MACRO_LIBS),$(realpath $(lib))) > build/eq/bank/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || \
	  { tail -n 20 eqcheck.log; echo "equivalence: FAIL"; exit 1; }
	@tail -n 1 build/eq/bank/eqcheck.log
	@echo "equivalence: PASS (placed dbp_bank netlist against its RTL, functional mode)"

# ------------------------------------------------------------------------------
# Top level for CI: synthesised with the banks as black boxes, no views needed
# ------------------------------------------------------------------------------
TOP_CI_BUILD  := build/flow/top_ci
TOP_CI_FILES   = $(TOP_RTL) rtl/bank/dbp_bank.sv

.PHONY: top-ci-synth top-ci-early

top-ci-synth: $(TOP_CI_BUILD)/synth.v

$(TOP_CI_BUILD)/synth.v: $(TOP_CI_FILES) tools/synth.tcl constraints/lenham_dbp.sdc
	@mkdir -p $(TOP_CI_BUILD)
	SYNTH_FILES="$(TOP_CI_FILES)" SYNTH_SDC=constraints/lenham_dbp.sdc SYNTH_MACRO_LIBS="" \
	SYNTH_BLACKBOX=dbp_bank SYNTH_THREADS=$(FLOW_THREADS) \
	$(GATESYN) tools/synth.tcl lenham_dbp $(TOP_CI_BUILD) > $(TOP_CI_BUILD)/synth.log 2>&1 \
	    || { tail -30 $(TOP_CI_BUILD)/synth.log; exit 1; }

top-ci-early: $(TOP_CI_BUILD)/synth.v
	signoff run signoff/lenham_dbp.toml --early $(TOP_CI_BUILD)/synth.v --out $(TOP_CI_BUILD)/early

# ------------------------------------------------------------------------------
# Release 1.2 ECO: the patched copy (tools/eco.mk) judged by the sign-off
# command's design and bench checks, beside the release 1.1 sources
# ------------------------------------------------------------------------------
.PHONY: eco-rtl-signoff

ci-function: eco-rtl-signoff

eco-rtl-signoff: eco-tree
	signoff run -j $(SIGNOFF_JOBS) signoff/lenham_dbp_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/lenham_dbp_eco_rtl
