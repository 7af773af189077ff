# ==============================================================================
# measure.mk : the project's own measurements on the final layouts
# ==============================================================================
#
#   make measure            every measurement on one pair of runs, then the summary
#   make measure-selftest   each script on a bad or truncated input, which it must refuse
#   make measure-record     a run record's figures from the summary
#   make measure-flat-selftest MEASURE_FLAT=DIR
#                           the flat timing verdict (scripts/measure_flat.py)
#                           on a flat timing folder and on bad copies of it
#
# Inputs: the bank's and the top's whole sign-off runs, or a copy of them:
#   make measure MEASURE_BANK_RUN=DIR MEASURE_TOP_RUN=DIR MEASURE_OUT=DIR
# measure-pair takes the two runs only when the top's run read the bank GDS
# that the bank's run read (sha256 in each report.json), and writes the bank
# LEF that the top's run read; 'measure' stops there on a mismatch.
#
# One target a measurement; each prints 'MEASURE name value unit limit
# PASS|FAIL' and keeps its log in MEASURE_OUT/NAME.log:
#
#   measure-pair                              the two runs share one bank layout
#   measure-chains-bank  measure-chains-top   scan chains traced in the final netlist
#   measure-flush-bank   measure-flush-top    scan shift flush in Verilator
#   measure-slvt-bank    measure-slvt-top     SLVT share of standard cells
#   measure-utilization                       bank cells, taps and macros over its die
#   measure-channels                          gaps between stacked banks at the top
#   measure-power                             idle over full-load standard-cell power, whole block
#   measure-skew-ss      measure-skew-ff      clock insertion and skew across the levels
#   measure-sram-paths                        functional SRAM path group of the bank, setup at SS
#
# 'measure' writes MEASURE_OUT/summary.txt: the commit at its start, both
# run folders and every MEASURE line. It runs every target above but
# measure-sram-paths, which a release adds by MEASURE_MORE (release 1.7,
# make wide-measure); releases 1.2 to 1.6 read that figure from the bank
# flow's final report.
#
# DBP_GRADE names the speed grade of the two runs, as for the constraints:
# unset or 1g1, the 1.1 GHz product (909 ps, make release-measure); 1g2,
# the 1.2 GHz grade (833 ps, make grade-measure); wide, the wide product
# (909 ps, make wide-measure). The
# pairing takes only that grade's sign-off configurations, the power benches
# run at its period, and the skew limit is its own (45 ps, 41 ps or 45 ps);
# the other limits are the same in all three.
#
#   make measure-sram-selftest   the SRAM path verdict on a truncated SPEF and
#                                on a slack below its limit

MEASURE_OUT      ?= build/measure
MEASURE_THREADS  ?= 3
MEASURE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

ifneq ($(filter-out 1 2 3 4,$(MEASURE_THREADS)),)
$(error MEASURE_THREADS is $(MEASURE_THREADS): 1 to 4 on this shared machine)
endif
export MEASURE_THREADS

# One layout of each level: its whole sign-off run (layout/final.v and
# final.def are written there from the flow's 8_final.def)
MEASURE_BANK_RUN ?= build/signoff/dbp_bank_full
MEASURE_TOP_RUN  ?= build/signoff/lenham_dbp_full
MEASURE_BANK_V   := $(MEASURE_BANK_RUN)/layout/final.v
MEASURE_BANK_DEF := $(MEASURE_BANK_RUN)/layout/final.def
MEASURE_TOP_V    := $(MEASURE_TOP_RUN)/layout/final.v
MEASURE_TOP_DEF  := $(MEASURE_TOP_RUN)/layout/final.def
MEASURE_BANK_LEF := $(MEASURE_OUT)/runs/dbp_bank.lef

# The bench's clock gate cell model (tb/bench.mk)
MEASURE_CLOCK_GATE ?= $(CELL_MODELS)

