=====================================================
Sign-off run 8: release 1.2 run from a clean checkout
=====================================================

1 Scope
=======

One ``make signoff`` from a clean checkout of commit ``3fb4d39``, with
``build/`` linked to an empty folder, started at 20:17 UTC on 23 December
and ended after 69.4 minutes:

::

    make -k signoff FLOW_THREADS=8 TOP_THREADS=8 TOP_SIGNOFF_JOBS=10 MEASURE_THREADS=4 ECO_THREADS=6 ECO_SIGNOFF_JOBS=10

It built release 1.1's bank and top from the frozen RTL to GDS and ran
their whole sign-off runs, then the release 1.2 ECO (``CTRL.BANK_OFF``,
plan section 18) on the top's routed database, the ECO configuration's
whole sign-off run, flat timing across the levels on the ECO layout, the
four-state reset check of the frozen and of the patched RTL, and every own
measurement on the ECO layout (``runs/measure_5.rst``). All three whole runs
were made with ``--record``; their figures stand in ``runs/signoff.csv`` as
the run wrote them. The ECO itself is recorded in
``runs/lenham_dbp_eco_1.rst``. A CI run (``.ci/run``) of the same commit
ran beside it at low priority for its first 32 minutes. One earlier clean
run failed; section 2 gives it.

2 Failed attempt on commit bce0e59
==================================

The first clean run of the same command, on commit ``bce0e59``, started at
19:08 UTC and ended after 46.4 minutes. All three whole runs passed
(``dbp_bank`` 28 checks, ``lenham_dbp`` 29, ``lenham_dbp_eco`` 30), as did
flat timing and both reset checks. The measurements stopped at their first
step:

::

    == pair
    MEASURE layout_pair - mismatches 0 FAIL (build/signoff/lenham_dbp_eco_full/report.json is not a sign-off report of lenham_dbp)
    measure: build/signoff/dbp_bank_full and build/signoff/lenham_dbp_eco_full are not one pair; nothing measured

Cause. ``scripts/measure_runs.py`` took a top-level run only when its
report was named ``lenham_dbp``; the ECO configuration's report is named
``lenham_dbp_eco``. The test note's generator had the same test.

Fix (commit ``3fb4d39``). Both readers take the configurations of each
level, ``lenham_dbp`` and ``lenham_dbp_eco`` for the top. Run by hand on
that attempt's layouts with the fix, every measurement passed, with the
figures that section 6 gives for the release run.

3 Verdicts
==========

The three whole runs ended as follows:

::

    SIGNOFF PASS dbp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenham_dbp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lenham_dbp_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO configuration's whole run (``build/signoff/lenham_dbp_eco_full``)
gave these lines:

::

    signoff 1.6d: lenham_dbp_eco (block, asap7); logs in build/signoff/lenham_dbp_eco_full
    PASS  lock         1 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  parasitics   3 of 3 items passed, 41 s
    PASS  electrical   19 of 19 items passed, 41 s
    PASS  slack        54 of 54 items passed, 42 s
    PASS  corners      14 of 14 items passed, 43 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  frozen       5 of 5 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  macros       7 of 7 items passed, 79 s
    PASS  crossings    5 of 5 items passed, 80 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  exceptions   3 of 3 items passed, 104 s
    PASS  clocks       15 of 15 items passed, 104 s
    PASS  constrained  26 of 26 items passed, 104 s
    PASS  sdc          29 of 29 items passed, 106 s
    PASS  rtl          6 of 6 items passed, 112 s
    PASS  bench        15 of 15 items passed, 213 s
    PASS  routing      6 of 6 items passed, 227 s
    PASS  gatesim      24 of 24 items passed, 238 s
    PASS  power        3 of 3 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 283 s
    PASS  ir           2 of 2 items passed, 285 s
    PASS  lvs          7 of 7 items passed, 326 s
    PASS  mutants      2 of 2 items passed, 712 s
    PASS  drc          3 of 3 items passed, 846 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS lenham_dbp_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

4 Flow change against release 1.1
=================================

