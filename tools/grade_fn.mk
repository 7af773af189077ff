# ==============================================================================
# grade_fn.mk : the 1.2 GHz grade's function (release 1.4, and release 1.5's
#               REVISION register): patched copy, bench, bench self-test, own
#               mutants of the BANK_OFF delay and of REVISION, and the check of
#               REVISION's tie cells in a synthesised top
# ==============================================================================
#
#   make grade-tree              copy of build/eco/tree with eco/ctrl_word.patch
#                                and eco/revision.patch
#   make grade-bench             own bench build with probes on the grade's copy
#   make grade-bench-selftest    the new cases on release 1.2's top RTL
#   make grade-mutants           own mutants of the 12 BANK_OFF delay flops, of
#                                a line loaded on the write pulse and of REVISION
#   make grade-rev-ties          REVISION's 16 tie cells and their nets in the
#                                grade top's synthesis, and the check's bad input
#
# eco/ctrl_word.patch is applied after eco/bank_off.patch, and
# eco/revision.patch after it: to a copy of the ECO's patched copy
# (tools/eco.mk), never to the committed sources or to build/eco/tree. The
# new cases of release 1.4 run in bank_off_window (tb/lenham_dbp_tb.sv of the
# copy, ctrl_word_cases); the sign-off configuration runs that test after
# thresholds (designs/lenham_dbp_1g2.json). Release 1.5's REVISION read runs
# in protocol, which the sign-off configuration runs before bank_off_regs.

GRADE_FN_PATCH := eco/ctrl_word.patch
GRADE_REV_PATCH := eco/revision.patch
GRADE_FN_PATCHES = $(GRADE_FN_PATCH) $(GRADE_REV_PATCH)
GRADE_FN_DIR   := build/grade
GRADE_TREE     ?= $(GRADE_FN_DIR)/tree
GRADE_FN_JOBS  ?= 4
GRADE_PERIOD   := 0.833

# The runs that the patches add to the bench; the new cases are part of
# bank_off_window
GRADE_FN_RUNS = $(ECO_RUNS)

# The sign-off run that holds the new cases (designs/lenham_dbp_1g2.json)
GRADE_FN_WINDOW_RUN = +test=thresholds +then=bank_off_window

# The sign-off run that holds the REVISION read (designs/lenham_dbp_1g2.json)
GRADE_REV_RUN = +test=protocol +then=bank_off_regs

# The copy's RTL file that eco/revision.patch adds: one REVISION bit's ties.
# The lists of the top's RTL that the repository's rtl/ gives (TOP_RTL,
# RTL_FILES, POPPY_RTL) take it as well where they list the grade's copy.
GRADE_REV_RTL = rtl/top/lenham_rev_bit.sv

.PHONY: grade-tree grade-bench grade-bench-selftest grade-mutants grade-rev-ties

# ------------------------------------------------------------------------------
# Patched copy, redone when either patch or a source changes in content
# ------------------------------------------------------------------------------
$(GRADE_FN_DIR)/tree.sum: FORCE
	$(call stamp_recipe,$(ECO_PATCHES) $(GRADE_FN_PATCHES) $(ECO_SOURCES))

$(GRADE_TREE)/patched: $(GRADE_FN_DIR)/tree.sum $(ECO_TREE)/patched
	rm -rf $(GRADE_TREE)
	mkdir -p $(GRADE_TREE)
	cp -r $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/designs $(ECO_TREE)/constraints $(GRADE_TREE)/
	patch -p1 -s -d $(GRADE_TREE) < $(GRADE_FN_PATCH)
	patch -p1 -s -d $(GRADE_TREE) < $(GRADE_REV_PATCH)
	cat $(GRADE_FN_PATCHES) > $@

grade-tree: $(GRADE_TREE)/patched

# ------------------------------------------------------------------------------
# Tie cells: behavioural models of the kit cells' function for the own bench
# builds (H at 1, L at 0), written into the bench's cell folder beside the
# clock gate model of tb/bench.mk, in the same way
# ------------------------------------------------------------------------------
GRADE_TIE_MODELS  = $(BENCH_DIR)/cells/TIEHIx1_ASAP7_75t_R.sv $(BENCH_DIR)/cells/TIELOx1_ASAP7_75t_R.sv
GRADE_CELL_MODELS = $(CELL_MODELS) $(GRADE_TIE_MODELS)

