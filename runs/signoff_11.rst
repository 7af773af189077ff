========================================================================
Sign-off run 11: release 1.5 run from a clean checkout, both products
========================================================================

1 Scope
=======

One ``make signoff`` from a clean checkout of commit ``19269d4``, with
``build/`` linked to an empty folder, ended after 105 min 25 s:

::

    make signoff FLOW_THREADS=6 TOP_THREADS=6 TOP_SIGNOFF_JOBS=8 GRADE_THREADS=6 GRADE_TOP_THREADS=6 GRADE_SIGNOFF_JOBS=8 MEASURE_THREADS=3 ECO_THREADS=6 ECO_SIGNOFF_JOBS=8

It built what both products read (the macro views, release 1.2's patched
copy and release 1.5's grade tree with its three patches), then ran two
makes side by side: release 1.2 (release 1.1's levels to GDS and their whole
runs, the ECO and its whole run, flat timing, both reset checks and the own
measurements) and release 1.5 (``dbp_bank_1g2`` and ``lenham_dbp_1g2`` with
spares to GDS, their whole runs, flat timing, the least delays and their
self-test, the scan pin hold, the reset check, the bench cases on release
1.2's top, the own measurements, the spare map, the spare reach and its
self-test, and ``REVISION``'s ties in the routed top). All five whole runs
were made with ``--record``; their figures stand in ``runs/signoff.csv`` as
the run wrote them, and release 1.2's rows did not change. The runs that
decided the base are in ``runs/lenham_dbp_1g2_base_1.rst``; the grade's
layouts of this run are those of its runs 3 (the bank's final database has
the same SHA-256). ``make handoff`` ran in the same build afterwards.

2 Verdicts
==========

::

    SIGNOFF PASS dbp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenham_dbp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lenham_dbp_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dbp_bank_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenham_dbp_1g2: 30 passed; not applicable: antenna, rebuilt, faults, record

The grade top's whole run (``build/signoff/lenham_dbp_1g2_full``) gave
these lines (notes left out):

::

    signoff 1.6d: lenham_dbp_1g2 (block, asap7); logs in /var/cache/lenham_rel15/signoff/lenham_dbp_1g2_full
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  frozen       4 of 4 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  parasitics   3 of 3 items passed, 66 s
    PASS  electrical   19 of 19 items passed, 69 s
    PASS  slack        54 of 54 items passed, 70 s
    PASS  corners      14 of 14 items passed, 76 s
    PASS  crossings    8 of 8 items passed, 80 s
    PASS  rtl          6 of 6 items passed, 90 s
    PASS  clocks       15 of 15 items passed, 160 s
    PASS  constrained  26 of 26 items passed, 164 s
    PASS  exceptions   3 of 3 items passed, 164 s
    PASS  sdc          29 of 29 items passed, 212 s
    PASS  routing      6 of 6 items passed, 217 s
    PASS  macros       7 of 7 items passed, 225 s
    PASS  bench        15 of 15 items passed, 263 s
    PASS  gatesim      24 of 24 items passed, 266 s
    PASS  power        3 of 3 items passed, 273 s
    PASS  coverage     3 of 3 items passed, 285 s
    PASS  ir           2 of 2 items passed, 308 s
    PASS  lvs          7 of 7 items passed, 321 s
    PASS  mutants      2 of 2 items passed, 922 s
    PASS  drc          3 of 3 items passed, 946 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

3 Figures
=========

The main figures of each grade level are given in the following table,
against release 1.4's release run (``runs/signoff_10.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - bank 1.4
     - bank 1.5
     - top 1.4
     - top 1.5
   * - setup at SS, func (ps)
     - +32.1
     - +42.8
     - +21.8
     - +11.9
   * - hold at FF, func (ps)
     - +10.8
     - +11.2
     - +13.3
     - +13.5
   * - static drop (%)
     - 0.43
     - 0.39
     - 1.84
     - 1.61
   * - power at TT (mW)
     - 20.99
     - 21.06
     - 88.29
     - 88.77
   * - cells synthesised, placed
     - 15,670, 17,887
     - 15,670, 18,042
     - 6,474, 11,038
     - 6,576, 11,328
   * - cell area (um2)
     - 2,679.1
     - 2,673.0
     - 1,522.2
     - 1,557.5

The top's worst setup path at SS is ``ahb_haddr`` and ``ahb_htrans`` into
the register block and the spine's wake flops (port paths), and at FF the
worst hold is the bank's own. Release 1.2's three configurations read as in
their own release run (``runs/signoff_8.rst``): setup +38.0, +32.8 and
+32.7 ps at SS, hold +10.9, +13.8 and +13.8 ps at FF, drop 0.25%, 1.74%
and 1.75%.

4 Own checks
============

All passed, in the logs ``build/logs/grade-checks.log`` and
``build/logs/release-checks.log``:

::

    MEASURE flat_setup_SS 11.4 ps 0 PASS (worst of all modes, in func)
    MEASURE flat_hold_FF 11.2 ps 0 PASS (worst of all modes, in func)
    MEASURE flat_period 833.0 ps 833 PASS (grade 1g2; shift at 10 ns)
    MEASURE flat_clock_pins 15535 pins all PASS (every session: each register clock pin has a rising clock arrival; shift with the scan enable as data)
    least: tst_scan_in -1.4 ps at u_bank3/tst_scan_in[5] -> hold1768/A (run 22.6 ps, lag +16.2 ps, bank driver and wire 7.8 ps), SDC -39 ps PASS
    least: tst_scan_en 29.5 ps at u_bank3/tst_scan_en -> tst_scan_en_buffer1527/A (run 46.2 ps, lag +16.2 ps, bank driver and wire 0.5 ps), SDC -9 ps PASS
    grade-least-selftest: PASS (-0.4 and 30.5 ps refused at FF)
    scan_pin_hold: worst bank 19.2 ps (u_bank0 shift tst_scan_in[7])
    scan_pin_hold: worst top 60.7 ps (u_bank2 shift tst_scan_in[7])
    scan_pin_hold: worst flat 63.3 ps (u_bank2 shift tst_scan_in[7])
    RESET X PASS
    grade-bench-selftest: the cases turning a bank on refused release 1.2's RTL (BENCH FAIL)
    MEASURE spare_map_bank 0 faults 0 PASS
    MEASURE spare_map_top 0 faults 0 PASS
    MEASURE spare_reach_bank 13.29 um 15 PASS
    MEASURE spare_reach_top 17.37 um 25 PASS
    grade-spare-reach-selftest: PASS (the bank passed as it is and failed without spare_c04)
    rev-ties: PASS
    grade-rev-ties: the check refused the netlist without bit 0's tie-high and with bit 7's tie-low net cut (bits 0 and 7)

The least delays' lags at SS reach +28.6 ps (release 1.4: +16.9 ps), since
the top now clocks the banks later (the trimmed tree target); the bounds
stay below the SDC's values (-35.8 ps against -39 ps at FF on
``tst_scan_in``). Release 1.2's flat timing reads +37.9 ps setup at SS and
+12.9 ps hold at FF, and +6,922.6 ps setup in shift, as before. The
measurements are in ``runs/measure_8.rst``.

5 Not run
=========

No metal fix was made on the base (release 1.6). The own checks' bad inputs
ran as listed; the spare map's own bad inputs were run once in development
and are not a make target.
