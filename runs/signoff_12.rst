=====================================================================
Sign-off run 12: release 1.6 run from a clean checkout, both products
=====================================================================

1 Scope
=======

One ``make signoff`` from a clean checkout of commit ``d7103d4``, with
``build/`` linked to an empty folder, started at 00:15:38 UTC on 25
December and ended after 143 min 13 s:

::

    make signoff FLOW_THREADS=6 TOP_THREADS=6 TOP_SIGNOFF_JOBS=8 GRADE_THREADS=6 GRADE_TOP_THREADS=6 GRADE_SIGNOFF_JOBS=8 MEASURE_THREADS=3 ECO_THREADS=6 ECO_SIGNOFF_JOBS=8 FIX_THREADS=6 FIX_TOP_THREADS=6 FIX_VARIANT_JOBS=4

It built what the three releases read (the macro views, release 1.2's
patched copy, release 1.5's grade tree with its three patches and release
1.6's copy ``build/grade/tree_r1`` with the fourth), then ran two makes
side by side: release 1.2's layouts (release 1.1's levels to GDS and the
ECO) and the grade's (release 1.5's two levels with spares to GDS, then
release 1.6's metal fix on their final databases, ``make
grade-fix-layouts``). Three makes side by side then ran the checks:
release 1.2's (whole runs, flat timing, both reset checks, measurements),
release 1.5's (whole runs, flat timing, least delays and their self-test,
scan pin hold, reset check, bench cases on release 1.2's top, measurements,
spare map and reach with its self-test, ``REVISION``'s ties) and release
1.6's (``make fix-checks``: base identity and its self-test, reset check of
the four-patch RTL, wrong variants, the four-patch bench on release 1.5's
layouts, ``REVISION``'s ties, the two whole runs, flat timing, least
delays, scan pin hold, measurements, spare checks and mask list, and their
self-tests). The logs are ``build/logs/release-layouts.log``,
``grade-fix-layouts.log``, ``release-checks.log``, ``grade-checks.log`` and
``fix-checks.log``. All seven whole runs were made with ``--record``, one
at a time; each wrote 17 figures to ``runs/signoff.csv``, where the rows of
releases 1.2 and 1.5 did not change and ``dbp_bank_1g2_r1`` and
``lenham_dbp_1g2_r1`` have rows for the first time. ``make handoff`` ran in
the same build during the checks (section 7). The development runs that
made and chose the fix are in ``runs/lenham_dbp_1g2_r1_fix_1.rst``; in
this run the committed stages made the same choices and connections, and
the fixed bank's final database has the SHA-256 of the development one
(``e7f9995fb39a...``, ``build/fix_variants/identity_selftest.log``).

2 Stopped attempt on commit 094080b
===================================

The first clean run of the same command, on commit ``094080b``, started at
23:52 UTC on 24 December and was stopped by hand at 00:15 after ``make
fix-base-identity-selftest`` failed with Error 2. Cause: the recipe wrote
its log into ``build/fix_variants``, which a clean build does not have
before the wrong variants run. Everything else that it had run by then had
passed: the layouts, the base identity, the reset check, the wrong
variants, the four-patch bench on release 1.5's bank layout, and the whole
runs of the grade's bank and top. Fix (commit ``d7103d4``, ``tools/fix.mk``
alone): the self-test's recipe makes the folder first. This run started
from a new empty build folder.

3 Verdicts
==========

::

    SIGNOFF PASS dbp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenham_dbp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lenham_dbp_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dbp_bank_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenham_dbp_1g2: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dbp_bank_1g2_r1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenham_dbp_1g2_r1: 30 passed; not applicable: antenna, rebuilt, faults, record

The fixed bank's whole run (``build/signoff/dbp_bank_1g2_r1_full.log``)
gave these lines among others (notes left out):

::

    PASS  frozen       13 of 13 items passed, 81 s
    PASS  rtl          6 of 6 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 433 s
    PASS  bench        15 of 15 items passed, 517 s
    PASS  gatesim      24 of 24 items passed, 688 s
    PASS  mutants      2 of 2 items passed, 717 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Items of its report (``build/signoff/dbp_bank_1g2_r1_full/report.json``):

