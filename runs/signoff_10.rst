========================================================================
Sign-off run 10: release 1.4 run from a clean checkout, both products
========================================================================

1 Scope
=======

One ``make signoff`` from a clean checkout of commit ``e4b9fe5``, with
``build/`` linked to an empty folder, started at 08:49 UTC on 24 December
and ended after 106.5 minutes:

::

    make signoff FLOW_THREADS=6 TOP_THREADS=6 TOP_SIGNOFF_JOBS=8 GRADE_THREADS=6 GRADE_TOP_THREADS=6 GRADE_SIGNOFF_JOBS=8 MEASURE_THREADS=3 ECO_THREADS=6 ECO_SIGNOFF_JOBS=8

It built what both products read (the macro views, release 1.2's patched
copy and release 1.4's grade tree, the bench's clock-gate model), then ran
two makes side by side: release 1.2 (release 1.1's bank and top to GDS and
their whole runs, the ECO on the top's routed database and its whole run,
flat timing on the ECO layout with the scan enable as data in shift, both
reset checks and the own measurements) and release 1.4 (``dbp_bank_1g2`` and
``lenham_dbp_1g2`` to GDS, their whole runs, flat timing, the least delays
at FF and SS and their self-test, the scan pin hold, the reset check of the
grade's RTL, the bench cases on release 1.2's top and the own measurements).
All five whole runs were made with ``--record``; their figures stand in
``runs/signoff.csv`` as the run wrote them. The closure runs are in
``runs/lenham_dbp_1g2_closure_2.rst``. ``make handoff`` ran in the same build
afterwards.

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

    signoff 1.6d: lenham_dbp_1g2 (block, asap7); logs in build/signoff/lenham_dbp_1g2_full
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  placement    4 of 4 items passed, 34 s
    PASS  frozen       4 of 4 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 55 s
    PASS  parasitics   3 of 3 items passed, 56 s
    PASS  electrical   19 of 19 items passed, 57 s
    PASS  slack        54 of 54 items passed, 58 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  corners      14 of 14 items passed, 62 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  crossings    8 of 8 items passed, 71 s
    PASS  rtl          6 of 6 items passed, 92 s
    PASS  macros       7 of 7 items passed, 94 s
    PASS  exceptions   3 of 3 items passed, 189 s
    PASS  constrained  26 of 26 items passed, 189 s
    PASS  clocks       15 of 15 items passed, 189 s
    PASS  sdc          29 of 29 items passed, 190 s
    PASS  routing      6 of 6 items passed, 195 s
    PASS  lvs          7 of 7 items passed, 281 s
    PASS  power        3 of 3 items passed, 350 s
    PASS  bench        15 of 15 items passed, 370 s
    PASS  gatesim      24 of 24 items passed, 392 s
    PASS  ir           2 of 2 items passed, 403 s
    PASS  coverage     3 of 3 items passed, 424 s
    PASS  drc          3 of 3 items passed, 948 s
    PASS  mutants      2 of 2 items passed, 1000 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_req_per_kcycle=1000 bench_ntc_per_kcycle=1000 bench_cycles=20569 bench_pred_latency_cycles=7 bench_mbist_cycles=5912 synth_cells=6474 die_area_um2=46884 core_area_um2=4193 cell_area_um2=1522.2 wire_length_um=96037 power_mw=88.293 period_ns=0.833 setup_slack_ns=0.021763 hold_slack_ns=0.013316 timed_endpoints=15084 exceptions=5 excepted_endpoints=160
    SIGNOFF PASS lenham_dbp_1g2: 30 passed; not applicable: antenna, rebuilt, faults, record

3 Figures
=========

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 12 12 12

   * - Configuration
     - Setup SS (ps)
     - Hold FF (ps)
     - Drop (%)
     - Power TT (mW)
     - Placed cells
     - Release 1.3
   * - ``dbp_bank_1g2``
     - +32.1
     - +10.8
     - 0.433
     - 20.99
     - 17,887
     - +33.8 / +10.7
   * - ``lenham_dbp_1g2``
     - +21.8
     - +13.3
     - 1.844
     - 88.29
     - 11,038
     - +5.2 / +14.9
   * - ``dbp_bank`` (release 1.2)
     - +38.0
     - +10.9
     - 0.252
     - 19.25
     -
     - unchanged
   * - ``lenham_dbp`` (release 1.2)
     - +32.8
     - +13.8
     - 1.745
     - 80.93
     -
     - unchanged
   * - ``lenham_dbp_eco`` (release 1.2)
     - +32.7
     - +13.8
     - 1.745
     - 80.93
     -
     - unchanged; 36 cells added, 0 moved

4 Own checks
============

Release 1.4 (``build/flow/top_1g2/flat/judged.txt``,
``build/flow/least_1g2/least.txt``, ``build/flow/top_1g2/scan_hold/table.txt``,
``build/measure_1g2/summary.txt``):

::

    MEASURE flat_setup_SS 20.1 ps 0 PASS (worst of all modes, in func)
    MEASURE flat_hold_FF 10.8 ps 0 PASS (worst of all modes, in func)
    MEASURE flat_period 833.0 ps 833 PASS (grade 1g2; shift at 10 ns)
    MEASURE flat_clock_pins 15235 pins all PASS
    least: tst_scan_in -4.1 ps at u_bank3/tst_scan_in[1] (lag +16.8 ps), SDC -39 ps PASS    (FF)
    least: tst_scan_en 28.7 ps at u_bank2/tst_scan_en (lag +16.9 ps), SDC -9 ps PASS        (FF)
    least: tst_scan_in 4.1 ps, tst_scan_en 73.9 ps, both PASS                              (SS)
    grade-least-selftest: PASS (-3.1 and 29.7 ps refused at FF)
    scan_pin_hold: worst bank 16.6 ps, top 56.4 ps, flat 57.1 ps; 204 of 204 figures, 0 negative
    RESET X PASS
    grade-bench-selftest: the cases turning a bank on refused release 1.2's RTL (BENCH FAIL, 10 of 10 mixed)
    MEASURE layout_pair 0 mismatches 0 PASS
    MEASURE scan_chain_flops_dbp_bank 417 flops 500 PASS
    MEASURE scan_chain_flops_lenham_dbp 417 flops 500 PASS
    MEASURE scan_flush_faults_dbp_bank 0 faults 0 PASS
    MEASURE scan_flush_faults_lenham_dbp 0 faults 0 PASS
    MEASURE slvt_share_dbp_bank 1.84 % 35 PASS
    MEASURE slvt_share_lenham_dbp 10.07 % 35 PASS
    MEASURE partition_utilization 51.93 % 52 PASS
    MEASURE partition_channel_width 3.240 um 10 PASS
    MEASURE idle_power_share_lenham_dbp 4.11 % 15 PASS
    MEASURE clock_skew_SS 33.6 ps 41 PASS
    MEASURE clock_skew_FF 30.1 ps 41 PASS

Release 1.2 (``build/eco/flat``, ``build/measure_eco/summary.txt``): flat
+37.9 ps setup at SS and +12.9 ps hold at FF; shift with the scan enable as
data +6,922.6 ps setup at SS and +12.9 ps hold at FF; 15,223 of 15,223 clock
pins rising in every session; the measurements as ``runs/measure_5.rst``
(idle power 4.00%, utilization 51.82%, skew 37.3 ps at SS).