MEASURE_MACROS   := fakeram_256x64 fakeregfile_128x64
MEASURE_KIT_LEFS := $(MEASURE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(MEASURE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MEASURE_RAM_LEFS := $(foreach macro,$(MEASURE_MACROS),$(MEASURE_PLATFORM)/lef/$(macro).lef)
MEASURE_RAM_LIBS := $(foreach macro,$(MEASURE_MACROS),build/lib/$(macro).lib)

# $(call measure_libs,CORNER): the kit's views that sign-off reads, all three Vt
MEASURE_RELEASES := AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib
measure_libs = $(foreach vt,RVT LVT SLVT,$(foreach release,$(MEASURE_RELEASES), \
                 $(MEASURE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst _,_$(vt)_$(1)_nldm_,$(release))))

MEASURE_OPENROAD := openroad -no_init -exit -threads 1
MEASURE_STA      := sta -no_init -exit -threads 1
MEASURE_PYTHON   := python3

# $(call measure_run,NAME,COMMAND): run, keep the log, pass the exit code on
define measure_run
	@mkdir -p $(MEASURE_OUT)
	@echo "== $(1)"
	@set -o pipefail; $(2) 2>&1 | tee $(MEASURE_OUT)/$(1).log | grep -E '^(MEASURE|INFO |Error)'
endef

.PHONY: measure measure-selftest measure-pair measure-chains-bank measure-chains-top measure-flush-bank \
        measure-flush-top measure-slvt-bank measure-slvt-top measure-utilization \
        measure-channels measure-power measure-skew-ss measure-skew-ff

# ------------------------------------------------------------------------------
# The pair of runs
# ------------------------------------------------------------------------------
measure-pair:
	$(call measure_run,pair,$(MEASURE_PYTHON) scripts/measure_runs.py \
	    $(MEASURE_BANK_RUN) $(MEASURE_TOP_RUN) $(MEASURE_OUT)/runs)

# ------------------------------------------------------------------------------
# Scan chains and flush
# ------------------------------------------------------------------------------
measure-chains-bank:
	$(call measure_run,chains_bank,$(MEASURE_PYTHON) scripts/measure_scan_chains.py \
	    $(MEASURE_BANK_V) dbp_bank $(MEASURE_OUT)/chains_dbp_bank.json)

measure-chains-top:
	$(call measure_run,chains_top,$(MEASURE_PYTHON) scripts/measure_scan_chains.py \
	    $(MEASURE_TOP_V) lenham_dbp $(MEASURE_OUT)/chains_lenham_dbp.json --bank $(MEASURE_BANK_V))

measure-flush-bank: measure-chains-bank
	$(call measure_run,flush_bank,$(MEASURE_PYTHON) scripts/measure_scan_flush.py dbp_bank \
	    $(MEASURE_OUT)/chains_dbp_bank.json $(MEASURE_OUT)/flush_dbp_bank $(MEASURE_BANK_V))

measure-flush-top: measure-chains-top
	$(call measure_run,flush_top,$(MEASURE_PYTHON) scripts/measure_scan_flush.py lenham_dbp \
	    $(MEASURE_OUT)/chains_lenham_dbp.json $(MEASURE_OUT)/flush_lenham_dbp $(MEASURE_TOP_V) $(MEASURE_BANK_V))

# ------------------------------------------------------------------------------
# Netlist and floorplan figures
# ------------------------------------------------------------------------------
measure-slvt-bank:
	$(call measure_run,slvt_bank,$(MEASURE_PYTHON) scripts/measure_slvt.py $(MEASURE_BANK_V) dbp_bank)

measure-slvt-top:
	$(call measure_run,slvt_top,$(MEASURE_PYTHON) scripts/measure_slvt.py $(MEASURE_TOP_V) lenham_dbp)

measure-utilization:
	$(call measure_run,utilization,MEASURE_LEFS="$(MEASURE_KIT_LEFS) $(MEASURE_RAM_LEFS)" \
	    MEASURE_DEF=$(MEASURE_BANK_DEF) $(MEASURE_OPENROAD) scripts/measure_utilization.tcl)

# The bank's LEF as the top's run read it, written by measure-pair
measure-channels: measure-pair
	$(call measure_run,channels,MEASURE_LEFS="$(MEASURE_KIT_LEFS) $(MEASURE_BANK_LEF)" \
	    MEASURE_DEF=$(MEASURE_TOP_DEF) $(MEASURE_OPENROAD) scripts/measure_channels.tcl)

# ------------------------------------------------------------------------------
# Power and clocks
# ------------------------------------------------------------------------------
measure-power: $(MEASURE_CLOCK_GATE)
	$(call measure_run,power,$(MEASURE_PYTHON) scripts/measure_power.py $(MEASURE_OUT)/power \
	    $(MEASURE_BANK_RUN) $(MEASURE_TOP_RUN) $(MEASURE_CLOCK_GATE))

# The top's run joins when it has a netlist; otherwise the bank alone
measure_skew = MEASURE_CORNER=$(1) MEASURE_LIBS="$(strip $(call measure_libs,$(1)) $(MEASURE_RAM_LIBS))" \
               MEASURE_BANK=$(MEASURE_BANK_RUN) \
               $(if $(wildcard $(MEASURE_TOP_V)),MEASURE_TOP=$(MEASURE_TOP_RUN)) \
               $(MEASURE_STA) scripts/measure_clock_skew.tcl

measure-skew-ss:
	$(call measure_run,skew_ss,$(call measure_skew,SS))

measure-skew-ff:
	$(call measure_run,skew_ff,$(call measure_skew,FF))

# ------------------------------------------------------------------------------
# The functional SRAM path group of the bank, on its run's extraction
# ------------------------------------------------------------------------------
measure_sram = MEASURE_CORNER=SS MEASURE_LIBS="$(strip $(call measure_libs,SS) $(MEASURE_RAM_LIBS))" \
               MEASURE_BANK=$(1) $(MEASURE_STA) scripts/measure_sram_paths.tcl

measure-sram-paths:
	$(call measure_run,sram_paths,$(call measure_sram,$(MEASURE_BANK_RUN)))

# ------------------------------------------------------------------------------
# Every measurement on one pair of runs, and the summary
# ------------------------------------------------------------------------------
# MEASURE_MORE: measurements that a release adds at the end (release 1.7:
# measure-sram-paths); none by default
MEASURE_MORE    ?=
MEASURE_TARGETS := measure-chains-bank measure-chains-top measure-flush-bank measure-flush-top \
                   measure-slvt-bank measure-slvt-top measure-utilization measure-channels \
                   measure-power measure-skew-ss measure-skew-ff $(MEASURE_MORE)

# target=log for the summary, in the order above
MEASURE_LOGS := pair=$(MEASURE_OUT)/pair.log \
                $(foreach target,$(MEASURE_TARGETS),$(target:measure-%=%)=$(MEASURE_OUT)/$(subst -,_,$(target:measure-%=%)).log)

MEASURE_COMMAND := $(strip make measure $(if $(DBP_GRADE),DBP_GRADE=$(DBP_GRADE) )MEASURE_BANK_RUN=$(MEASURE_BANK_RUN) \
                   MEASURE_TOP_RUN=$(MEASURE_TOP_RUN) MEASURE_OUT=$(MEASURE_OUT) MEASURE_THREADS=$(MEASURE_THREADS) \
                   $(if $(MEASURE_MORE),MEASURE_MORE='$(MEASURE_MORE)'))

measure:
	@mkdir -p $(MEASURE_OUT)
	@rm -f $(MEASURE_OUT)/summary.txt $(MEASURE_OUT)/*.log
	@start=$$(date +%s); \
	$(MEASURE_PYTHON) scripts/measure_summary.py --start $(MEASURE_OUT)/start.txt; \
	if ! $(MAKE) --no-print-directory measure-pair; then \
	    echo "measure: $(MEASURE_BANK_RUN) and $(MEASURE_TOP_RUN) are not one pair; nothing measured"; exit 1; \
	fi; \
	failed=""; \
	for target in $(MEASURE_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "== summary"; \
	$(MEASURE_PYTHON) scripts/measure_summary.py $(MEASURE_OUT)/summary.txt $(MEASURE_BANK_RUN) $(MEASURE_TOP_RUN) \
	    "$(MEASURE_COMMAND)" $$(( $$(date +%s) - start )) $(MEASURE_OUT)/start.txt $(MEASURE_LOGS) \
	    || failed="$$failed summary"; \
	if [ -n "$$failed" ]; then echo "measure: failed:$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# Self-test: every script refuses a bad or truncated input
# ------------------------------------------------------------------------------
MEASURE_BAD := $(MEASURE_OUT)/selftest

# $(call measure_half,FILE,COPY): the first half of FILE's bytes
measure_half = head -c $$(( $$(stat -c %s $(1)) / 2 )) $(1) > $(2)

# The grade that the runs are not of, for the pairing's bad input
MEASURE_OTHER_GRADE := $(if $(filter 1g2,$(DBP_GRADE)),1g1,1g2)

# $(call measure_saif,DURATION,HALF,TOGGLES,COPY): an idle SAIF of the top and u_bank0 alone
measure_saif = printf '%s\n' '(SAIFILE' '(SAIFVERSION "2.0")' '(DIVIDER / )' '(TIMESCALE 1ps)' '(DURATION $(1))' \
                   ' (INSTANCE power_idle_tb' '  (INSTANCE dut' '   (NET' \
                   '    (mesh_clk (T0 $(2)) (T1 $(2)) (TZ 0) (TX 0) (TB 0) (TC $(3)))' '   )' \
                   '   (INSTANCE u_bank0' '    (NET' '     (mesh_clk (T0 $(2)) (T1 $(2)) (TZ 0) (TX 0) (TB 0) (TC $(3)))' \
                   '    )' '   )' '  )' ' )' ')' > $(4)

# $(call measure_saif_all,DURATION,HALF,TOGGLES,COPY): the same with all four banks
measure_saif_all = printf '%s\n' '(SAIFILE' '(SAIFVERSION "2.0")' '(DIVIDER / )' '(TIMESCALE 1ps)' '(DURATION $(1))' \
                       ' (INSTANCE power_idle_tb' '  (INSTANCE dut' '   (NET' \
                       '    (mesh_clk (T0 $(2)) (T1 $(2)) (TZ 0) (TX 0) (TB 0) (TC $(3)))' '   )' \
                       $(foreach bank,0 1 2 3,'   (INSTANCE u_bank$(bank)' '    (NET' \
                       '     (mesh_clk (T0 $(2)) (T1 $(2)) (TZ 0) (TX 0) (TB 0) (TC $(3)))' '    )' '   )') \
                       '  )' ' )' ')' > $(4)

measure-selftest:
	@rm -rf $(MEASURE_BAD)
	@mkdir -p $(MEASURE_BAD)/bank_run/layout $(MEASURE_BAD)/bank_run/parasitics \
	          $(MEASURE_BAD)/top_run/layout $(MEASURE_BAD)/top_run/parasitics $(MEASURE_BAD)/other_bank
	@$(call measure_half,$(MEASURE_BANK_V),$(MEASURE_BAD)/bank_truncated.v)
	@$(call measure_half,$(MEASURE_BANK_DEF),$(MEASURE_BAD)/bank_truncated.def)
	@$(call measure_half,$(MEASURE_TOP_DEF),$(MEASURE_BAD)/top_truncated.def)
	@cp $(MEASURE_BANK_V) $(MEASURE_BAD)/bank_run/layout/final.v
	@$(call measure_half,$(MEASURE_BANK_RUN)/parasitics/SS.spef,$(MEASURE_BAD)/bank_run/parasitics/SS.spef)
	@$(call measure_half,$(MEASURE_TOP_V),$(MEASURE_BAD)/top_run/layout/final.v)
	@ln -s $(abspath $(MEASURE_TOP_RUN))/parasitics/TT.spef $(MEASURE_BAD)/top_run/parasitics/TT.spef
	@for part in layout parasitics; do ln -s $(abspath $(MEASURE_BANK_RUN))/$$part $(MEASURE_BAD)/other_bank/$$part; done
	@sed 's/"\(build\/[^"]*dbp_bank\.gds\)": "\(.\)/"\1": "x/' $(MEASURE_BANK_RUN)/report.json \
	    > $(MEASURE_BAD)/other_bank/report.json
	@$(MEASURE_PYTHON) scripts/measure_scan_chains.py $(MEASURE_BANK_V) dbp_bank $(MEASURE_BAD)/chains_good.json > /dev/null
	@$(MEASURE_PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); d['chains'][0]['flops'].pop(); \
	    json.dump(d, open(sys.argv[2], 'w'))" $(MEASURE_BAD)/chains_good.json $(MEASURE_BAD)/chains_short.json
	@printf 'INFO a log with no result\n' > $(MEASURE_BAD)/empty.log
	@$(call measure_saif,1000,500,2,$(MEASURE_BAD)/idle_early.saif)
	@$(call measure_saif,2000,1000,4,$(MEASURE_BAD)/idle_late.saif)
	@$(call measure_saif_all,1000,500,2,$(MEASURE_BAD)/idle_all_early.saif)
	@$(call measure_saif_all,9091000,4545500,20002,$(MEASURE_BAD)/idle_all_909.saif)
	@mkdir -p $(MEASURE_BAD)/constraints
	@sed 's/1g2 833/1g2 909/' constraints/dbp_bank.sdc > $(MEASURE_BAD)/constraints/dbp_bank.sdc
	@! cmp -s constraints/dbp_bank.sdc $(MEASURE_BAD)/constraints/dbp_bank.sdc || \
	    { echo "measure-selftest: the 909 ps edit of the 1g2 period did not apply"; exit 1; }
	@failed=""; count=0; \
	expect_fail() { \
	    name=$$1; shift; count=$$((count + 1)); \
	    if "$$@" > $(MEASURE_BAD)/$$name.log 2>&1; then \
	        echo "SELFTEST $$name: accepted a bad input"; failed="$$failed $$name"; \
	    elif ! grep -q 'MEASURE .* FAIL' $(MEASURE_BAD)/$$name.log; then \
	        echo "SELFTEST $$name: no failing MEASURE line"; failed="$$failed $$name"; \
	    else \
	        echo "SELFTEST $$name: refused ($$(grep -o 'MEASURE .* FAIL.*' $(MEASURE_BAD)/$$name.log | head -n 1 | cut -c1-150))"; \
	    fi; \
	}; \
	expect_pass() { \
	    name=$$1; shift; count=$$((count + 1)); \
	    if ! "$$@" > $(MEASURE_BAD)/$$name.log 2>&1 || grep -q 'MEASURE .* FAIL' $(MEASURE_BAD)/$$name.log; then \
	        echo "SELFTEST $$name: refused a good input"; failed="$$failed $$name"; \
	    else \
	        echo "SELFTEST $$name: accepted ($$(grep -E '^(MEASURE|INFO)' $(MEASURE_BAD)/$$name.log | tail -n 1 | cut -c1-150))"; \
	    fi; \
	}; \
	expect_fail pair_other_bank $(MEASURE_PYTHON) scripts/measure_runs.py \
	    $(MEASURE_BAD)/other_bank $(MEASURE_TOP_RUN) $(MEASURE_BAD)/runs; \
	expect_fail pair_other_grade env DBP_GRADE=$(MEASURE_OTHER_GRADE) $(MEASURE_PYTHON) scripts/measure_runs.py \
	    $(MEASURE_BANK_RUN) $(MEASURE_TOP_RUN) $(MEASURE_BAD)/runs; \
	expect_fail chains_truncated $(MEASURE_PYTHON) scripts/measure_scan_chains.py \
	    $(MEASURE_BAD)/bank_truncated.v dbp_bank $(MEASURE_BAD)/chains_bad.json; \
	expect_fail flush_short_chain $(MEASURE_PYTHON) scripts/measure_scan_flush.py dbp_bank \
	    $(MEASURE_BAD)/chains_short.json $(MEASURE_BAD)/flush $(MEASURE_BANK_V); \
	expect_fail slvt_truncated $(MEASURE_PYTHON) scripts/measure_slvt.py $(MEASURE_BAD)/bank_truncated.v dbp_bank; \
	expect_fail utilization_truncated env MEASURE_LEFS="$(MEASURE_KIT_LEFS) $(MEASURE_RAM_LEFS)" \
	    MEASURE_DEF=$(MEASURE_BAD)/bank_truncated.def $(MEASURE_OPENROAD) scripts/measure_utilization.tcl; \
	expect_fail channels_truncated env MEASURE_LEFS="$(MEASURE_KIT_LEFS) $(MEASURE_RAM_LEFS)" \
	    MEASURE_DEF=$(MEASURE_BAD)/top_truncated.def $(MEASURE_OPENROAD) scripts/measure_channels.tcl; \
	expect_fail power_top_truncated $(MEASURE_PYTHON) scripts/measure_power.py $(MEASURE_BAD)/power \
	    $(MEASURE_BANK_RUN) $(MEASURE_BAD)/top_run $(MEASURE_CLOCK_GATE); \
	expect_fail power_no_bank_spef $(MEASURE_PYTHON) scripts/measure_power.py $(MEASURE_BAD)/power \
	    $(MEASURE_BAD)/bank_run $(MEASURE_TOP_RUN) $(MEASURE_CLOCK_GATE); \
	expect_fail power_empty_window $(MEASURE_PYTHON) scripts/measure_power.py --window $(MEASURE_BAD)/power \
	    $(MEASURE_BANK_RUN) $(MEASURE_TOP_RUN) $(MEASURE_BAD)/idle_early.saif $(MEASURE_BAD)/idle_early.saif; \
	expect_fail power_banks_unannotated $(MEASURE_PYTHON) scripts/measure_power.py --window $(MEASURE_BAD)/power \
	    $(MEASURE_BANK_RUN) $(MEASURE_TOP_RUN) $(MEASURE_BAD)/idle_early.saif $(MEASURE_BAD)/idle_late.saif; \
	expect_fail power_909_window_1g2 env DBP_GRADE=1g2 $(MEASURE_PYTHON) scripts/measure_power.py --window \
	    $(MEASURE_BAD)/power $(MEASURE_BANK_RUN) $(MEASURE_TOP_RUN) \
	    $(MEASURE_BAD)/idle_all_early.saif $(MEASURE_BAD)/idle_all_909.saif; \
	expect_pass power_909_window_1g1 env DBP_GRADE=1g1 $(MEASURE_PYTHON) scripts/measure_power.py --window \
	    $(MEASURE_BAD)/power $(MEASURE_BANK_RUN) $(MEASURE_TOP_RUN) \
	    $(MEASURE_BAD)/idle_all_early.saif $(MEASURE_BAD)/idle_all_909.saif; \
	expect_fail skew_truncated env MEASURE_CORNER=SS MEASURE_LIBS="$(strip $(call measure_libs,SS) $(MEASURE_RAM_LIBS))" \
	    MEASURE_BANK=$(MEASURE_BAD)/bank_run $(MEASURE_STA) scripts/measure_clock_skew.tcl; \
	expect_fail skew_42ps_1g2 env DBP_GRADE=1g2 MEASURE_CORNER=SS MEASURE_JUDGE_PS=42 \
	    $(MEASURE_STA) scripts/measure_clock_skew.tcl; \
	expect_pass skew_42ps_1g1 env DBP_GRADE=1g1 MEASURE_CORNER=SS MEASURE_JUDGE_PS=42 \
	    $(MEASURE_STA) scripts/measure_clock_skew.tcl; \
	expect_fail skew_sdc_909_1g2 env DBP_GRADE=1g2 MEASURE_CONSTRAINTS=$(MEASURE_BAD)/constraints MEASURE_CORNER=SS \
	    MEASURE_LIBS="$(strip $(call measure_libs,SS) $(MEASURE_RAM_LIBS))" MEASURE_BANK=$(MEASURE_BANK_RUN) \
	    $(MEASURE_STA) scripts/measure_clock_skew.tcl; \
	$(MEASURE_PYTHON) scripts/measure_summary.py --start $(MEASURE_BAD)/start.txt; \
	expect_fail summary_no_result $(MEASURE_PYTHON) scripts/measure_summary.py $(MEASURE_BAD)/summary.txt \
	    $(MEASURE_BANK_RUN) $(MEASURE_TOP_RUN) "measure-selftest" 0 $(MEASURE_BAD)/start.txt empty=$(MEASURE_BAD)/empty.log; \
	if [ -n "$$failed" ]; then echo "measure-selftest: FAIL:$$failed"; exit 1; fi; \
	echo "measure-selftest: PASS ($$count inputs judged: each bad one refused, each good one accepted)"

# ------------------------------------------------------------------------------
# Self-test of the SRAM path verdict: the bank's run with its SS parasitics
# cut to half, and a slack 0.1 ps under the limit judged alone, must fail;
# the limit itself judged alone must pass.
# ------------------------------------------------------------------------------
MEASURE_SRAM_BAD := $(MEASURE_OUT)/sram_selftest

.PHONY: measure-sram-paths measure-sram-selftest

measure-sram-selftest:
	@rm -rf $(MEASURE_SRAM_BAD)
	@mkdir -p $(MEASURE_SRAM_BAD)/bank_run/layout $(MEASURE_SRAM_BAD)/bank_run/parasitics
	@cp $(MEASURE_BANK_V) $(MEASURE_SRAM_BAD)/bank_run/layout/final.v
	@$(call measure_half,$(MEASURE_BANK_RUN)/parasitics/SS.spef,$(MEASURE_SRAM_BAD)/bank_run/parasitics/SS.spef)
	@failed=""; \
	judge() { \
	    name=$$1; want=$$2; shift 2; \
	    if env "$$@" > $(MEASURE_SRAM_BAD)/$$name.log 2>&1; then got=PASS; else got=FAIL; fi; \
	    line=$$(grep -m 1 '^MEASURE sram_path_setup_SS .* '$$want $(MEASURE_SRAM_BAD)/$$name.log || true); \
	    echo "SELFTEST sram $$name: $$got, $$want wanted ($${line:-no $$want line})" | cut -c1-200; \
	    [ "$$got" = "$$want" ] && [ -n "$$line" ] || failed="$$failed $$name"; \
	}; \
	judge spef_truncated FAIL $(call measure_sram,$(MEASURE_SRAM_BAD)/bank_run); \
	judge under_limit FAIL MEASURE_JUDGE_PS=24.9 $(call measure_sram,$(MEASURE_BANK_RUN)); \
	judge at_limit PASS MEASURE_JUDGE_PS=25 $(call measure_sram,$(MEASURE_BANK_RUN)); \
	if [ -n "$$failed" ]; then echo "measure-sram-selftest: FAIL:$$failed"; exit 1; fi; \
	echo "measure-sram-selftest: PASS (2 bad inputs refused, the limit itself accepted)"

# ------------------------------------------------------------------------------
# Self-test of the flat timing verdict, on a folder of make release-flat (grade
# 1g1) or grade-flat (DBP_GRADE=1g2): the folder itself passes at its grade,
# and fails at the other grade, with one hold figure below 0, without one
# session's line, with a line cut short, without one session's clock line,
# with one register clock pin fewer rising than counted, and with the scan
# enable constant in one session.
# ------------------------------------------------------------------------------
MEASURE_FLAT     ?= build/flow/top/flat
MEASURE_FLAT_BAD := $(MEASURE_OUT)/flat_selftest

.PHONY: measure-flat-selftest

measure-flat-selftest:
	@test -f $(MEASURE_FLAT)/flat_func_SS.txt || { echo "measure-flat-selftest: no flat timing in $(MEASURE_FLAT)"; exit 1; }
	@rm -rf $(MEASURE_FLAT_BAD)
	@for copy in negative_hold no_session short_line no_clock_line clock_missing scan_en_constant; do \
	    mkdir -p $(MEASURE_FLAT_BAD)/$$copy; cp $(MEASURE_FLAT)/flat_*_*.txt $(MEASURE_FLAT)/setup_*_SS.txt $(MEASURE_FLAT_BAD)/$$copy/; \
	done
	@sed -E -i 's/hold all +-?[0-9.]+/hold all    -0.1/' $(MEASURE_FLAT_BAD)/negative_hold/flat_func_FF.txt
	@grep -q "hold all    -0.1" $(MEASURE_FLAT_BAD)/negative_hold/flat_func_FF.txt || \
	    { echo "measure-flat-selftest: the negative hold edit did not apply"; exit 1; }
	@rm $(MEASURE_FLAT_BAD)/no_session/flat_mbist_FF.txt
	@$(call measure_half,$(MEASURE_FLAT)/flat_func_SS.txt,$(MEASURE_FLAT_BAD)/short_line/flat_func_SS.txt)
	@sed -i '/ clock pins /d' $(MEASURE_FLAT_BAD)/no_clock_line/flat_shift_FF.txt
	@pins=$$(sed -nE 's/.* clock pins ([0-9]+) rising .*/\1/p' $(MEASURE_FLAT)/flat_shift_FF.txt); \
	    sed -E -i "s/ rising [0-9]+,/ rising $$(( pins - 1 )),/" $(MEASURE_FLAT_BAD)/clock_missing/flat_shift_FF.txt; \
	    grep -q " rising $$(( pins - 1 ))," $(MEASURE_FLAT_BAD)/clock_missing/flat_shift_FF.txt || \
	    { echo "measure-flat-selftest: the clock count edit did not apply"; exit 1; }
	@sed -i 's/scan enable data in shift/scan enable constant in shift/' $(MEASURE_FLAT_BAD)/scan_en_constant/flat_shift_SS.txt
	@grep -q "scan enable constant" $(MEASURE_FLAT_BAD)/scan_en_constant/flat_shift_SS.txt || \
	    { echo "measure-flat-selftest: the scan enable edit did not apply"; exit 1; }
	@failed=""; \
	judge() { \
	    name=$$1; want=$$2; grade=$$3; folder=$$4; \
	    if DBP_GRADE=$$grade $(MEASURE_PYTHON) scripts/measure_flat.py $$folder > $(MEASURE_FLAT_BAD)/$$name.log 2>&1; then got=PASS; else got=FAIL; fi; \
	    line=$$(grep -E '^MEASURE .* FAIL' $(MEASURE_FLAT_BAD)/$$name.log | head -n 1 || true); \
	    [ -n "$$line" ] || line=$$(grep '^MEASURE' $(MEASURE_FLAT_BAD)/$$name.log | tail -n 1 || true); \
	    echo "SELFTEST flat $$name at $$grade: $$got, $$want wanted ($$(echo $$line | cut -c1-120))"; \
	    [ "$$got" = "$$want" ] || failed="$$failed $$name"; \
	}; \
	judge own_grade     PASS $(or $(DBP_GRADE),1g1) $(MEASURE_FLAT); \
	judge other_grade   FAIL $(MEASURE_OTHER_GRADE) $(MEASURE_FLAT); \
	judge negative_hold FAIL $(or $(DBP_GRADE),1g1) $(MEASURE_FLAT_BAD)/negative_hold; \
	judge no_session    FAIL $(or $(DBP_GRADE),1g1) $(MEASURE_FLAT_BAD)/no_session; \
	judge short_line    FAIL $(or $(DBP_GRADE),1g1) $(MEASURE_FLAT_BAD)/short_line; \
	judge no_clock_line FAIL $(or $(DBP_GRADE),1g1) $(MEASURE_FLAT_BAD)/no_clock_line; \
	judge clock_missing FAIL $(or $(DBP_GRADE),1g1) $(MEASURE_FLAT_BAD)/clock_missing; \
	judge scan_en_constant FAIL $(or $(DBP_GRADE),1g1) $(MEASURE_FLAT_BAD)/scan_en_constant; \
	if [ -n "$$failed" ]; then echo "measure-flat-selftest: FAIL:$$failed"; exit 1; fi; \
	echo "measure-flat-selftest: PASS (the folder passed at its grade, 7 bad inputs refused)"

# ------------------------------------------------------------------------------
# Run record: its figures tables from the summary
# ------------------------------------------------------------------------------
# make measure-record MEASURE_EARLIER=OTHER/summary.txt adds its power figures
MEASURE_RECORD  ?= runs/measure_2.rst
MEASURE_EARLIER ?=

.PHONY: measure-record

measure-record:
	$(MEASURE_PYTHON) scripts/measure_record.py $(MEASURE_OUT)/summary.txt $(MEASURE_RECORD) $(MEASURE_EARLIER)