::

    frozen   base_layers: 0 changes; clock_tree: 0 changes; layer/V6 ... layer/V9: 0 changes
    goals    cells_added: 0 (at most 0); cells_removed: 0; cells_resized: 0; cells_moved: 0
    equiv    registers: 3336 of 3336 registers' next states proved equal to the synthesised netlist
    slack    setup/func/SS: 0.022301 ns (at least 0), u_counter_engine.wb_row_q[5][6]$_DFFE_PP_/QN to prd_code_q[0]$_DFF_P_/D
    slack    hold/func/FF: 0.011223 ns (at least 0), u_signature_engine.sr_row_q[5]$_DFF_P_/QN to u_signature_engine.dbg_row_q[0]$_DFFE_PP_/SI

The fixed top's whole run read the fixed bank's verdict (``levels``: 1 of
1, "build/signoff/dbp_bank_1g2_r1_full/report.json says PASS"), kept 11 of
11 ``[frozen]`` items (``clock_tree`` and the layers V7 to V9 among them)
and met 11 of 11 goals, the four cell counts at 0 among them.

4 Figures
=========

The main figures of release 1.6's levels are given in the following
table, against release 1.5's in the same run, which equal those of its
release run (``runs/signoff_11.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - bank 1.5
     - bank 1.6
     - top 1.5
     - top 1.6
   * - setup at SS, func (ps)
     - +42.8
     - +22.3
     - +11.9
     - +12.3
   * - setup into ``prd_code_q[0]``, ``[1]`` at SS (ps)
     - +62.8, +70.0
     - +22.3, +25.5
     - n/a
     - n/a
   * - hold at FF, func (ps)
     - +11.2
     - +11.2
     - +13.5
     - +13.5
   * - static drop (%)
     - 0.39
     - 0.39
     - 1.61
     - 1.61
   * - power at TT (mW)
     - 21.06
     - 21.06
     - 88.77
     - 88.77
   * - cells synthesised, placed
     - 15,670, 18,042
     - 15,579, 18,042
     - 6,576, 11,328
     - 6,496, 11,328
   * - cell area (um2)
     - 2,673.0
     - 2,673.0
     - 1,557.5
     - 1,557.5
   * - cells added, removed, resized, moved against release 1.5
     - n/a
     - 0, 0, 0, 0
     - n/a
     - 0, 0, 0, 0
   * - nets routed again (sign-off ``frozen`` figure)
     - n/a
     - 24
     - n/a
     - 1
   * - lines, branches (%); mutants, control mutants caught
     - 100, 100; 29 of 30, 20 of 20
     - 100, 100; 29 of 30, 20 of 20
     - 99.66, 98.94; 29 of 30, 18 of 20
     - 99.66, 98.94; 29 of 30, 18 of 20

Setup into the prediction register is read from the whole runs' timing
(``build/signoff/dbp_bank_1g2_r1_full/timing/func/SS/sta.tsv`` and the
same file of ``dbp_bank_1g2_full``). The top's worst setup path at SS is
``ahb_haddr[3]`` into ``u_regs.read_q``, as in release 1.5; its worst
hold at FF is its own scan link into ``u_regs.dbg_hi_q[16]``. The mutant
survivors are those of release 1.5: 3 at the bank (bit 30 of an event
counter's increment), 22, 100 and 108 at the top. The synthesised counts
are those of the four-patch RTL resynthesised as the equivalence reference
(``make fix-synth``); the placed cells are release 1.5's.

Releases 1.2 and 1.5. Their five whole runs read as in their own release
runs (``runs/signoff_8.rst``, ``runs/signoff_11.rst``) to the tenth of a
picosecond: setup +38.0, +32.8, +32.7, +42.8 and +11.9 ps at SS, hold
+10.9, +13.8, +13.8, +11.2 and +13.5 ps at FF, drop 0.25%, 1.74%, 1.75%,
0.39% and 1.61% (``dbp_bank``, ``lenham_dbp``, ``lenham_dbp_eco``,
``dbp_bank_1g2``, ``lenham_dbp_1g2``). Their own checks also read as
before: release 1.2's flat timing +37.9 ps setup at SS and +12.9 ps hold
at FF (+6,922.6 ps setup in shift), release 1.5's +11.4 and +11.2 ps; the
measurements of ``build/measure_eco/summary.txt`` and
``build/measure_1g2/summary.txt`` are those of ``runs/measure_5.rst`` and
``runs/measure_8.rst`` (skew 37.3 and 38.9 ps at SS, idle power 4.00% and
4.79%); release 1.5's spare map 0 faults and reach 13.29 and 17.37 um.

5 Release 1.6's own checks
==========================

All passed, in ``build/logs/fix-checks.log``:

::

    fix-base-identity: build/flow/bank_1g2/8_final.odb is release 1.5's (5119cccc583f58fc6ac6279c63db71541da92c150acdaf4bf6941ad2a5fdd252)
    fix-base-identity: build/flow/top_1g2/8_final.odb is release 1.5's (6f0265a8aa4a4cf78cdaabad94db5415766b7a5fabbeab44d7743fb01881a257)
    fix-base-identity-selftest: the check refused the fixed bank's database
    RESET X PASS
    fix-variants: variant rev_bit1 refused by equivalence
    fix-variants: variant wrong_bit refused by equivalence
    fix-variants: variant unstitched refused by the chain trace
    fix-variants: 3 of 3 wrong variants refused
    fix-base-gatesim: the four-patch bench refused release 1.5's bank layout (fail final/test=thresholds,then=dead_off)
    fix-base-gatesim: the four-patch bench refused release 1.5's top layout (fail final/test=protocol,then=bank_off_regs)
    rev-ties: 16 of 16 tie cells, 8 of 8 bits read from their tie
    rev-ties: PASS
    grade-rev-ties: the check refused the netlist without bit 0's tie-high and with bit 7's tie-low net cut (bits 0 and 7)
    MEASURE flat_setup_SS 11.6 ps 0 PASS (worst of all modes, in func)
    MEASURE flat_hold_FF 11.2 ps 0 PASS (worst of all modes, in func)
    MEASURE flat_clock_pins 15535 pins all PASS (every session: each register clock pin has a rising clock arrival; shift with the scan enable as data)
    least: tst_scan_in -1.5 ps at u_bank3/tst_scan_in[5] -> hold1768/A (run 22.6 ps, lag +16.3 ps, bank driver and wire 7.8 ps), SDC -39 ps PASS
    least: tst_scan_en 29.5 ps at u_bank3/tst_scan_en -> tst_scan_en_buffer1527/A (run 46.3 ps, lag +16.3 ps, bank driver and wire 0.5 ps), SDC -9 ps PASS
    scan_pin_hold: worst bank 19.2 ps (u_bank0 shift tst_scan_in[7])
    scan_pin_hold: worst top 60.7 ps (u_bank2 shift tst_scan_in[7])
    scan_pin_hold: worst flat 63.4 ps (u_bank2 shift tst_scan_in[7])
    scan_pin_hold: 204 of 204 figures, 0 negative (the bank's own figure counts once a copy)
    summary: 10 used, 438 unused (SPARE_USED=report)
    MEASURE spare_map_bank 0 faults 0 PASS
    summary: 0 used, 308 unused (SPARE_USED=report)
    MEASURE spare_map_top 0 faults 0 PASS
    REPORT spare_reach_bank_unused 17.01 um 15 (beyond the limit; not judged)
    REPORT spare_reach_top_unused 17.37 um 25 (within the limit; not judged)
    metal-spare-agree: bank: 10 used spares in the map and in the DEF: PASS
    metal-spare-agree: top: 0 used spares in the map and in the DEF: PASS
    MEASURE mask_list_bank 0 layers 0 PASS
    MEASURE mask_list_top 0 layers 0 PASS
    metal-measure: PASS
    metal-chains-selftest: PASS (7 inputs judged; longest chain 417 as it is, 418 stitched)
    metal-spare-selftest: PASS (10 inputs judged; picture of the copy in build/fix_measure/selftest/spares/picture_used.png)
    metal-mask-selftest: PASS (4 inputs judged)
    metal-selftest: PASS

The variants' refusals were the expected lines ("2 of 1879 registers'
next states differ from the synthesised netlist: u_regs.hrdata_q[0],
u_regs.hrdata_q[1]"; "2 of 3335 registers' next states differ ...:
prd_code_q[0], prd_code_q[1]"; "1 spare flops with data off their tie on
no chain: spare_c29_dff0 (D on fix_dead_off_mux)",
``build/fix_variants/summary.txt``). The four-patch bench on release 1.5's
layouts failed 23 of 24 items at each level, in 310 s at the bank ("ERROR
cycle 1827: bank 1 sig 0x0f1 code 2, counter 0..0 and BANK_OFF allow codes
0010") and 164 s at the top ("ERROR cycle 315: REVISION after reset read
0x00000000, expected 0x00000001";
``build/fix_variants/base_gatesim/bank.log``, ``top.log``). The least
delays at SS read 0.3 ps (``tst_scan_in``) and 61.2 ps (``tst_scan_en``)
against the SDC's -39 and -9 ps (``build/flow/least_1g2_r1/least.txt``).
The fix's first stage read the prediction path at -3.4 ps on global-route
estimates and +3.2 ps on the extracted base plus the change, printed its
note there, and read the flag at +48.2 ps setup and +35.8 ps hold; its
final report reads the bank's worst setup at +4.4 ps and hold at +12.2 ps
on the flow's extraction, the SRAM path group at +160.8 ps setup
(``build/flow/bank_1g2_r1/1_rewire_timing.txt``, ``8_final_report.txt``).
The measurements are in ``runs/measure_9.rst``.

6 Time
======

The layouts of the three releases ended at about 00:23 (release 1.6's
fixed bank and top final databases at 00:22). The seven whole runs then ran
one at a time, ``-j 8`` each, and ended at 00:33 (``dbp_bank_1g2``), 00:49
(``lenham_dbp_1g2``), 01:01 (``dbp_bank``), 01:17 (``lenham_dbp``), 01:33
(``lenham_dbp_eco``), 01:47 (``dbp_bank_1g2_r1``) and 02:04
(``lenham_dbp_1g2_r1``). Release 1.5's checks ended at 01:20 and release
1.2's at 02:06; release 1.6's flat timing, least delays and scan pin hold
followed its whole runs, then its measurements (1,638 s), spare checks and
mask list (176 s) and their self-tests, which ended the run at 02:38:52,
143 min 13 s after its start (release run 11: 105 min 25 s, without
release 1.6).

7 Hand-off
==========

``make handoff HANDOFF_THREADS=2`` ran in the release run's build at
``d7103d4`` while the checks ran and ended with status 0 after 19 min
30 s. It built release 1.2's views in ``build/handoff`` and release 1.6's
in ``build/handoff_1g2_r1``, each with ``MANIFEST.txt``; release 1.6's
come from the fixed levels' final DEFs (``build/flow/bank_1g2_r1/8_final.def``,
SHA-256 ``f82189fa6217...``, and ``build/flow/top_1g2_r1/8_final.def``,
``f94045dcfcf4...``), and its bank GDS is the one that both fixed whole
runs read (``5abeded75d30...``). Release 1.5's views (``make
grade-handoff``) were not built in this run.

8 Not run
=========

``make signoff`` does not run release 1.6's function checks of the test
note's section 7.11 (``make fix-bench``, ``fix-bench-selftest``,
``fix-mutants``, ``fix-rtl-signoff``, ``fix-bank-mutants``,
``fix-top-mutants``): they ran in development runs and in CI. ``.ci/run``
passed in a clean clone of commit ``fa31ecc`` with an empty HOME in 14 min
37 s, with the machine loaded at 5.5 to 9.9 by other runs, and in a clean
clone of commit ``c179839`` (this run's commit with its records and
documents) in 13 min 49 s on an otherwise idle machine.