Since commit ``653ec83`` every stage fails when its electrical report with
the static test pins free lists a violator. Release 1.1's flow listed three
at the top's global route (``scan_enable_trunk_buffer_0/A`` to ``_2/A``,
336.6 ps against 320 ps, on global-route wires; none once extracted), so the
top's global-route stage now puts one BUFx12f after the ``tst_scan_en``
port, after its repair. The top's layout therefore differs from release
1.1's from that stage on; the bank's is the same (same figures to the
tenth of a picosecond). The top's figures before and after are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (top's whole run)
     - Release 1.1 (``dfea657``)
     - Release 1.2 run, frozen top
   * - Setup at SS / hold at FF
     - +29.8 / +10.6 ps
     - +32.8 / +13.8 ps
   * - Placed cells in the top
     - 10,688
     - 10,846
   * - Power at TT
     - 80.92 mW
     - 80.93 mW
   * - Test-net violators listed at the top's global route
     - 3
     - 0

5 Figures
=========

The main figures of the three whole runs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``dbp_bank``
     - ``lenham_dbp``
     - ``lenham_dbp_eco``
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup at SS
     - +38.0 ps
     - +32.8 ps
     - +32.7 ps
   * - Hold at FF
     - +10.9 ps
     - +13.8 ps
     - +13.8 ps
   * - Static drop
     - 0.25%
     - 1.74%
     - 1.75%
   * - Power at TT
     - 19.25 mW
     - 80.93 mW
     - 80.93 mW
   * - Placed cells
     - 17,962
     - 10,846
     - 10,882
   * - Synthesised cells
     - 15,552
     - 6,463
     - 6,465 (patched RTL)
   * - Coverage, lines and branches
     - 100%, 100%
     - 99.66%, 98.94%
     - 99.66%, 98.94%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - ECO against the release database
     - n/a
     - n/a
     - frozen 5 of 5; 36 cells added, 0 moved, 0 removed, 0 resized; 74 nets routed again

The mutant survivors are bank 3 (bit 30 of an event counter's increment) at
the bank and 22, 100 and 108 at the top and in the ECO configuration (test
note, section 7.6). The ECO configuration drew one mutant of the new logic
(``bank_off[1]`` inverted in the mask), which ``protocol`` then
``bank_off_regs`` caught.

6 Flat timing and measurements
==============================

Flat timing of both levels on the ECO layout (``make eco-flat``,
``build/eco/flat/flat_summary.txt``):

::

    func   SS  setup all    37.9 reg    37.9 edge    54.5 port    39.9 | top    32.7 bank    38.0   hold all    31.9 reg    34.7 edge    41.9 port    31.9 | top    34.7 bank    33.1  (ps)
    func   FF  setup all   199.8 reg   439.8 edge   200.2 port   199.8 | top   193.1 bank   245.7   hold all    12.9 reg    12.9 edge    20.9 port    18.5 | top    13.8 bank    10.9  (ps)
    shift  SS  setup all  7450.8 reg  9128.9 edge  7450.8 port  7450.8 | top  7502.4 bank  7729.5   hold all    31.9 reg    34.7 edge    41.9 port    31.9 | top    34.7 bank    33.1  (ps)
    shift  FF  setup all  7714.9 reg  9530.8 edge  7714.9 port  7714.9 | top  7745.6 bank  7849.5   hold all    12.9 reg    12.9 edge    20.9 port    18.5 | top    13.8 bank    10.9  (ps)
    mbist  SS  setup all    37.9 reg    37.9 edge    54.5 port    39.9 | top    32.7 bank    38.0   hold all    31.9 reg    34.7 edge    41.9 port    31.9 | top    34.7 bank    33.1  (ps)
    mbist  FF  setup all   199.8 reg   439.8 edge   200.2 port   199.8 | top   193.1 bank   245.7   hold all    12.9 reg    12.9 edge    20.9 port    18.5 | top    13.8 bank    10.9  (ps)

The own measurements on the ECO layout are in ``runs/measure_5.rst``:
every measurement passed: longest scan chain 417 flops at both levels (the
ECO's four flops in the top's chain 7), 0 flush faults, SLVT 1.25% and
5.02%, partition utilization 51.82%, channels 3.24 um, idle power 4.00% of
full load (1.325 mW of 33.159 mW at TT), skew across the levels 37.3 ps at
SS and 25.4 ps at FF. ``make handoff`` after the run built every view and
the manifest (``doc/release.rst``, section 6).
