===========================================================================
Sign-off run 14: release 1.8, three products laid out anew
===========================================================================

1 Scope
=======

Release run 14 built and judged release 1.8 (plan section 24) in one tree,
a clean clone with ``build/`` linked to an empty folder, in three parts:

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Part
     - Commit
     - Command
     - Time (UTC, 25 December)
   * - Layouts
     - ``d9fbab7``
     - the layout phase of ``make signoff`` (``macro-libs eco-tree grade-tree
       fix-tree wide-tree`` and the cell models, then ``release-layouts``,
       ``grade-layouts`` and ``wide-layouts`` side by side, the thread
       settings below)
     - 15:48:27 to 15:59:37
   * - Checks
     - ``179a781``
     - ``make signoff FLOW_THREADS=6 TOP_THREADS=6 TOP_SIGNOFF_JOBS=8
       GRADE_THREADS=6 GRADE_TOP_THREADS=6 GRADE_SIGNOFF_JOBS=8
       MEASURE_THREADS=3 WIDE_THREADS=6 WIDE_TOP_THREADS=6``
     - 16:58:12 to 18:29:37
   * - Pin table and the checks it needs
     - ``037c346``
     - the three layout makes again, then ``make release-checks`` and the
       grade's checks but its bank's whole run, side by side (``SIGNOFF_FLAGS=--record``)
     - 18:32:31 to 20:18:57

Commit ``179a781`` differs from ``d9fbab7`` in the bench part of
``eco/engines.patch``, the designs' run lists and make files; the RTL,
constraints and stage scripts are equal, and its ``make signoff`` laid out
nothing again (no stage stamp changed). It ran the checks of the three
products side by side (``build/logs/release-checks.log``,
``grade-checks.log``, ``wide-checks.log``). ``lenham_dbp_1g2``'s whole run
failed ``[frozen]``: the new 1.1 GHz top, placed with the tool's own pin
placement, held 253 of release 1.2's pins elsewhere and 230 in another order
on their edges. The release and grade checks were stopped there (the
release's ``dbp_bank`` whole run had begun; the grade's measurement was
under way); the wide checks ran to the end.

Commit ``037c346`` gives the 1.1 GHz top release 1.2's pin table
(``flow/common/grade.tcl``, ``top_pin_table``). Since that file is an input
of every stage, the three layout makes ran every stage again
(``build/logs2/``): every final DEF is byte-equal to the first part's but
the 1.1 GHz top's (SHA-256 prefixes ``8a277b2c44bbc710`` bank,
``cebdfb033bdb7844`` grade bank, ``20749b13b156e7a5`` wide bank,
``8188f265a85e4747`` grade top, ``08cfc88060c068c3`` wide top; the 1.1 GHz
top ``1b722bfcb874659b`` before, ``4d08e58816c7653a`` after). So the whole
runs of ``dbp_bank_1g2``, ``dbp_bank_wide`` and ``lenham_dbp_wide`` and the
wide checks of the second part stand for these layouts; ``make
release-checks`` (both 1.1 GHz whole runs, flat timing, reset check,
measurements, the engines' self-test) and the grade's top whole run, flat
timing, least delays and their self-test, scan pin hold, reset check, bench
cases on release 1.2's top, measurements, spare map and reach, ``REVISION``'s
ties and the engines' self-test ran at ``037c346``. Every whole run was made
with ``--record``, one at a time. ``make handoff`` ran in the same tree at
``179a781`` (17:06:00 to 17:35:11) and again at ``037c346`` for the new top
(section 6).

2 Verdicts
==========

::

    SIGNOFF PASS dbp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenham_dbp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dbp_bank_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenham_dbp_1g2: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dbp_bank_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenham_dbp_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``dbp_bank_1g2``, ``dbp_bank_wide`` and ``lenham_dbp_wide`` are the
second part's runs (commit ``179a781``); ``lenham_dbp_1g2`` (its first run
there: ``SIGNOFF FAIL``, failed ``frozen``), ``dbp_bank`` and
``lenham_dbp`` are the third part's (commit ``037c346``).