$(BENCH_DIR)/cells/TIEHIx1_ASAP7_75t_R.sv:
	@mkdir -p $(dir $@)
	@printf '%s\n' \
	  '// TIEHIx1_ASAP7_75t_R behavioural model, written by tools/grade_fn.mk' \
	  'module TIEHIx1_ASAP7_75t_R (output logic H);' \
	  "  assign H = 1'b1;" \
	  'endmodule' > $@

$(BENCH_DIR)/cells/TIELOx1_ASAP7_75t_R.sv:
	@mkdir -p $(dir $@)
	@printf '%s\n' \
	  '// TIELOx1_ASAP7_75t_R behavioural model, written by tools/grade_fn.mk' \
	  'module TIELOx1_ASAP7_75t_R (output logic L);' \
	  "  assign L = 1'b0;" \
	  'endmodule' > $@

# ------------------------------------------------------------------------------
# Own bench build with the probes on the grade's copy: the release runs, the
# probe runs and the new runs, by tb/bench.mk run inside the copy, at the
# grade's period. The copy's make takes this make's cell models, made first,
# and compiles the C++ at -O0, as every build below does (GRADE_FN_VFLAGS):
# the whole target took 123 s against 469 s at the default -Os, its 17 runs
# 18.0 s against 3.2 s (make grade-bench with the CI's flags, on release
# 1.5's copy and on release 1.4's).
# ------------------------------------------------------------------------------
GRADE_FN_BENCH_MAKE = $(MAKE) --no-print-directory -C $(GRADE_TREE) -f tb/bench.mk

grade-bench: $(GRADE_TREE)/patched $(GRADE_CELL_MODELS)
	$(GRADE_FN_BENCH_MAKE) model-test bench BENCH_DIR=$(abspath $(GRADE_FN_DIR)/bench) BENCH_RUNS='$(SIGNOFF_BENCH_RUNS)' \
	    CELL_MODELS='$(abspath $(GRADE_CELL_MODELS))' VERILATOR_FLAGS='$(VERILATOR_FLAGS) -MAKEFLAGS OPT_FAST=-O0' \
	    PROBE_RUNS='$(PROBE_RUNS) $(GRADE_FN_RUNS)' PERIOD_NS=$(GRADE_PERIOD)

# ------------------------------------------------------------------------------
# Bench build without the probes, as the sign-off bench is, of a folder that
# holds rtl/ and tb/: $(call grade_fn_build,FOLDER,THREADS)
# ------------------------------------------------------------------------------
# The C++ is compiled at -O0: each build is judged by its verdicts alone, and
# its C++ took 31 s where the default -Os took 369 s (build logs of two
# builds with the probes on release 1.2's RTL: the grade's bench at -O0,
# release 1.2's at -Os). These builds run one or two runs each, so Verilator's
# own optimisation is off too (-O0): a port build of release 1.5's copy took
# 89 s against 116 s with it (verilation 4 s against 58 s), and its runs of
# protocol, thresholds with bank_off_window and mbist_boot took 1.0, 1.5 and
# 9.4 s against 0.2, 0.5 and 2.7 s (two builds of release 1.5's copy, one
# thread each, beside other builds). grade-bench, with 17 runs, keeps it.
GRADE_FN_VFLAGS = $(subst -j $(BENCH_THREADS),-j 1,$(VERILATOR_FLAGS)) -O0 -MAKEFLAGS OPT_FAST=-O0

# The grade's top RTL in the copy: the repository's files and the one that
# eco/revision.patch adds
GRADE_FN_COPY_RTL = $(RTL_FILES) $(GRADE_REV_RTL)

# $(call grade_fn_build,FOLDER,THREADS,PROBES,RTL,BENCH): PROBES empty, or
# the copy's probe files for a build with the probes; RTL the folder's RTL
# files, the grade copy's where empty; BENCH the folder's model and bench
# files, the repository's list where empty (the four-patch copies add their
# model's generated package, tools/fix_fn.mk)
define grade_fn_build
	@mkdir -p $(1)/obj
	$(VERILATOR) $(subst -j 1,-j $(2),$(GRADE_FN_VFLAGS)) --Mdir $(1)/obj --top-module lenham_dbp_tb \
	  $(GRADE_CELL_MODELS) $(patsubst %,$(1)/%,$(or $(4),$(GRADE_FN_COPY_RTL))) $(patsubst %,$(1)/%,$(or $(5),$(BENCH_FILES))) \
	  $(patsubst %,$(1)/%,$(3)) \
	  > $(1)/obj/build.log 2>&1 || { tail -n 30 $(1)/obj/build.log; exit 1; }
