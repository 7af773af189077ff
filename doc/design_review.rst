==========================
Lenham-DBP design review
==========================

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. Findings DR-1 to DR-10 come from the
review of the first architecture. DR-11 to DR-13 come from a second review
of the changed architecture. DR-14 to DR-23 come from the review of the
clock-gating plan (plan section 12). DR-24 comes from the analysis of a
surviving mutant. DR-25 to DR-27 come from the review of the release 1.2
change (``CTRL.BANK_OFF``, plan section 18), given the specification and the
change and worked by cases on a patched copy. DR-SG-1 to DR-SG-3 come from
the review of the 1.2 GHz grade's plan and limits (plan section 19), and
DR-SG-4 to DR-SG-7 from a review of the grade's constraints, settings and
run-4 layouts, worked by cases with single timer sessions on them; their
results are those of the release run named in each row. DR-R14-1 to DR-R14-3
come from the review of release 1.4's plan (plan section 20), and DR-R14-4
to DR-R14-10 from a fresh review of its constraints, patch and settings on
the run-3 layouts, worked by cases on a copy of the patched sources, a
variant delay line and single timer sessions; their results are those of
release 1.4's release run (``runs/signoff_10.rst``) unless a row says
otherwise. DR-R15-1 to DR-R15-7 come from the review of release 1.5's plan
(plan section 21); their results are those of release 1.5's release run
(``runs/signoff_11.rst``) unless a row says otherwise. DR-R16-1 to DR-R16-5
are the failing cases of release 1.6's fix that its plan answers (plan
section 22), and DR-R16-6 to DR-R16-15 come from a fresh review of its
stages, checks and development runs; their results are those of release
run 12 (commit ``d7103d4``, ``make signoff``, ``runs/signoff_12.rst``)
unless a row says otherwise. DR-R17-1 to DR-R17-5 come from the review
of release 1.7's plan (plan section 23), and DR-R17-6 to DR-R17-14 from a
fresh review of its floorplan scripts, plan and pictures on the
development layouts, worked by cases from the stages' reports and the
layouts' DEFs; their results are those of release run 13
(``runs/signoff_13.rst``) unless a row says otherwise. DR-R18-1 to DR-R18-3
come from a review of release 1.7's design against the interface
specification, the plan and the test note, worked by cases at the ports on
a copy of the RTL; their results are those of release run 14
(``runs/signoff_14.rst``) and the runs that each row names. The function checks that ``make signoff``
does not run (the own bench, its self-test on release 1.5's RTL and the own
mutants, test note section 7.11) give the results of development runs,
which CI repeats. Results are those of the
bench and the third whole sign-off run of each level, on the RTL of commit
``a9e2230`` and the bench of commit ``c69ef49``, unless a row says otherwise;
the results of DR-14 to DR-23 are those of the release run of commit
``1558a35`` (``runs/signoff_6.rst``) and the runs that each row names, and
the result of DR-24 and the mutant figures of DR-20 those of the release run
of commit ``dfea657`` (``runs/signoff_7.rst``).
Severity is high for wrong function, lost data
or a missed target, medium for a check that would pass on a faulty design,
and low for a margin.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 11 27 7 24 21 10

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that shows it
     - Result
   * - DR-1 Request priority starves updates
     - A request stream to one bank (constant ``addr[7:6]``) reads its
       counter macro every cycle. That bank's updates never get a cycle, its
       credits run out, the ingress head blocks and ``ntc_credit`` stops for
       all four banks. A debug read of that bank holds ``ahb_hreadyout`` low
       as long.
     - high
     - Starvation guard. A bank whose oldest pending notice update or debug
       read has waited 16 cycles makes the spine hold ``req_ready`` low for
       two cycles, which gives every bank a read and a write slot.
     - Bench run with a one-bank request stream and notices to all banks.
       Assertions bound every access's wait and the credit gap, and the
       debug read completes.
     - pass: bench ``one_bank``, largest credit gap 32 cycles (bound 64), debug read 48 wait states (bound 64), guard fired 186 times
   * - DR-2 Read-modify-write window on a shared row
     - Fills to entries 8 and 9 of one bank (lanes 0 and 1 of row 2 of
       ``u_sig_ram0``) arrive back to back. The second reads before the first
       writes and writes lane 0 back invalid, so a later evict of entry 8
       trains nothing. An increment of counter 0x123 and a decrement of 0x125
       (both row 0x12) lose one the same way.
     - high
     - Every read-modify-write holds its row from read to write on each
       macro. A later access to a row in flight takes the merged row from
       the earlier update, or waits. Merged rows wait in a write buffer, and
       reads are bypassed from it.
     - Bench runs with back-to-back updates to different lanes and counters
       of one row, checked against the model. A planted fault that removes
       the row hold fails the bench.
     - pass: bench ``same_row``; copies without the row hold fail ``one_bank`` and ``same_row``
   * - DR-3 Latency table omitted the spine-side port register
     - With every partition port registered on both sides, the table missed
       the spine-side prediction register and counted a repeater stage once,
       though it sits on the way up and the way down: 11 cycles against the
       limit of 10.
     - high
     - Bypass, nibble select and thresholds in one cycle before the bank
       output register. Seven edges, nine with a repeater stage each way.
     - ``FIGURE pred_latency_cycles`` in every bench run, held to 10 at most
       by the goal, on the RTL and in gate simulation of the final netlists
       with scan.
     - pass: ``pred_latency_cycles`` 7 in every bench run, on the RTL and in gate simulation of both levels' netlists with scan flops in (sign-off gatesim, 20 of 20 at the top)
   * - DR-4 Credits granted twice around memory test
     - Reset, initialisation and eight credits; the tile raises and drops
       ``tst_mbist_mode``; re-initialisation returns eight more. The sender
       holds 16 credits for an 8-entry queue and a burst loses 8 notices. A
       notice pending when the test starts has nowhere to go.
     - high
     - Credits are granted once per reset. On entry the spine stops notices
       and requests, and the engines start once every bank is idle. Held
       notices go on after re-initialisation.
     - Bench run of reset, traffic, memory test and traffic. The sender
       model asserts that it never holds more than 8 credits and that no
       notice is lost, and the model matches after the test.
     - pass: bench ``mbist_traffic``; a copy granting credits again fails it (sender holds 9)
   * - DR-5 Test-mode inputs passed through port registers
     - Registered ``tst_scan_en`` and ``tst_scan_mode`` are scan flops and
       carry pattern bits in shift. Clock-gate test enables drop, gated
       groups miss shift edges, and the macro enable hold-off lifts, so
       shift writes the macros.
     - high
     - The three ``tst_`` mode inputs are static test nets, never registered,
       buffered to every scan multiplexer, clock gate and macro enable gate,
       and timed in shift.
     - Chain flush of every chain in shift on the final netlists, with the
       macro enables asserted off throughout.
     - pass: shift flush of all 40 chains on both levels' final netlists, 0 wrong bits, no macro enable ever high (``make measure-flush-bank measure-flush-top``, measurement record 1)
   * - DR-6 Memory test started on an edge of a static pin
     - The tile sets ``tst_mbist_mode`` high and then releases reset. No rise
       follows, so the test never starts and ``tst_mbist_done`` stays low.
       The collars route the initialisation writes to idle engines, and the
       banks report initialised with nothing written.
     - high
     - The test starts on the level: pin high and no test finished since
       the pin was last low. Initialisation runs only in function, after
       reset with the pin low and after each test.
     - Bench runs with the pin held high through reset and raised after
       traffic; both report done and pass. A planted stuck bit in one macro
       model sets exactly that macro's fail bit.
     - pass: bench ``mbist_boot`` (5,912 cycles) and ``mbist_stuck`` (exactly MBIST_FAIL bit 6)
   * - DR-7 IR drop limit not split between the levels
     - A limit of 3% at both levels lets a bank cell see 3% in the top grid
       and 3% in its own, 6% in all, with both checks passing.
     - medium
     - 1% inside the bank, fed at its M6 pins; 2% in the top grid from the
       stated bump positions to each bank's pins and the spine's cells.
     - Sign-off ir at both levels.
     - pass: sign-off ir, bank 0.38% / 0.36% against 1%, top 1.54% / 1.85% against 2%
   * - DR-8 Cell ceiling allows three times the estimate
     - A ceiling of 44,000 cells per bank, with the size check's factor of
       1.5, lets a synthesised bank of 66,000 cells pass.
     - low
     - Not adopted. The ceiling is twice each level's estimate because
       synthesis settings alone move the count by half. The planned size is
       held by the count at the first synthesis, with ``UPD_DEPTH`` set within
       4 to 16 to come nearest 22,000 placed cells per bank, and by the die
       area that 52% utilization gives at RTL freeze.
     - Cell counts of the first synthesis and the first placement against
       22,000 and 14,000, in the targets table of the Lenham-DBP plan.
     - not adopted; counts: bank 15,179 synthesised and 18,394 placed, top 6,398 and 10,604, against 22,000 and 14,000
   * - DR-9 Macro power counted twice
     - Sign-off adds the fixed macro power to each macro's own Liberty power.
       The kit views charge 1.345 pJ per clock edge, so a 256x64 is taken at
       about 6 mW and a 128x64 at about 8 mW: 34 mW per bank against 13 mW.
     - medium
     - The flow and sign-off read run-time copies of the kit's Liberty with
       the power groups removed and the timing unchanged, made by a script of
       the project.
     - Sign-off power report gives 3.0 and 2.0 mW per instance. The script's
       own test fails on a view that still carries power.
     - pass: sign-off power gives 13.01 mW for a bank's five macros (3 x 3.0 + 2 x 2.0); ``make macro-lib-test`` refuses a kit view with power
   * - DR-10 Five macros do not fit one column at the bank edge
     - 3 x 42.0 + 2 x 33.6 = 193.2 um against a bank at most about 135 um
       tall. A 6 um channel in front of a pin edge gets no well taps and
       holds neither the collars nor the hold buffers.
     - high
     - Two columns: the three 256x64 at the outer edge, the two 128x64 at
       least 16 um in front of their pin edge. A channel that holds cells is
       at least 16 um wide.
     - Floorplan script's geometry report and the layout picture; sign-off
       placement (taps) on the bank.
     - pass: two columns with an 18 um channel; sign-off placement (taps) passes on the bank
   * - DR-11 Bank select constant at one home
     - Lines interleave over the 64 home nodes by ``addr[5:0]``, so at one
       home the bank select ``addr[1:0]`` never changes. One bank took all
       traffic, and most notices failed the index check, since their
       ``ntc_idx[1:0]`` differed from that constant.
     - high
     - Bank select is ``addr[7:6]``, the index check compares ``ntc_idx[1:0]``
       with ``addr[7:6]``, and the hashes take ``addr[39:8]``. The workload
       run uses one home's addresses.
     - Workload run with ``addr[5:0]`` constant: throughput figures at least
       1,000 per 1,000 cycles, no mismatch counted, requests spread over the
       four banks.
     - pass: bench ``workload`` at one home (``addr[5:0]`` = 5), 1000 requests and 1000 notices per 1000 cycles
   * - DR-12 ``tst_mbist_mode`` unsynchronised and switching live collars
     - The pin changes with no relation to ``mesh_clk``. It reached the test
       controller's flops unsynchronised and switched the collars while the
       function had macro accesses in flight, which can corrupt a row or
       start the engines in some banks only.
     - high
     - One two-flop synchroniser in the top. The registered ``bist_mode``
       selects the collars and changes only with every macro enable off,
       after the banks report idle. The top starts initialisation after
       ``bist_mode`` has fallen.
     - Sign-off crossings on the synchroniser. Bench runs that raise and
       drop the pin during traffic, with an assertion that ``bist_mode``
       changes only with every macro enable off; the model matches after
       the test.
     - pass: benches ``mbist_traffic`` and ``mbist_boot``; sign-off crossings; the credit model's copy without the wait finds its counterexample
   * - DR-13 Sampler decrements trip the starvation guard
     - With one request and one evict per bank every four cycles and every
       request hitting, a decrement with its own read and write needs five
       counter macro cycles in four. The backlog made updates wait 16
       cycles, and the guard lowered ``req_ready`` under spread traffic.
     - high
     - A decrement reuses its request's row read and needs only a
       write-buffer slot. It never waits and never counts toward the guard.
       With no slot free it is dropped and counted in ``DROPPED_DECS``.
     - Workload run with the heavy evict-and-hit mix checks ``GUARD_COUNT``
       = 0 and the throughput figures.
     - pass: bench ``workload`` with the evict-and-hit mix, GUARD_COUNT 0 and DROPPED_DECS 0
   * - DR-14 Top register gates hold stale values through reset
     - A write sets ``GEN_SIZE`` to 16. A reset follows. The register's gate
       is enabled only by the write strobe, which reset holds at 0, so
       ``GEN_SIZE`` and its bank copies keep 16 and the banks swap
       generations after 16 fills against the model's 1,024.
     - high
     - Every gate whose group holds a register with a reset value takes the
       reset into its enable flop, so it is open on every reset edge.
     - Bench ``resets`` writes ``CTRL`` before each reset and compares every
       prediction after it with the model, which restarts from the reset
       values; the four-state reset check from power-up. Bench ``reg_reset``
       (run ``+test=resets +then=reg_reset,pipe_reset``) writes ``CTRL``
       0x781, ``GEN_SIZE`` 4 and ``DBG_SEL`` 0x7F0E, applies a 4-cycle
       reset, reads all three over AHB-Lite against their reset values, and
       compares the predictions and eight fills after it with the model.
     - pass: every enable flop of a spine gate with reset-valued registers resets to 1 (RTL ``7234ac0``, ``81c3bb1``); bench ``resets`` and ``make reset-x`` pass. ``reg_reset`` reads 0x3C0, 1,024 and 0, all predictions after the reset match the model (code 0), and the eight fills all hit in one generation: BENCH PASS in ``make -f tb/bench.mk bench`` (13 of 13 runs) and in ``signoff run -j 4 signoff/lenham_dbp.toml --only lock,design,bench`` and the same for ``dbp_bank`` (bench 15 of 15 items at each level), RTL of ``dfea657`` with the bench of commit ``72f7098``
   * - DR-15 Reset and wake pins captured early in the bank's tree
     - ``root_en_q`` sits at the bank's clock root, ahead of the tree by the
       bank's insertion delay. Fed from the reset pin and ``pwr_wake``, whose
       budget counts from the mean arrival, the far banks lose that delay
       from a 500 ps spine path, and ``root_en_q`` is a port register far
       from the mean arrival.
     - high
     - ``root_en_q`` is a port register of the bank, clocked with the gated
       registers by the bank's tree builder (282 ps against a register mean
       of 270 ps at SS), so the reset pin and ``pwr_wake`` reach it on the
       500 ps budget of every spine input. ``pwr_wake`` joins the spine
       inputs at 500/0 ps.
     - Sign-off timing and skew at port registers on the bank; the gate
       slack report (setup at SS, hold at FF) in every run.
     - pass: bank sign-off slack, clocks (skew at port registers) and sdc pass in the release run (``runs/signoff_6.rst``); root gate enable slack +384.4 ps setup, +392.8 ps hold at SS (``scripts/gate_slack.tcl``, run A of ``runs/closure_1.rst``)
   * - DR-16 Work sent at the first edge after reset finds the gate closed
     - With ``pwr_wake`` reset to 0, the bank's enable falls at the first edge
       out of reset, and the ``cfg_init_start`` pulse of the next edge is not
       taken. Initialisation never ends and ``req_ready`` stays low.
     - high
     - ``pwr_wake`` resets to 1 and stays 1 while the memory-test controller
       is out of its function state, which covers boot, initialisation and
       memory test.
     - Bench ``resets`` from a state with every bank gate closed; the
       four-state reset check.
     - pass: ``pwr_wake`` resets to 1 and follows the controller's next state (RTL ``81c3bb1``); bench ``resets`` and ``mbist_boot`` pass, ``make reset-x`` checks ``pwr_wake`` and ``root_en_q`` after reset
   * - DR-17 A configuration write reaches a closed bank for one edge only
     - A closed bank with 500 fills counted takes a ``GEN_SIZE`` of 10 on the
       one edge that the write's wake gives. The swap condition then holds
       but the bank gets no further edge, so the clear starts only at the
       next fill, and that fill goes to the wrong generation.
     - high
     - No fault in the design: the swap condition is evaluated only at a
       counted fill, so a lowered ``GEN_SIZE`` starts the clear at the next
       fill in a gated and an ungated bank alike. The plan (section 2.7) now
       states this.
     - Bench ``idle_bursts`` writes ``CTRL`` and ``GEN_SIZE`` in idle windows
       and compares every probe and counter with the model; bench
       ``gen_swap``.
     - pass: benches ``idle_bursts`` and ``gen_swap``
   * - DR-18 One enable named for the request and the notice port
     - The plan named ``in_valid_q`` for both the request data gate and the
       ingress entry gates. A notice with no request in the same cycle would
       leave its entry unwritten, and a request with no notice would carry
       the previous request's data.
     - high
     - The request data gate takes the request port register's valid, and
       the ingress entry gates take the notice port register's valid.
     - Bench ``idle_bursts`` mixes cycles with a request alone and with a
       notice alone.
     - pass: the request data gate takes the request path's ``in_valid_q``, the ingress entries the notice path's (RTL ``81c3bb1``); bench ``idle_bursts`` sends single requests and single notices
   * - DR-19 A spine repeater stage would outrun the wake
     - With one spine register added on the way up, the request reaches the
       bank pin one edge after its wake has lapsed and is not taken.
     - high
     - The design has no repeater stage (latency 7). If one is added,
       ``pwr_wake`` passes through the same stage; the plan says so.
     - No test: the stage is not in the design.
     - not applicable: no repeater stage in the design
   * - DR-20 The wake assertion misses work that the busy term covers
     - An assertion built from ports, credits, reads and a 5-cycle request
       window passes when a sampler clear or a write-buffer drain is frozen
       by a closed gate, so a mutant that removes engine activity from the
       busy term survives. Terms that duplicate ``pwr_wake`` give mutants
       that no test can kill.
     - medium
     - The own bench build's probe takes the bank's pending work from the
       bank's busy flags as well. Terms of the bank's enable that the
       spine's ``pwr_wake`` also covers stay, since the bank's own port
       contract needs them; a mutant of one of them is equivalent at the
       block's ports.
     - Sign-off mutants at both levels; the own build's probe in every
       bench run. The directed sampler test ``gen_sampler`` (run
       ``+test=gen_swap +then=gen_sampler``): ``GEN_SIZE`` 4, four fills in
       bank 2, 200 idle cycles, probes whose answer the swap decides, then
       four more fills, 200 idle cycles, a debug read of the cleared row and
       the probes again, all against the model; with the probe in the own
       build, without it in sign-off. ``drain_sig`` (run ``+test=idle_bursts
       +then=drain_sig``) times a memory test's drain on a bank's last
       signature write.
     - pass: sign-off mutants 28 of 30 and 20 of 20 at the bank, 28 of 30 and 17 of 20 at the top; no survivor removes a term of a gate's busy state (the age hold-off's mutants went with it, DR-24); the survivors are listed in ``runs/signoff_7.rst``, section 6. ``gen_sampler``: 14 probes, 4 sampler hits after each swap, the cleared row empty 200 cycles after the swap, root gates closed with work in flight 0 over 13,008 cycles (own build). With ``drain_sig``, ``signoff run -j 4 signoff/lenham_dbp.toml --only mutants`` gives 28 of 30 and 18 of 20 at the top (mutant 110, a signature write left out of the engine's idle, caught) and ``signoff/dbp_bank.toml`` 28 of 30 and 20 of 20, bench of commit ``72f7098``, RTL unchanged; the survivors left are in the test note, section 7.6
   * - DR-21 A gate enable not named as a flop
     - ``u_dec_gate`` was listed with enable ``look_valid``, which reads as a
       combinational hit signal from the macro read data.
     - low
     - ``look_valid`` is the bank's stage-3 valid flop ``s3_valid_q`` on the
       counter engine's port; the plan names the flop.
     - Gate slack report on every clock gate, not only the root gates.
     - pass: ``look_valid`` is ``s3_valid_q``; the gate slack report covers every clock gate of both levels (9 per bank, 19 in the top), all positive
   * - DR-22 Request and AHB-Lite pins meet at the wake flops
     - Each ``pwr_wake`` flop took the request pins (410 ps) from the south
       edge and the AHB-Lite address phase (500 ps) from the north edge,
       which leaves a narrow window of placement in the middle of the spine.
     - low
     - Kept: the register-access wake takes the address-phase pins, since
       the wake must lead the bank read valid, which leaves one edge after
       the registered address phase. The path is timed with the other AHB
       inputs.
     - Top sign-off timing at SS on the paths into the wake flops.
     - pass: top sign-off slack passes in the release run (worst setup path is the AHB write strobe decode, not a wake flop)
   * - DR-23 Idle estimate without leakage and for one bank
     - The estimate of 3% counted clock power only, and the measurement
       covered one bank. The top alone idles near 16% of its own full load.
     - low
     - Idle and full load are measured on the assembled block (top and four
       banks, final netlists) with leakage, and the target is judged on the
       whole block; per-level shares are reported beside it.
     - ``make measure-power`` on the final layouts.
     - pass: 3.87% for the whole block (1.288 mW idle over 33.289 mW at TT), each bank 0.75%, the top alone 24.5% (``make measure-power`` in the release run, ``runs/measure_3.rst``)
   * - DR-24 The write buffer's age hold-off serves no function
     - A written entry is held for two cycles so that an earlier read finds
       it, but every such read has compared against the buffer before the
       slot could be reused. The hold-off only withholds a slot, which can
       drop a decrement and delays credits. The mutants that invert or
       remove the age compare survive at the block's ports (bank 11, 95,
       103).
     - low
     - The hold-off is removed (commit ``704252f``): a clean entry is free
       from the cycle after its write lands, and the engine's ``aging``
       busy term of the root gate goes with it. Plan section 5 gives the
       margin that reads in flight keep without it.
     - Plan section 5 states what the hold-off changed. The own bench
       build's bypass probe checks every read return, lookup and decrement
       base against a shadow of the counter rows (test note, section 7.4),
       in every run of ``make bench``. Its self-test, ``make
       bench-bypass-selftest``, drops an entry one cycle early, as its
       write lands, and must end in BENCH FAIL. Both run in CI.
     - pass: 65,479 row uses and no stale row in the 13 own runs of commit
       ``704252f``, 210 of them corrected by an entry already written back;
       the self-test's engine gives 29 stale rows and BENCH FAIL
   * - DR-25 One CTRL write mixes old and new fields for three requests
     - ``BANK_OFF`` acts at the spine's prediction register (edge A+6 of a
       request accepted at A), ``ENABLE`` and the thresholds in the bank
       through its configuration copy (edge A+4). With ``CTRL`` = 0x2381
       (bank 1 off, bank 1's own code 2) a write of 0x0380 ending at edge E
       gives the request to bank 1 accepted at E-4 code 2, which neither
       the old word (0) nor the new word (``ENABLE`` 0, so 0) gives; the
       same at E-5 and E-3, and for 0x2381 to 0x0391.
     - high
     - Release 1.2 (and 1.3) keep the RTL and the firmware rule of the
       interface specification (section 6.4). Release 1.4 delays
       ``BANK_OFF`` by three more spine stages per bank bit
       (``eco/ctrl_word.patch``, 12 flops), so all four fields reach a
       request from E-2 (plan section 20.2).
     - ``bank_off_window`` with the cases of DR-R14-1 and DR-R14-4 on the
       grade's copy and, by ``make grade-bench-selftest``, on release 1.2's
       top RTL
     - fixed in release 1.4: every case passes on the grade's copy (sign-off
       bench, release run); on release 1.2's top the bank-on cases see the
       mix at E-5 to E-3 in 10 of 10 and end in BENCH FAIL. Release 1.2
       keeps its rule.
   * - DR-26 The model allows a mix of fields that no word gives
     - The reference model judges a request in the window by the union of
       the bank's possible codes and the possible ``BANK_OFF`` states, and
       takes ``ENABLE`` and the thresholds at the time of the call. A design
       with DR-25's mix, or a worse one, passes ``bank_off_window``, and no
       test changes ``ENABLE`` or a threshold with ``BANK_OFF`` while a
       request is in flight.
     - medium
     - Release 1.2's model stays with its rule. Release 1.4's model (in
       ``eco/ctrl_word.patch``) judges a request in the window by the union
       of the old and the new whole word's codes, never a mix of fields;
       its self-test adds checks of writes at consecutive edges.
     - The model's self-test (292 checks) and ``bank_off_window`` on the
       grade's copy; the same cases on release 1.2's top
     - fixed in release 1.4: the self-test and every bench run pass on the
       grade's copy, and the whole-word model refuses release 1.2's top
   * - DR-27 A boundary in the specification that no test checks
     - Section 6.4 gave the boundary of 5 cycles before the end of the
       write's data phase as a result of ``bank_off_window``, which prints
       the pattern but fails only for a request 8 or more cycles after with
       the old value or 8 or more before with the new one; a delay of 0 to
       13 cycles would pass.
     - low
     - Section 6.4 now gives the boundary as the RTL's and says that the
       run prints it and checks only the rule.
     - ``bank_off_window`` log: the first new value at k = -5 in every bank
       and both directions.
     - pass: documented
   * - DR-SG-1 Outline bounded by area alone
     - A bank widened by 10 sites to 82.836 x 126.36 um is 10,467 um2 and
       passes the 10,470 um2 goal; the die then grows to 184.248 x 255.96 um,
       47,160 um2, under 47,180 um2, yet 1.08 um wider than the tile slot.
     - high
     - The grade's limits bound width and height (bank 82.30 x 126.37 um, die
       183.17 x 255.97 um) and the plan states the outline as dimensions
       (section 19.2); both grade configurations hold the ports, pin shapes,
       pin order and outline of release 1.2's layouts by ``[frozen]``.
     - Sign-off goals ``die_width_um`` and ``die_height_um`` and ``frozen``
       at both grade levels, release run
     - pass: width 82.296 and 183.168 um, height 126.36 and 255.96 um; ``[frozen]`` 4 of 4 at both levels (``runs/signoff_9.rst``)
   * - DR-SG-2 Threshold-voltage swap taken as area-neutral
     - An SLVT ``SDFHx1`` launches about 12 ps earlier at FF than RVT (LVT
       about 8 ps) against the bank's +10.9 ps of hold; each repair costs a
       hold buffer (0.058 um2) of the bank's 18.9 um2 margin.
     - medium
     - The grade sets no threshold voltage of its own: repair chooses by
       slack as in release 1.2 and hold is repaired and read at FF after it.
       Hold endpoints under 12 ps at FF are counted in every run
       (``make grade-classes``), as are hold buffers and the flops by
       threshold voltage (plan section 19.5).
     - Hold at FF in every grade run (func and shift), the grade bank's
       utilization by the own script, the run record's count of hold buffers
     - pass: hold +10.7 ps (bank) and +14.9 ps (top) at FF, flat +7.7 ps; utilization 51.77%; 1,102 and 1,239 hold buffers in run 4 (``runs/lenham_dbp_1g2_closure_1.rst``)
   * - DR-SG-3 Skew bound kept at 45 ps
     - The plan's bound on skew across the levels is 5% of the period, which
       is 41.65 ps at 833 ps; a spread of 44.6 ps would pass 45 ps at 5.35%.
     - medium
     - 41 ps in the plan (section 19.3) and as the skew script's limit for
       the grade levels (``DBP_GRADE=1g2``); the release keeps 45 ps.
     - Own skew measurement at SS and FF on the grade's layouts against
       41 ps; ``measure-selftest`` refuses 42 ps for the grade
     - pass: 38.2 ps at SS and 22.1 ps at FF against 41 ps (``runs/measure_6.rst``)
   * - DR-SG-4 The reset's budget at the bank edge does not add up at 833 ps
     - ``mesh_rst_n`` is the one bank input that comes from a top port, not a
       spine register. It reached ``u_bank0`` 520 ps after the top's
       reference register (410 ps outside the die and 110 ps of spine at SS,
       run 4), while the bank's SDC granted 460 ps: the bank alone read
       +97.4 ps on it and the top's sign-off +0.9 ps, so a bank change of a
       few ps would fail the top while the bank still read +90 ps.
     - medium
     - At 1g2 the bank's SDC gives the reset its own outside part, 530 ps
       (410 ps and the spine's run), in ``dbp_bank.sdc`` and
       ``dbp_bank_1g2.toml``; plan section 19.3 gives the derivation. A
       spine register for the reset would change the reset's edge count
       (section 11), an RTL change that the grade does not make.
     - Bank alone at SS on ``mesh_rst_n``, against the top's sign-off slack
       on the same run, release run
     - fixed: the bank reads the reset against 530 ps; the top +5.2 ps at SS (``runs/signoff_9.rst``)
   * - DR-SG-5 The bank pads its scan inputs against 31.5 ps where the top
       delivers 16.5 ps
     - The bank's SDC at 1g2 sets -min 15 ps on ``tst_scan_in`` and a
       ``BUFx4_ASAP7_75t_R`` driver on every input, which adds 16.5 ps at FF,
       so the bank pads against 31.5 ps; the top's run to
       ``u_bank3/tst_scan_in[1]`` took 16.5 ps at FF with its drivers. Hold at
       ``u_bank3/req_tag_q[0]$_DFF_P_/SI`` at FF: bank alone +25.7 ps, top
       view +11.7 ps, flat +8.5 ps (run 4). The bank's own check is 17 ps
       optimistic there; only the top's check and flat timing hold it.
     - medium
     - Release 1.4: setup comes off the paths from ``tst_scan_in`` in func
       and mbist at both grade levels, on the proof of each level's
       equivalence check with the scan enable at 0 (plan section 20.3), and
       the bank's least delays are derived from the top's runs and the
       copies' lags in a hold check's frame, bounded by the 41 ps skew limit
       and the derates' share: -39 ps on ``tst_scan_in``, -9 ps on
       ``tst_scan_en``. The derivation compares the same load behind each
       pin in both levels, so the bank's driver and internal wire count on
       both sides.
     - ``make grade-least`` (SS and FF) and ``make grade-scan-hold`` (bank
       alone, top view and flat on every copy's scan pins), release run
     - fixed: see DR-R14-2 for the figures
   * - DR-SG-6 Flat timing in shift times no gated register, and the scan
       enable is timed in no mode
     - Both SDCs hold ``tst_scan_en`` at 1 in shift, so every ICG passes only
       the falling edge in the timer: in a flat shift session at FF 370 of
       15,223 register clock pins have a rising arrival, and no path through
       a bank's scan pin is found. The flat summary still counts shift as
       judged. The levels' own sign-off times gated registers in shift, and
       the kit's ``SI`` hold arc does not depend on ``SE``, so no miss is
       hidden on these layouts; a shift-only fault would pass the flat check.
     - medium
     - Release 1.4 times ``tst_scan_en`` as data in shift at both grade
       levels (2,000 ps, least 0 ps at the top and -9 ps at the bank), and
       every flat session times it as data on both products, counts the
       register clock pins with a rising arrival and stops on any without
       one. The count of 370 came from the stand-alone timer; the
       flow's timer passes the rising edge through a gate whose test enable
       is held at 1, so flat timing in release 1.3 did time the gated
       registers, and only the scan enable's own paths were untimed.
     - ``make flat-clock-selftest`` (two bad inputs refused), the flat
       sessions of both products and the levels' whole runs, release run
     - fixed: 15,235 of 15,235 clock pins rising in every grade session and
       15,223 of 15,223 on release 1.2's layouts; no miss on either
   * - DR-SG-7 Section 19 quoted figures of early runs
     - Plan section 19.3 gave the top's static drop of 1.93% from run 1,
       0.5 mV under the limit, after runs 3 and 4 had changed the top's
       repair; the drop of run 4 was 2.051%.
     - low
     - The grade's grid gained a fourth M8 pair, and section 19 gives the
       release run's figures.
     - Sign-off ir at ``lenham_dbp_1g2``, release run
     - fixed: 1.94% at the release run; section 19 gives its figures
   * - DR-R14-1 Mixed-write cases on one bank and one direction
     - The planned DR-25 cases (0x2381 to 0x0380 or 0x0391) change only
       ``BANK_OFF`` bit 1, so the other banks' delay flops are never
       exercised: a fix that delays only bank 1's bit, or takes bank 0 from
       the wrong stage, passes; only the bank-on direction can fail on
       release 1.2, and only with counters trained between the thresholds.
     - medium
     - ``bank_off_window`` on the grade's copy: per bank, words that change
       only ``BANK_OFF[b]`` with ``ENABLE`` and with ``DEAD_THR``, both
       directions, and one word flipping all four bits with ``DEAD_THR``;
       requests at every edge from E-8 to E+8 on counters trained to 10,
       between the thresholds 10 and 12. Turning a bank on catches too
       little delay, turning it off too much (test note, section 7.8).
     - ``make grade-bench-selftest`` (release 1.2's top), ``make
       grade-mutants``, the grade top's sign-off bench, release run
     - pass: on release 1.2's top the bank-on cases see the mix in 10 of 10
       (BENCH FAIL); on the fix 340 requests, none mixed; mutants of the new
       flops 7 of 7 caught (2 and 4 stages, one bank's stage, another bank's
       bit, a stuck bit, ``load_on_pulse``, ``lost_reset``)
   * - DR-R14-2 The bank's least scan delay from its own mean clock
     - Each level times ports from its own mean register clock. A copy
       clocked later than the top's mean sees a 0 ps least scan input (or
       scan enable) delay later than the top delivers it, so the bank's own
       hold check stays kinder than the top's run.
     - medium
     - Least delays derived from the top's runs to each load behind each
       copy's scan pins, less the bank's own driver and wire, less the
       copy's lag in a hold check's frame, bounded by the 41 ps skew limit
       and the derates' share: -39 ps and -9 ps (plan section 20.3).
     - ``make grade-least`` at FF and SS with its self-test, ``make
       grade-scan-hold``, release run
     - pass: margins -4.1 ps on ``tst_scan_in`` and 28.7 ps on
       ``tst_scan_en`` at FF (4.1 and 73.9 ps at SS) against -39 and -9 ps,
       lags +5.1 to +16.9 ps at FF; the self-test refuses -3.1 and 29.7 ps.
       Hold at FF through the scan pins: bank alone 16.6 to 38.3 ps on
       ``tst_scan_in`` and 54.4 ps on ``tst_scan_en``, the harshest reading
       on every one of the 36 pins of the four copies (top view and flat
       57.2 ps and more)
   * - DR-R14-3 Release 1.2's scan enable tree never hold-checked
     - Release 1.2 keeps the scan enable constant in shift, so its tree to
       every scan flop and clock-gate test enable was never hold-checked at
       FF.
     - low
     - The flat shift session times ``tst_scan_en`` as data on release
       1.2's layouts too (analysis only, its flow unchanged); a miss would
       be listed in ``signoff/pending``.
     - ``make eco-flat``, release run
     - pass: shift +6,922.6 ps setup at SS and +12.9 ps hold at FF, the
       worst hold unchanged from release 1.2's recorded session; the scan
       enable's own flat hold at least +138.6 ps; 15,223 of 15,223 clock
       pins rising; ``signoff/pending`` stays empty
   * - DR-R14-4 No test writes CTRL twice in a row
     - A delay line that loads ``CTRL.BANK_OFF`` three edges after each
       write pulse (7 flops) equals the design after a single write and
       passed every sign-off run; with 0x2381 and 0x0380 written in
       consecutive cycles it gives a request at E-2 code 2, which no word
       gives.
     - medium
     - Cases of two and three pipelined ``CTRL`` writes in every bank, with a
       request at every edge from E1-8 to E_last+8, judged by the
       whole-word model; the variant is a mutant of ``grade-mutants``.
     - ``bank_off_window``, ``make grade-mutants``
     - pass: 148 requests, none mixed; ``load_on_pulse`` caught in 8 of 8
       back-to-back cases and in none of the single writes
   * - DR-R14-5 The lost reset of the delay flops survives
     - Under a legal reset of 4 or more cycles the unreset line holds 0 by
       the time any request reaches the merge, so no port run sees it, and
       ``grade-mutants`` failed.
     - medium
     - The own probe build checks the delay flops at 0 from the first
       reset edge to the first edge after the release, in every run that
       resets; ``lost_reset`` runs in that build. The design is unchanged.
     - ``make grade-mutants``, ``make grade-bench``
     - pass: ``lost_reset`` caught (the flops read 0xFFF, 0xFFF, 0xFF0 and
       0xF00 after the first four reset edges of ``bank_off_regs``)
   * - DR-R14-6 The bank's views carry no setup check on the scan inputs
     - Written in func, where the grade's SDC takes setup off
       ``tst_scan_in``, the views held only hold arcs there, so the top's
       shift mode timed no setup at the 32 scan pins of the banks.
     - low
     - The views are written with ``SDC_VIEW``, under which the bank's
       exception does not apply; the top's own exception covers func and
       mbist.
     - The grade bank's SS view (``setup_rising`` and ``hold_rising`` on
       every ``tst_scan_in`` pin), release run
     - fixed
   * - DR-R14-7 The lag of the least-delay check is not the hold check's
     - The script took the lag from late clock means; a hold check launches
       from the reference's early clock, 5 to 9 ps more lag at FF, and the
       41 ps bound held no derate share. It ran at FF only, and its
       self-test tried values 10 ps too high.
     - medium
     - The lag in the hold check's frame, the derates' share added to the
       bound, both corners, a self-test at 1 ps above the margins; the SDC
       values moved from -31 and -1 ps to -39 and -9 ps.
     - ``make grade-least`` and its self-test, release run
     - fixed: see DR-R14-2
   * - DR-R14-8 The top's view reads the scan pins kinder than flat
     - On run 3 the top's check read 5.3 to 10.3 ps more hold than flat on
       every scan input: about 6 ps from flat timing's reference (the mean
       of all registers) and 0.9 to 4.3 ps of view optimism.
     - medium
     - None in the flat reference; the bank's own reading is kept the
       harshest of the three by its least delays, and the scan pin table
       shows all three.
     - ``make grade-scan-hold``, release run
     - open: bank alone the harshest on every pin; the view's optimism
       against flat stays a listed weakness
   * - DR-R14-9 The documented least delays differ from the runs
     - Plan section 20.3 and a commit gave 2 ps on the scan enable where the
       tree had -1 ps.
     - low
     - Section 20.3 and the run record give the release run's values and
       derivation.
     - Plan section 20.3, ``runs/lenham_dbp_1g2_closure_2.rst``
     - fixed
   * - DR-R14-10 A crossing reason claims a check not made; untimed model
       writes
     - The top's crossing entry said the bank's own search finds no crossing
       from ``tst_scan_in``, where both levels' searches take the pin as 0;
       two bench writes gave the model no edge, and one pipelined write was
       not given to it.
     - low
     - The entry's reason cites the equivalence proof alone; the bench
       passes every write's edge to the model.
     - ``signoff/lenham_dbp_1g2.toml``; ``make grade-bench``
     - fixed
   * - DR-R15-1 Metal fixes judged by a keep that refuses them
     - The plan's trial metal fixes were to be judged by ``[frozen]``
       keeping logic against the base DEF; a flipped ``REVISION`` bit or a
       rewired next-state gate is a logic change that this keep refuses,
       and without it routing, DRC and LVS never compare the layout with the
       patched RTL, so a wire on bit 1 instead of bit 0, or a miswired
       spare, would pass.
     - high
     - A fix's configuration keeps ports, pins, pin order, outline and base
       layers with ``layers`` limited to metal and vias (M1 to M7 at the
       top, M1 to M6 at the bank); equivalence (equiv, rtl) proves the fixed
       netlist equal to the resynthesised patched RTL, as release 1.2's ECO
       configuration does (plan section 21.7). The sign-off command's
       ``[frozen]`` layers are the layers kept, so release 1.6's
       configurations name those above the fix's metal, V6 to V9 and M7 to
       M9 at the bank, V7 to V9 and M8 and M9 at the top (plan section 22.6,
       DR-R16-13).
     - The first metal fix's configurations (release 1.6): their whole runs
       passing, and the same fix wired to the wrong bit failing equivalence
     - pass: ``dbp_bank_1g2_r1`` and ``lenham_dbp_1g2_r1`` SIGNOFF PASS
       in release run 12 (commit ``d7103d4``, ``runs/signoff_12.rst``),
       recorded; ``equiv`` and ``rtl`` 6 of 6 at both levels,
       ``[frozen]`` 13 of 13 and 11 of 11 with base layers and clock tree
       kept, 0 cells added, removed, resized or moved. ``rev_bit1`` (bit 1
       moved instead of bit 0) and ``wrong_bit`` fail equivalence (``make
       fix-variants``). The development whole runs had passed every check
       but ``record`` and, at the top, ``levels``, for want of a row
       before ``--record``
   * - DR-R15-2 Spare area taken from the scan inputs' hold padding
     - The bank's area for about 2% spares is 53.6 um2 against 7.3 um2 left
       under 52% (46 um2 to recover); the plan's first source, the scan
       inputs' hold padding (about 16.6 um2), exists only to meet the
       derived -39 ps least delay, so removing it breaks that hold check or
       relaxes the derived value.
     - medium
     - The padding stays; the area comes from repair's buffers (hold repair
       with the kit's delay cells, slack given for area), the tree's leaf
       loading, and the spares are sized to what that gave back (32
       clusters, 50.9 um2).
     - Grade bank's utilization by the own script with spares; least delays
       check (``make grade-least``) in the release run
     - pass: utilization 51.87% with 50.9 um2 of spares; cells without spares 2,622.1 um2 against release 1.4's 2,679.1 um2; least delays -1.4 ps at FF and +0.4 ps at SS against -39 ps on ``tst_scan_in``
   * - DR-R15-3 Spare flops behind a register group's own gate
     - A spare flop on a register group's gated leaf clocks only when that
       group is enabled, so a fix that adds a state bit to the pending-update
       logic misses updates, and moving its clock pin changes the tree, skew
       and hold.
     - medium
     - Spare flops hang just below each bank's root gate and on the spine's
       ungated branch at the top; the spare map records each spare flop's
       clock chain and fails on any clock gate on it other than the bank's
       root gate.
     - ``make grade-spare-map`` on the routed databases; skew across the
       levels with the spares as sinks (41 ps)
     - pass: 64 spare flops on 33 leaf nets below ``u_root_gate.u_icg/GCLK`` in the bank, 44 on 13 leaf nets of ``mesh_clk`` in the spine, no clock gate on the way; skew 38.9 ps at SS and 22.7 ps at FF with them as sinks
   * - DR-R15-4 No lever named for the top's static drop
     - The planned 1.9% margin lies 0.06 points above release 1.4's
       1.844%; a new placement with 2% more cells can miss it.
     - medium
     - Drop within the 2% share; above 1.9% the M9 straps under the same
       bumps are widened in the base. Top run 1 read 1.902%; the straps went
       from 1.6 to 2.4 um (1.663% on run 2, ``runs/lenham_dbp_1g2_base_1.rst``).
     - Sign-off ``ir`` at the top in every run of the release
     - pass: top 1.61% (run 1: 1.902% with 1.6 um straps), bank 0.39%
   * - DR-R15-5 Release 1.4 cannot be rebuilt with its views from its commit
     - ``e4b9fe5`` fails ``make handoff`` on the tied scan-enable warning
       that ``1e412ba`` later accepted, and a clone of main holds no tags.
     - medium
     - The README's release table names, for each release, the commit of its
       release run and the first commit that also builds its hand-off
       views.
     - A clean clone checked out at ``1e412ba``, with the layouts of release
       1.4's release run (the clean checkout of ``e4b9fe5``): ``make
       handoff``
     - fixed: ``make handoff`` at ``1e412ba`` built both products' views
       with their manifests (24 and 24 views, 16 min, without building a
       layout); the same command at ``e4b9fe5`` had refused the grade top's
       func SDC (STA-3793)
   * - DR-R15-6 The spare mix names a mux the kit lacks
     - The plan's mix names a 2:1 mux; the kit's libraries have none, and the
       flow bars the remaining candidates.
     - low
     - A 2:1 select from ``AO22x1`` and ``INVx1`` (``sel_ao22``,
       ``sel_inv``) in every cluster.
     - Spare map
     - pass: 32 and 22 selects, each ``AO22x1`` with its ``INVx1``
   * - DR-R15-7 CI over its aim with more checks to come
     - CI took 20 min 24 s against its 20-minute aim, and the release adds a
       patch, bench cases and mutants.
     - low
     - The grade's bench and mutant builds compile their C++ at -O0 and
       Verilator's own optimisation off for the bench cases on release
       1.2's top: the grade's function targets took 913.1 s before and
       451.7 s after, each alone at CI's flags.
     - ``.ci/run`` in a clean clone, timed
     - pass: ``.ci/run`` in a clean clone of commit ``5666ada`` passed in 10 min 37 s on the idle machine; its first run on ``19269d4`` failed a locked self-test recipe on a SIGPIPE, fixed in the Makefile
   * - DR-R16-1 REVISION can disagree with the masks
     - The fix's RTL, model and layout can disagree on ``REVISION``: a
       metal change that moves bit 1 instead of bit 0, or an RTL or model
       left at 0, gives a read that the masks do not carry, and a read of 0
       cannot tell a missed move from release 1.5.
     - high
     - ``METAL_REVISION`` 8'h01 in the top's RTL and in the model; the top's
       stage reads the value from the copy's RTL and moves each bit's net
       to its tie by query; equivalence against the resynthesised
       four-patch RTL.
     - Bench ``protocol`` read, own mutant ``rev_zero``, ``make
       fix-rev-ties-routed``, variant ``rev_bit1`` (``make fix-variants``)
     - pass: ``REVISION`` 0x00000001 after reset and after a write;
       release 1.5's RTL refused (2 of 2 reads); ``rev_zero`` caught; 16 of
       16 tie cells in the routed top, bit 0 on its tie-high; ``rev_bit1``
       refused by equivalence ("2 of 1879 registers' next states differ
       from the synthesised netlist: u_regs.hrdata_q[0],
       u_regs.hrdata_q[1]")
   * - DR-R16-2 A gate on the dead bit alone blocks the live test
     - The dead compare's net ``_05881_`` feeds both code bits, one level
       before each. A gate on the dead bit alone answers no-prediction
       where ``DEAD_THR`` 0 must give live, since the compare still keeps
       every counter out of the live test; and any gate on this path adds
       cells to a path that reads +62.8 ps at sign-off on release 1.5.
     - high
     - The gate sits on the common net, found by query with its polarity:
       not-dead' = ``NAND2``(``INV``(``_05881_``), flag ``QN``), both code
       bits' pins moved. The stage reads the prediction path on
       global-route estimates before any wire is laid and fails on a
       negative reading of the extracted base plus the change.
     - Own mutant ``dead_off_dead_only``; ``equiv`` of the fixed bank; the
       stage's timing read (``1_rewire_timing.txt``); sign-off slack
     - pass: ``dead_off_dead_only`` caught (209 errors, 6 of 6 ``dead_off``
       cases, 16 of 16 words); ``equiv`` 6 of 6; prediction path -3.4 ps
       on estimates, +3.2 ps extracted base plus change, +4.4 ps routed on
       the flow's extraction, +22.3 and +25.5 ps at sign-off (see DR-R16-9)
   * - DR-R16-3 A used spare flop that no chain reaches
     - The flag is a spare ``DFFHQNx1`` without a scan input. Left out of
       the chains it is unscanned, and release 1.5's chain trace, which
       follows scan flops' scan inputs and counts scan flops alone, passes
       the bank and its flush all the same.
     - medium
     - The stage stitches the flag through its cluster's 2:1 select on a
       scan enable leaf. The chain trace follows a spare select's scan
       input into its flop only where the select's enable and its
       inverter's input are nets of the ``tst_scan_en`` tree, and fails on
       a spare flop whose ``D`` is off its tie and which no chain reaches.
     - Chain trace and flush on the fixed levels; variant ``unstitched``;
       ``make metal-chains-selftest``
     - pass: ``spare_c29_dff0`` on chain 4 at place 236, chains of at most
       417 flops, flush 0 faults through the flag in the bank and the four
       banks of the top; ``unstitched`` refused ("1 spare flops with data
       off their tie on no chain: spare_c29_dff0 (D on fix_dead_off_mux)")
   * - DR-R16-4 A flag a cycle behind its threshold mixes two words
     - A flag loaded from ``cfg_dead_thr_q`` follows the threshold by one
       cycle. At counter 8 and ``LIVE_THR`` 10, a write from ``DEAD_THR``
       10 to 0 gives the request that meets the new threshold with the old
       flag code 2, which neither word gives (interface specification,
       section 6.4).
     - high
     - The flag loads from the bank's threshold input at the edge that
       loads ``cfg_dead_thr_q``, in the same unreset ``always_ff``. Window
       cases between ``DEAD_THR`` 10 and 0 at counters 10 and 8, in every
       bank and both directions; own mutant ``dead_off_late``.
     - ``bank_off_window``; ``make fix-mutants``
     - pass: 16 words, 272 requests, none mixed (the old word up to E-3,
       the new from E-2); ``dead_off_late`` caught (4 errors, 4 of 16
       words, each at E-2 of 10 to 0 at counter 8)
   * - DR-R16-5 The new scan links' hold in shift
     - The links into and out of the flag are shift paths at FF with no
       cell that a metal-only fix could add; a next flop on another clock
       leaf adds the skew between leaves against 8 ps of hold uncertainty.
     - medium
     - The next chain flop is a scan flop on the flag's own leaf
       (``u_counter_engine.wb_data_q[5][15]`` on ``clknet_leaf_19__03655_``,
       1.0 um away); the stage reads both links at FF in shift on
       estimated wires before wiring and stops where one holds under
       +5 ps, where a spare buffer would be due.
     - The stage's timing read (``1_rewire_timing.txt``); sign-off hold;
       scan pin hold; flat timing
     - pass: +33.6 ps into the flag and +22.3 ps out of it (+24.4 ps on
       the base's link), no buffer needed; bank hold +11.2 ps at FF at
       sign-off, flat +11.2 ps
   * - DR-R16-6 The fix's checks had no recipe
     - ``make signoff``'s third make ran ``fix-checks``, which had no
       recipe: the make could pass with none of release 1.6's checks run.
     - medium
     - ``fix-checks`` lists every check of release 1.6: the base identity
       and its self-test, the reset check, the variants, the four-patch
       bench on release 1.5's layouts, ``REVISION``'s ties, both whole runs,
       flat timing, the least delays, the scan pin hold, the own
       measurements, the spare checks and mask list and their self-tests.
     - ``tools/fix.mk``; release run 12
     - pass: release run 12 ran every check that ``fix-checks`` lists and
       each passed (``build/logs/fix-checks.log``); its first attempt, on
       commit ``094080b``, stopped at the base identity self-test, whose
       recipe wrote into a folder that a clean build lacks (fixed in
       ``d7103d4``)
   * - DR-R16-7 The unstitched variant named no check
     - The variant that leaves the flag out of its chain had no command
       that must refuse it.
     - medium
     - The chain trace on the variant's netlist, with the line that it
       must print.
     - ``make fix-variants``
     - pass: ``unstitched`` refused by the chain trace, its expected line
       found
   * - DR-R16-8 Any failure taken as a refusal
     - The harness took any failure of a variant's check, a crash or a
       missing file among them, as the variant's refusal; so did the
       four-patch bench on release 1.5's layouts.
     - medium
     - Each variant's log must hold its expected line (equivalence: the
       registers named; chain trace: a spare flop with data off its tie on
       no chain), and the bench's log the failing run named for each level.
     - ``make fix-variants``, ``make fix-base-gatesim``
     - pass: 3 of 3 variants refused by their expected lines; release
       1.5's bank failed in ``final/test=thresholds,then=dead_off,...`` and
       its top in ``final/test=protocol,then=bank_off_regs``, 23 of 24
       items each
   * - DR-R16-9 The gate takes about 40 ps from the prediction path
     - Setup into ``prd_code_q[0]`` and ``[1]`` reads +62.8 and +70.0 ps at
       sign-off on release 1.5's layout, +22.3 and +25.5 ps after the fix;
       the flow's extraction reads the bank's worst at +4.4 ps (release
       1.5: +35.0 ps), under the grade's +10 ps for fixes.
     - low
     - Stated in the plan (section 22.8) and the run record; the stage
       prints a note where the prediction path reads under +10 ps on the
       flow's extraction, and sign-off judges the margin.
     - Sign-off slack; the stage's note
     - open: +22.3 ps at sign-off keeps the +10 ps margin by 12.3 ps; the
       flow's reading stays under it
   * - DR-R16-10 The spare mix cannot make a full register from one cluster
     - A cluster holds one 2:1 select (``AO22x1``) and plain ``DFFHQNx1``
       flops without enable, reset or scan, clocked on the root gate's
       leaves only, all RVT. A fix that needs a flop with an enable, a
       reset or a gated-stage clock as well as a scan select takes cells
       from more than one cluster, or cannot be made from spares.
     - low
     - None in release 1.6, which needs one plain flop; the mix is for the
       next base.
     - Plan section 22.10
     - open, for the next base
   * - DR-R16-11 Nothing tied the start databases to release 1.5's base
     - The stages read whatever the grade's final databases hold; a
       rebuilt base that differs by a byte gives masks that fit no released
       die.
     - medium
     - ``make fix-base-identity`` compares each start database's SHA-256
       with the one that release 1.5's committed spare map records; its
       self-test gives it the fixed bank's database.
     - ``make fix-base-identity``, ``fix-base-identity-selftest``
     - pass: bank ``5119cccc...`` and top ``6f0265a8...`` equal release
       1.5's; the self-test refused the fixed bank's database
   * - DR-R16-12 No reset check of the four-patch RTL
     - The flag has no reset and the grade's reset check ran on release
       1.5's RTL alone.
     - medium
     - ``make fix-reset-x``: the four-state reset check on the four-patch
       RTL, in CI and in the release run.
     - ``make fix-reset-x``
     - pass: RESET X PASS
   * - DR-R16-13 The fix's layers checked by nothing that runs
     - The route stage's layer check called a script that was not in the
       tree; ``[frozen]`` did not keep the clock tree; and plan section
       21.7's wording, ``layers`` naming only M1 to M6, reads against the
       sign-off command, whose ``[frozen]`` layers are the layers kept.
     - medium
     - The route stages fail on a net rerouted beside the touched ones and
       route in M2 to M6 (bank) and M2 to M7 (top); ``[frozen]`` keeps
       ``clock_tree``; the configurations name the layers above the fix's
       metal (plan section 22.6); the mask list compares the GDS with
       release 1.5's by layer.
     - The route stages; sign-off ``frozen``; ``make fix-metal-measure``
     - pass: 0 nets rerouted beside the touched ones at both levels; only
       V1 to V5 and M2 to M6 differ at both levels; ``[frozen]`` 11 of 11
       at the top and 13 of 13 at the bank, ``clock_tree`` among them (the
       bank's development whole run had judged 12 of 12, before
       ``clock_tree`` was kept there)
   * - DR-R16-14 Reach after the fix beyond the base's cover
     - With ``spare_c25``'s ``INVx3`` used, ``cfg_dead_thr_q[1]`` stands
       17.01 um from the nearest unused ``INVx3`` (``spare_c26``), beyond
       the 15 um that the base's cover holds.
     - low
     - None: the reach over the unused spares is reported, not judged,
       after a fix.
     - ``make fix-metal-measure``
     - open: bank 17.01 um (reported), spine 17.37 um of 25 um
   * - DR-R16-15 The fix's logic in test
     - The flush holds the scan enable at 1, so no project check simulates
       capture through the zero detect and the gate; chain 4 of each bank
       grows from 416 to 417 flops and inverts, so release 1.5's test
       patterns do not fit revision 1.
     - medium
     - Stated in the test note (section 7.11) and the integration note
       (section 12.5) with the new chain lengths; no pattern set is made
       here (test note, section 8).
     - Test note section 7.11
     - open
   * - DR-R17-1 The derivative's ``REVISION`` read 1
     - The fourth patch wrote metal revision 1 in the register block and in
       the model, with a model self-test on 1, and the tie check took its
       value from the RTL, so the four patches built a derivative that read
       0x00000001 and passed the bench, the model test and the tie check.
     - high
     - The revision is one make setting a product (``FIX_METAL_REVISION``
       01, ``WIDE_METAL_REVISION`` 00), written into each copy's RTL and
       model packages; the model self-test and the tie check read it; the
       derivative's bench compares ``REVISION`` with a written 0
       (``+revision=00000000``).
     - Bench ``protocol`` in both whole runs, RTL and netlists; ``make
       wide-bench-selftest`` (release 1.6's RTL under the written 0),
       ``wide-model-selftest``, ``wide-rev-ties-routed``; release 1.6's
       function checks rerun
     - pass: ``REVISION`` 0x00000000 against the written 0 in both whole runs, RTL, synthesised and final netlists; release 1.6's RTL refused by the same read (2 of 2 reads); release 1.6's model refused under the setting 00 and with no setting; 16 of 16 tie cells at 0; release 1.6's function checks unchanged (development runs)
   * - DR-R17-2 Fewer bumps for the same current
     - Release 1.2's bump pattern on the 172.8 um die holds 15 VDD bumps
       instead of 20, about 33% more current a bump, taking release 1.2's
       1.54% on VDD to about 2.05% against the top's 2%.
     - medium
     - The top's grid starts from the grade's (2.4 um M9 straps, the fourth
       M8 pair); plan section 23.8 states the 15 VDD and 15 VSS bumps and
       their places, committed before the top's first whole run.
     - ``lenham_dbp_wide`` whole run, ir, both rails
     - pass: 1.505% on VDD, 1.692% on VSS, against 2%
   * - DR-R17-3 A flipped macro's pins off the M4 grid
     - In MX or R180, at a y on the track grid, a macro's M4 pins land half
       a track off it, and the router finds no access point.
     - medium
     - Macros in R0 or MY; the floorplan check passes an MX or R180 macro
       only at a y 0.024 um past a multiple of 0.048 um and holds every
       macro pin on an M4 track.
     - ``make wide-bank-check`` (CI and the release run's layouts), with
       the counter macro raised 0.024 um as its bad input; detailed route
     - pass: 837 of 837 macro pin shapes on M4 tracks, every macro in MY; the raised copy refused by ``macro_pin_tracks`` (139 of 837 off the tracks); 0 router markers
   * - DR-R17-4 A 16 um channel leaves rows without taps
     - A 16 um channel less the two 1 um tap halos leaves 13.9 um rows,
       under the 14 um below which rows get no taps.
     - medium
     - 18 um from macro edge to macro edge in front of every pin edge;
       narrower gaps blocked; the floorplan check holds the channels, a tap
       in every row and no row under 14 um beside a macro.
     - ``make wide-bank-check``; sign-off placement and drc
     - pass: channels 18.00 and 18.05 um, 737 rows each with a tap, the shortest 15.93 um; sign-off placement and drc pass
   * - DR-R17-5 The planned 121 um bank at 52.1%
     - Cells and taps, spares, the scan inputs' hold padding and macros
       make about 5,456 um2, 52.1% of a 121 x 86.4 um bank.
     - low
     - The bank is sized from its 10,600 um2 bound: 122.634 x 86.4 um,
       about 54 um2 under 52% (plan section 23.3).
     - Own utilization measurement on the routed bank; ``dbp_bank_wide``
       goal on die area
     - pass: 50.92% routed with spares; die 10,595.6 um2 against 10,600
   * - DR-R17-6 The abutment line at 86.4 um
     - The first top run's deck found 964 V1.S.1 markers along y =
       86.4 um, where both banks' edge rails and via arrays lay on one
       line; the deck runs on a fifth of the die's windows, so a later pass
       need not cover the whole line.
     - high
     - The bank's rows stop one row under its north edge at wide; the south
       bank's last rail and cuts lie at 86.13 um, 0.27 um under the north
       bank's first, as inside a bank (plan section 23.6).
     - ``lenham_dbp_wide`` whole run, drc; the bank's final DEF (no rail or
       cut above 86.139 um)
     - pass: drc passes, 0 V1.S.1 markers, in the whole run's 98 of the die's 486 windows and in a second draw of 98 (``signoff run signoff/lenham_dbp_wide.toml --only drc --seed 2``, release run 13's layout); no south-bank rail or cut above 86.139 um
   * - DR-R17-7 The top's first run read ``REVISION`` 1
     - The first top layout was synthesised from release 1.6's copy and
       failed ``rtl`` and ``gatesim`` against the derivative's RTL and its
       written 0.
     - high
     - The top's RTL list is the derivative's copy with its revision
       package first (``tools/wide.mk``); the layouts were rebuilt.
     - ``lenham_dbp_wide`` whole run, rtl and gatesim; ``make
       wide-rev-ties-routed``
     - pass: rtl 6 of 6, gatesim 24 of 24; 16 of 16 tie cells at 0
   * - DR-R17-8 Scan least delays carried over from the grade
     - The bank's -39 ps and -9 ps came from the grade's runs under a 41 ps
       lag bound; at wide the bound is 45 ps and the north banks' scan pins
       stand 9 to 21 um from the top's ports, against 17 to 29 um on the
       grade's top.
     - medium
     - The release run derives the least delays again on the wide layouts
       under the 45 ps bound and checks the SDC's values against them
       (``make wide-least``, with its self-test); flat timing holds the
       assembled block.
     - ``make wide-least``, ``wide-least-selftest``, ``wide-flat``,
       ``wide-scan-hold``
     - pass: derived at FF -2.6 ps (``tst_scan_in``) and +32.6 ps (``tst_scan_en``), at SS +11.2 and +79.2 ps, all above the SDC's -39 and -9 ps; the self-test refused -1.6 and +33.6 ps; flat hold +11.1 ps at FF; scan pin hold 204 of 204 figures
   * - DR-R17-9 The floorplan check's utilization band and data-flow rule
     - The check passes a placed bank within 52% +- 5; one placed over
       about 51.3% would pass it and miss 52% after routing. Its data-flow
       rule asks only that the signature macros stand west of the other
       three, so it passes either order of the counter and samplers.
     - medium
     - None in the check: the own utilization measurement holds the routed
       bank to 52%, and the arrangement is the plan's setting, chosen by
       the comparison at global route.
     - Own utilization measurement on the routed bank
     - open: the check keeps its band and rule
   * - DR-R17-10 Skew across the levels and the borrowed tree trim
     - The top's tree trims the banks' insertion by the grade's offsets
       (17 ps at SS, 8 ps at FF), read on the grade's layout; the wide
       top's registers and the bank view's sinks differ.
     - medium
     - The own skew measurement holds the wide layouts to 45 ps at SS and
       FF.
     - ``make wide-measure``, skew at SS and FF
     - pass: 26.5 ps at SS, 24.4 ps at FF, against 45 ps
   * - DR-R17-11 The counter's address pins far from the request pins
     - In ``wide_b`` the centred counter's address pins stand 35 to 49 um
       north of the request pins (y 12.9 to 25.4 um); the samplers stand
       behind the counter, 79.6 um from the spine edge.
     - low
     - None: the columns stand by the plan's column rule; the margins on
       the request and SRAM paths are those of the result.
     - Sign-off slack; the SRAM path group measurement
     - open: bank setup +62.3 ps at SS; the SRAM path group +154.7 ps at SS on the whole run's extraction
   * - DR-R17-12 The budget split's reason
     - The plan gave the bank's far corner, 120 um from its spine edge, as
       the reason to move 40 ps to the bank; every bank port is registered
       beside its pin, so that corner is on no port path.
     - low
     - Plan section 23.7 gives the top's shorter run to a bank pin, about
       90 um against about 200 um, as the reason; the split stays 460 ps
       outside the bank.
     - Sign-off slack and sdc at both levels; flat timing
     - pass: sdc 29 of 29 at each level; bank +62.3 ps, top +38.0 ps, flat +31.3 ps at SS
   * - DR-R17-13 Fewer spine spares
     - The spine holds 10 spare clusters (6 cover, 4 group) against the
       grade's 22: the shorter spine needs fewer for the 25 um cover, and
       leaves less for fixes.
     - low
     - None: the cover is the base's rule; the count is stated in the
       integration note.
     - ``make wide-spare-map``, ``wide-spare-reach``
     - pass: 10 clusters, 140 cells, every cell within 18.63 um of each kind of spare, against 25 um; 0 faults in the map
   * - DR-R17-14 Files untracked and section references off
     - The derivative's design files, make includes and record were not
       committed at the reviewed commit, the record held a placeholder,
       and several files cited plan sections by the wrong number.
     - low
     - Committed; references corrected.
     - A clean clone's ``make signoff`` and ``.ci/run``
     - pass: release run 13 from a clean clone of ``6b4f4ab``; ``.ci/run`` on a clean clone of ``2717bd6``
   * - DR-R18-1 Debug read lost at the start of an initialisation
     - A read of ``DBG_DATA_LO`` for macro 0, 1 or 2 sampled at the first
       or second edge after reset, or two edges after the memory-test pin
       is seen low, was picked by the counter or signature engine one or
       two cycles before the bank's initialisation began; the
       initialisation overwrote the prepared access and emptied the read
       pipeline, so ``ahb_hreadyout`` stayed low until the next reset.
     - high
     - Each engine marks a debug read in flight from its pick to
       ``dbg_done``; an initialisation that begins while one is in flight
       makes it pending again, and it is issued after the initialisation
       (``eco/engines.patch``, plan section 24.2).
     - Bench ``dbg_init`` (sign-off run ``resets``), ``make
       engines-selftest``, ``grade-engines-selftest``,
       ``wide-engines-selftest``
     - pass: 13 reads (1 at R, 6 at R+1, 6 at P+1 to P+3) completed in 264
       to 267 wait states with the row as the macro holds it, in every
       whole run on the RTL and netlists; on each product's copy with the
       engines put back, ``dbg_init`` ends in BENCH FAIL (9 errors)
   * - DR-R18-2 Notices applied long after 512 cycles under a one-bank
       request stream
     - Under a request in every cycle to one bank, increments waited
       behind decrements for write-buffer slots and macro cycles, and the
       guard's wait restarted at every served access, decrement
       write-backs included: a notice waited up to 1,993 cycles in the
       ingress queue, and probes 512 to 530 cycles after an evict read the
       counter before its increment.
     - high
     - The guard's wait is counted by each read that can't be dropped,
       from its arrival until its macro read is issued; while the oldest
       has waited 16 cycles, decrements take no free slot and reopen none
       in write-back. Plan section 6 states what the wait counts and the
       one-bank rate.
     - Bench ``stream_visible`` (sign-off run ``one_bank``) and its own
       bench variants (misses, 75 and 50 requests in 100 cycles, 9,000
       cycles), ``workload``, the engines' self-tests
     - pass: every probe saw its increment (323 of 323 in the sign-off
       run; 1,074 of 1,074 in 9,000 cycles with hits, 1,076 of 1,076 with
       misses), longest ingress wait 65 cycles, 761 requests and 119
       notices per 1,000 cycles; ``workload`` 1,000 and 1,000 with
       ``GUARD_COUNT`` 0; on the unmended engines ``stream_visible`` ends in
       BENCH FAIL (70 errors)
   * - DR-R18-3 The memory-test pin's crossing taken on its reason alone
     - Every top-level configuration listed ``tst_mbist_mode`` as a static
       crossing while the SDC held the pin by case analysis in every mode,
       so sign-off printed it as not verified; the tile changes the pin
       while the clock runs.
     - medium
     - In func and mbist the SDC bounds the pin's path into the first stage
       of ``u_mbist_ctrl.u_mbist_sync`` to one period and takes it out of
       hold; every top-level configuration lists it as a synchroniser
       crossing (plan section 24.4).
     - Sign-off crossings at every top level; two bad netlists
     - pass: the crossing found and verified in func and mbist at
       ``lenham_dbp``, ``lenham_dbp_1g2`` and ``lenham_dbp_wide``; a netlist
       with the pin into the second stage, and one with it into another
       flop, fail crossings (development runs on the 1.1 GHz layouts of
       commit ``d11832f``)