3 Figures
=========

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.1 GHz
     - grade (833 ps)
     - wide
   * - setup at SS, func, bank / top (ps)
     - +28.5 / +26.2
     - +45.9 / +25.5
     - +59.7 / +41.7
   * - hold at FF, func, bank / top (ps)
     - +4.7 / +15.9
     - +10.2 / +7.6
     - +11.4 / +10.8
   * - static drop, bank VDD and VSS (%)
     - 0.421, 0.373
     - 0.473, 0.402
     - 0.448, 0.434
   * - static drop, top VDD and VSS (%)
     - 1.226, 1.699
     - 0.979, 1.595
     - 1.507, 1.636
   * - flat timing, setup SS / hold FF (ps); clock pins
     - +28.4 / +11.3; 15,331
     - +29.9 / +6.4; 15,631
     - +24.1 / +11.3; 15,639
   * - cells, bank synthesised / placed
     - 15,621 / 17,771
     - 15,754 / 17,809
     - 15,561 / 18,032
   * - cells, top synthesised / placed
     - 6,457 / 10,962
     - 6,502 / 11,542
     - 6,519 / 8,903
   * - coverage, top lines / branches (%)
     - 99.67 / 98.98
     - 99.67 / 98.99
     - 99.67 / 98.99
   * - chains (flops), flush faults
     - 421, 0
     - 421, 0
     - 421, 0
   * - utilization (%)
     - 51.78
     - 51.79
     - 51.06
   * - channels (um)
     - 3.240
     - 3.240
     - 0.000
   * - SLVT bank / top (%)
     - 1.86 / 5.85
     - 7.39 / 10.86
     - 4.87 / 5.71
   * - idle power share (%)
     - 4.39
     - 4.30
     - 4.06
   * - skew SS / FF (ps)
     - 37.0 / 20.8 (45)
     - 38.1 / 30.2 (41)
     - 41.2 / 32.3 (45)
   * - SRAM path group, setup SS (ps)
     - +128.6 (bank flow)
     - +154.4 (bank flow)
     - +207.0 (measurement)
   * - spare reach bank / spine (um); map faults
     - none
     - 13.51 / 17.86; 0
     - 13.71 / 18.47; 0

The measurements are ``build/measure/summary.txt`` (1.1 GHz, commit
``037c346``), ``build/measure_1g2/summary.txt`` (``037c346``) and
``build/measure_wide/summary.txt`` (``179a781``, written 18:28 UTC, 2,244 s).
Least delays at FF of the grade: ``tst_scan_in`` +4.6 ps and ``tst_scan_en``
+24.7 ps against the SDC's -39 and -9 ps; of the wide product -8.6 and
+15.2 ps; both self-tests refused their bad inputs. Reset checks: RESET X
PASS on each copy.

4 The mend's tests in the whole runs
====================================

Every whole run's bench (RTL) and gatesim (synthesised and final netlists,
three random starts and all ones) ran the sign-off runs ``resets`` with
``dbg_init`` and ``one_bank`` with ``stream_visible``. The RTL runs printed,
at each level:

::

    CHECKED debug reads at the start of an initialisation: 13 (1 at R, 6 at R+1, 6 after a memory test at P+1 to P+3), 13 completed within 300 wait states (264..267), 13 with the row as the macro holds it (0 the row held before the initialisation)
    CHECKED stream_visible probes 323, 323 saw the increment, accepted 513..533 cycles after their evict (9 after 530 cycles); GUARD_COUNT 324; DROPPED_DECS of bank 2 1904

The engines' self-tests (``make engines-selftest``, ``grade-engines-selftest``
and ``wide-engines-selftest``) refused the committed engines in every
product: ``dbg_init`` BENCH FAIL with 9 errors, ``stream_visible`` BENCH FAIL
with 70 errors.

5 Mutants of the banks
======================

Each bank's mutant check caught 27 of 30 (1 proved equivalent) and 19 of
20. The survivors at ``dbp_bank_wide`` (the same lines at the other banks):

::

    survivor 3 (all): rtl/bank/dbp_event_counters.sv:25: bit 30 of 'count_q[k] + 32'd1' stuck at 0
    survivor 11 (all): rtl/bank/dbp_counter_engine.sv:587: bit 0 of a constant inverted in 'age + 5'd1', in the logic of u_counter_engine.op_age_q
    survivor 13 (all): rtl/bank/dbp_counter_engine.sv:265: bit 0 of 'dec_match & (wb_free | wb_inop_q)' stuck at 0, in the logic of u_counter_engine.dec_drop
    survivor 104 (control): rtl/bank/dbp_counter_engine.sv:620: 'op_kind_q == OP_INC' stuck at 1, in the logic of u_counter_engine.wait_hold

Three are in the mend's logic and stay open (README): no bench run tells
them from the design.

6 Hand-off
==========

``make handoff`` at ``179a781`` (17:06:00 to 17:35:11, beside the checks
and a CI run) built ``build/handoff``, ``build/handoff_1g2`` and
``build/handoff_wide``, 24 views each with a manifest; at ``037c346``
(19:04:10 to 19:24:15) it built them again from the final layouts, the
1.1 GHz top's views new. ``make handoff-note`` then rewrote the integration
note's generated tables from ``build/handoff`` and the 1.1 GHz whole runs.