endef

# $(call grade_fn_run,FOLDER,PLUSARGS,LOG,PERIOD): one run at PERIOD ns, the
# grade's where empty; its last verdict in $$verdict
define grade_fn_run
timeout 60 $(1)/obj/Vlenham_dbp_tb +verilator+seed+1 $(2) +period_ns=$(or $(4),$(GRADE_PERIOD)) > $(3) 2>&1 || true; \
verdict=$$(grep -x "BENCH PASS\|BENCH FAIL" $(3) | tail -n 1)
endef

# ------------------------------------------------------------------------------
# Bad input: release 1.2's top RTL (the grade's copy with the RTL parts of
# eco/ctrl_word.patch and eco/revision.patch taken back, the file that the
# second adds too) under the grade's bench and model. BANK_OFF there reaches
# a request 3 cycles before ENABLE and the thresholds: the cases that turn a
# bank on must see the mix and end in BENCH FAIL; the outcome of the cases
# that turn a bank off is printed. REVISION is no part of bank_off_window,
# so release 1.2's RTL, which has no REVISION, leaves these verdicts as they
# were with the first two patches alone.
# ------------------------------------------------------------------------------
GRADE_FN_BREAK_DIR = $(GRADE_FN_DIR)/release_rtl
GRADE_FN_RTL_FILES = $(shell sed -n 's|^+++ b/\(rtl/.*\)|\1|p' $(GRADE_FN_PATCHES) | sort -u)

# The files in which two RTL folders differ, relative to each: changed ones
# and those that one of them alone holds
GRADE_FN_DIFFER = { diff -rq $(1)/rtl $(2)/rtl || true; } | \
  sed 's|^Files \([^ ]*\) and .* differ$$|\1|; s|^Only in \([^:]*\): \(.*\)$$|\1/\2|' | \
  sed 's|^$(1)/||; s|^$(2)/||' | sort | paste -sd' '

grade-bench-selftest: $(GRADE_TREE)/patched $(GRADE_CELL_MODELS)
	rm -rf $(GRADE_FN_BREAK_DIR)
	mkdir -p $(GRADE_FN_BREAK_DIR)
	cp -r $(ECO_TREE)/rtl $(GRADE_TREE)/tb $(GRADE_FN_BREAK_DIR)/
	@changed=$$($(call GRADE_FN_DIFFER,$(GRADE_TREE),$(GRADE_FN_BREAK_DIR))); \
	patched=$$(echo $(GRADE_FN_RTL_FILES) | tr ' ' '\n' | sort | paste -sd' '); \
	echo "grade-bench-selftest: RTL taken back to release 1.2's: $$changed"; \
	test -n "$$patched" && test "$$changed" = "$$patched" || \
	  { echo "grade-bench-selftest: FAIL the copy differs in '$$changed', the patches' RTL is '$$patched'"; exit 1; }
	$(call grade_fn_build,$(GRADE_FN_BREAK_DIR),$(GRADE_FN_JOBS),,$(RTL_FILES))
	@for turn in on off; do \
	  log=$(GRADE_FN_BREAK_DIR)/bank_off_window_$$turn.log; \
	  $(call grade_fn_run,$(GRADE_FN_BREAK_DIR),+test=bank_off_window +word_turn=$$turn,$$log); \
	  cases=$$(grep -c "^CHECKED CTRL word bank . turned $$turn," $$log || true); \
	  mixed=$$(grep "^CHECKED CTRL word bank . turned $$turn," $$log | grep -vc ": 0 mixed," || true); \
	  echo "grade-bench-selftest: cases turning a bank $$turn on release 1.2's RTL: $${verdict:-no verdict}, $$mixed of $$cases cases saw a mix"; \
	  grep "^CHECKED CTRL word bank . turned $$turn," $$log | sed 's/ (o old word.*): / /; s/^CHECKED CTRL word /  /'; \
	  echo "  errors: $$(sed -n 's/^errors: //p' $$log)"; grep -m 3 "^ERROR" $$log | sed 's/^/  /'; \
	  if [ $$turn = on ]; then \
	    test "$$verdict" = "BENCH FAIL" && test "$$cases" = 10 && test "$$mixed" = 10 || \
	      { echo "grade-bench-selftest: FAIL every case turning a bank on must see a mix and end in BENCH FAIL"; exit 1; }; \
	  fi; \
	done
	@echo "grade-bench-selftest: the cases turning a bank on refused release 1.2's RTL (BENCH FAIL)"

# ------------------------------------------------------------------------------
# Own mutants of the BANK_OFF delay line (rtl/top/lenham_regs.sv of the copy):
# each must make its run end in BENCH FAIL. Every mutant but lost_reset is
# built without the probes, as the sign-off bench is, and runs the sign-off
# run that holds bank_off_window.
#
# lost_reset is built with the probes and runs the sign-off run that holds
# bank_off_regs, which resets the top with BANK_OFF 1111. The probe checks
# the 12 flops at 0 from the first reset edge to the first edge after the
# release. No port-level run can see that mutant: CTRL.BANK_OFF takes its
# reset value 0 at the first reset edge, so the unreset line shifts in 0 and
# holds 0 from the fourth reset edge on; the interface's shortest reset is 4
# cycles, and during a reset and the banks' initialisation after it no
# request reaches the prediction merge (req_ready low, the spine's valid
# flags reset). Its outputs equal the design's under every legal input.
#
# Own mutants of REVISION (release 1.5), built without the probes: a bit
# wired to its tie-high (bit 0, bit 7: METAL_REVISION of the copy's
# rtl/top/lenham_regs.sv; every bit: rtl/top/lenham_rev_bit.sv, whose tie-low
# arm takes the tie-high), and REVISION's word dropped from the read
# multiplexer, its address reading ID in its place. Each runs the sign-off
# run that holds the REVISION read, protocol. A REVISION arm left out of the
# read multiplexer altogether would read its default, 0, which equals
# release 1.5's revision: no read tells the two apart while every bit is 0.
# ------------------------------------------------------------------------------
GRADE_FN_MUT_DIR = $(GRADE_FN_DIR)/mutants
GRADE_FN_MUT_RTL = rtl/top/lenham_regs.sv
GRADE_FN_MUTANTS = stages_2 stages_4 bank2_stage1 bank3_from_bank2 stuck_bit load_on_pulse lost_reset \
                   rev_bit0_high rev_bit7_high rev_all_high rev_read_id

GRADE_FN_SHIFT = bank_off_dly_q <= {bank_off_dly_q\[1:0\], ctrl_bank_off_q};
GRADE_FN_TAKE  = assign bank_off = bank_off_dly_q\[2\];

# Per mutant: the change, its sed edit and the lines it changes
MUT_WHAT_stages_2          = BANK_OFF from stage 2 of 3: a 2-stage line
MUT_EDIT_stages_2          = s/$(GRADE_FN_TAKE)/assign bank_off = bank_off_dly_q[1];/
MUT_LINES_stages_2         = 1
MUT_WHAT_stages_4          = a fourth stage: a 4-stage line
MUT_EDIT_stages_4          = s/logic \[2:0\]\[3:0\]  bank_off_dly_q;/logic [3:0][3:0]  bank_off_dly_q;/; \
                             s/$(GRADE_FN_SHIFT)/bank_off_dly_q <= {bank_off_dly_q[2:0], ctrl_bank_off_q};/; \
                             s/$(GRADE_FN_TAKE)/assign bank_off = bank_off_dly_q[3];/
MUT_LINES_stages_4         = 3
MUT_WHAT_bank2_stage1      = bank 2's bit from stage 2 of 3, the others from stage 3
MUT_EDIT_bank2_stage1      = s/$(GRADE_FN_TAKE)/assign bank_off = {bank_off_dly_q[2][3], bank_off_dly_q[1][2], bank_off_dly_q[2][1:0]};/
MUT_LINES_bank2_stage1     = 1
MUT_WHAT_bank3_from_bank2  = bank 3's bit from bank 2's stage 3
MUT_EDIT_bank3_from_bank2  = s/$(GRADE_FN_TAKE)/assign bank_off = {bank_off_dly_q[2][2], bank_off_dly_q[2][2:0]};/
MUT_LINES_bank3_from_bank2 = 1
MUT_WHAT_stuck_bit         = stage 2 of bank 0 stuck at 0
MUT_EDIT_stuck_bit         = s/$(GRADE_FN_SHIFT)/bank_off_dly_q <= {bank_off_dly_q[1], bank_off_dly_q[0][3:1], 1'b0, ctrl_bank_off_q};/
MUT_LINES_stuck_bit        = 1
MUT_WHAT_load_on_pulse     = CTRL.BANK_OFF loaded 3 edges after each write pulse
MUT_EDIT_load_on_pulse     = s/logic \[2:0\]\[3:0\]  bank_off_dly_q;/logic [2:0]       bank_off_dly_q; logic [3:0] bank_off_ld_q;/; \
                             s/bank_off_dly_q <= '0;/bank_off_dly_q <= '0; bank_off_ld_q <= '0;/; \
                             s/$(GRADE_FN_SHIFT)/bank_off_dly_q <= {bank_off_dly_q[1:0], wr_ctrl_q}; if (bank_off_dly_q[2]) bank_off_ld_q <= ctrl_bank_off_q;/; \
                             s/$(GRADE_FN_TAKE)/assign bank_off = bank_off_ld_q;/
MUT_LINES_load_on_pulse    = 4
MUT_WHAT_lost_reset        = the 12 delay flops without their reset
MUT_EDIT_lost_reset        = s/bank_off_dly_q <= '0;/bank_off_dly_q <= {bank_off_dly_q[1:0], ctrl_bank_off_q};/
MUT_LINES_lost_reset       = 1
MUT_PROBE_lost_reset       = $(PROBE_FILES)
MUT_RUN_lost_reset         = +test=protocol +then=bank_off_regs
MUT_WHAT_rev_bit0_high     = REVISION bit 0 wired to its tie-high
MUT_EDIT_rev_bit0_high     = s/METAL_REVISION  = 8'h00;/METAL_REVISION  = 8'h01;/
MUT_LINES_rev_bit0_high    = 1
MUT_RUN_rev_bit0_high      = $(GRADE_REV_RUN)
MUT_WHAT_rev_bit7_high     = REVISION bit 7 wired to its tie-high
MUT_EDIT_rev_bit7_high     = s/METAL_REVISION  = 8'h00;/METAL_REVISION  = 8'h80;/
MUT_LINES_rev_bit7_high    = 1
MUT_RUN_rev_bit7_high      = $(GRADE_REV_RUN)
MUT_WHAT_rev_all_high      = every REVISION bit at 0 wired to its tie-high
MUT_FILE_rev_all_high      = $(GRADE_REV_RTL)
MUT_EDIT_rev_all_high      = s/assign rev_bit = tie_lo;/assign rev_bit = tie_hi;/
MUT_LINES_rev_all_high     = 1
MUT_RUN_rev_all_high       = $(GRADE_REV_RUN)
MUT_WHAT_rev_read_id       = REVISION dropped from the read mux, reads ID
MUT_EDIT_rev_read_id       = s/rd_word = {24'd0, rev_bits};/rd_word = ID_VALUE;/
MUT_LINES_rev_read_id      = 1
MUT_RUN_rev_read_id        = $(GRADE_REV_RUN)

# load_on_pulse: the 12 flops give way to 7, a 3-stage line of the CTRL write
# pulse and a 4-bit register that takes CTRL.BANK_OFF when the pulse leaves
# it. After one write it equals the design; after writes in consecutive
# cycles it skips the earlier words' BANK_OFF.

# The run of a mutant, and the copy's file that it edits
grade_fn_mut_run  = $(or $(MUT_RUN_$(1)),$(GRADE_FN_WINDOW_RUN))
grade_fn_mut_file = $(or $(MUT_FILE_$(1)),$(GRADE_FN_MUT_RTL))

GRADE_FN_MUT_BINS = $(foreach m,$(GRADE_FN_MUTANTS),$(GRADE_FN_MUT_DIR)/$(m)/obj/Vlenham_dbp_tb)

# One mutant's copy and build; the edit must change its lines alone, and the
# copy must differ from the grade's in that file alone
$(GRADE_FN_MUT_DIR)/%/obj/Vlenham_dbp_tb: $(GRADE_TREE)/patched $(GRADE_CELL_MODELS) tools/grade_fn.mk
	rm -rf $(GRADE_FN_MUT_DIR)/$*
	mkdir -p $(GRADE_FN_MUT_DIR)/$*
	cp -r $(GRADE_TREE)/rtl $(GRADE_TREE)/tb $(GRADE_FN_MUT_DIR)/$*/
	sed -i "$(MUT_EDIT_$*)" $(GRADE_FN_MUT_DIR)/$*/$(call grade_fn_mut_file,$*)
	@changed=$$(diff $(GRADE_TREE)/$(call grade_fn_mut_file,$*) $(GRADE_FN_MUT_DIR)/$*/$(call grade_fn_mut_file,$*) | grep -c '^>' || true); \
	test "$$changed" = "$(MUT_LINES_$*)" || { echo "grade-mutants: FAIL mutant $* changed $$changed lines, not $(MUT_LINES_$*)"; exit 1; }; \
	files=$$($(call GRADE_FN_DIFFER,$(GRADE_TREE),$(GRADE_FN_MUT_DIR)/$*)); \
	test "$$files" = "$(call grade_fn_mut_file,$*)" || { echo "grade-mutants: FAIL mutant $* changed '$$files'"; exit 1; }
	$(call grade_fn_build,$(GRADE_FN_MUT_DIR)/$*,1,$(MUT_PROBE_$*))

# $(call grade_fn_judge,MUTANT): its run, one row of the table
define grade_fn_judge
log=$(GRADE_FN_MUT_DIR)/$(1)/run.log; \
$(call grade_fn_run,$(GRADE_FN_MUT_DIR)/$(1),$(call grade_fn_mut_run,$(1)),$$log); \
errors=$$(sed -n 's/^errors: //p' $$log); \
on=$$(grep "^CHECKED CTRL word bank . turned on," $$log | grep -vc ": 0 mixed," || true); \
off=$$(grep "^CHECKED CTRL word bank . turned off," $$log | grep -vc ": 0 mixed," || true); \
b2b=$$(grep "^CHECKED CTRL burst bank " $$log | grep -vc ": 0 mixed$$" || true); \
flops=$$(grep -c "BANK_OFF delay flops 0x" $$log || true); \
rev=$$(grep -c "^ERROR cycle [0-9]*: REVISION " $$log || true); \
revs=$$(grep -c "^CHECKED REVISION " $$log || true); \
if [ "$$verdict" = "BENCH FAIL" ]; then result=caught; else result=SURVIVED; survivors=$$((survivors + 1)); fi; \
printf '%-17s %-52s %-6s %-11s %6s %6s %6s %6s %6s %6s  %s\n' $(1) "$(MUT_WHAT_$(1))" $(if $(MUT_PROBE_$(1)),probe,port) \
  "$${verdict:-none}" "$${errors:-0}" "$$on/10" "$$off/10" "$$b2b/8" "$$flops" "$$rev/$$revs" $$result;
endef

# Builds side by side, one compile thread each; then each mutant's run and
# the table. A mutant is caught when its run ends in BENCH FAIL. The columns
# "on" and "off" count the single-write cases turning a bank on, or off, that
# saw a mix at the port; "b2b" the cases of writes back to back that saw one;
# "flops" the probe's errors on the delay flops after a reset edge; "rev" the
# REVISION reads that differed from the model, of those made. The build is
# "port" without the probes, "probe" with them.
grade-mutants: $(GRADE_TREE)/patched $(GRADE_CELL_MODELS)
	$(MAKE) --no-print-directory -j $(GRADE_FN_JOBS) $(GRADE_FN_MUT_BINS)
	@survivors=0; \
	printf '%-17s %-52s %-6s %-11s %6s %6s %6s %6s %6s %6s  %s\n' mutant change build verdict errors on off b2b flops rev result; \
	$(foreach m,$(GRADE_FN_MUTANTS),$(call grade_fn_judge,$(m))) \
	echo "grade-mutants: runs '$(GRADE_FN_WINDOW_RUN)', lost_reset '$(MUT_RUN_lost_reset)' with the probes, rev_* '$(GRADE_REV_RUN)'"; \
	echo "grade-mutants: $$survivors of $(words $(GRADE_FN_MUTANTS)) mutants survived"; \
	test $$survivors -eq 0

# ------------------------------------------------------------------------------
# REVISION's tie cells in the grade top's synthesis: the 16 cells, each
# bit's tie into the read data register and its other tie open
# (scripts/rev_ties.py), on the netlist of the grade top's early run (make
# grade-top-ci-early, which runs this after it), expected at the grade's one
# revision setting, FIX_METAL_REVISION (tools/fix_fn.mk): the grade is laid
# out from the four-patch copy. A product's own target passes its setting
# (wide-rev-ties: WIDE_METAL_REVISION). Then the check's bad input:
# that netlist with bit 0's tie-high cell taken out and the readers of bit
# 7's tie-low net tied to 0 in its place; the check must fail on those two
# bits alone.
# ------------------------------------------------------------------------------
GRADE_REV_NETLIST ?= $(GRADE_TOP_CI_BUILD)/synth.v
GRADE_REV_DIR      = $(GRADE_FN_DIR)/rev_ties
GRADE_REV_VALUE    = $(FIX_METAL_REVISION)

# $(call grade_rev_check,NETLIST,NAME): the netlist as JSON (cells, their
# pins' directions and nets), then the check, its lines in NAME.txt
define grade_rev_check
$(GATESYN) json $(foreach lib,$(EQ_LIBS_SS),--lib $(lib)) --top lenham_dbp -o $(GRADE_REV_DIR)/$(2).json $(1) \
  > $(GRADE_REV_DIR)/$(2).log 2>&1 || { tail -n 5 $(GRADE_REV_DIR)/$(2).log; exit 1; }; \
python3 scripts/rev_ties.py $(GRADE_REV_DIR)/$(2).json $(GRADE_REV_VALUE) > $(GRADE_REV_DIR)/$(2).txt
endef

grade-rev-ties: $(GRADE_TREE)/patched
	@test -f $(GRADE_REV_NETLIST) || { echo "grade-rev-ties: FAIL no netlist $(GRADE_REV_NETLIST) (make grade-top-ci-early)"; exit 1; }
	@test -n "$(GRADE_REV_VALUE)" || { echo "grade-rev-ties: FAIL no metal revision setting (GRADE_REV_VALUE)"; exit 1; }
	@rm -rf $(GRADE_REV_DIR)
	@mkdir -p $(GRADE_REV_DIR)
	@echo "grade-rev-ties: $(GRADE_REV_NETLIST), metal revision 0x$(GRADE_REV_VALUE)"
	@status=0; $(call grade_rev_check,$(GRADE_REV_NETLIST),synth) || status=1; cat $(GRADE_REV_DIR)/synth.txt; exit $$status
	@net=$$(grep -A1 ' \\u_regs\.g_rev\[7\]\.u_rev_bit\.u_tie_lo  (' $(GRADE_REV_NETLIST) | \
	  sed -n 's/.*\.L(\([_0-9A-Za-z]*\)).*/\1/p' | head -n 1); \
	test -n "$$net" || { echo "grade-rev-ties: FAIL bit 7's tie-low drives no plain net"; exit 1; }; \
	sed -e '/ \\u_regs\.g_rev\[0\]\.u_rev_bit\.u_tie_hi  (/{:a;/);/!{N;ba;};d;}' -e "/\.L($$net)/!s/($$net)/(1'b0)/g" \
	  $(GRADE_REV_NETLIST) > $(GRADE_REV_DIR)/bad.v; \
	if $(call grade_rev_check,$(GRADE_REV_DIR)/bad.v,bad); then \
	  echo "grade-rev-ties: FAIL the check passed the netlist without bit 0's tie-high and bit 7's tie-low net"; exit 1; fi; \
	failed=$$(grep "^rev-ties: bit " $(GRADE_REV_DIR)/bad.txt | grep -v ": ok$$" | cut -d' ' -f3 | paste -sd' '); \
	test "$$failed" = "0 7" || { echo "grade-rev-ties: FAIL the bad input failed bits '$$failed', not '0 7'"; cat $(GRADE_REV_DIR)/bad.txt; exit 1; }; \
	grep "^rev-ties: bit [07] " $(GRADE_REV_DIR)/bad.txt | sed 's/^/  /'; \
	echo "grade-rev-ties: the check refused the netlist without bit 0's tie-high and with bit 7's tie-low net cut (bits 0 and 7)"
