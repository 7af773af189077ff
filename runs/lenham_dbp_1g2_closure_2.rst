=========================================================================
Release 1.4, closure runs 1 to 5: dbp_bank_1g2, lenham_dbp_1g2
=========================================================================

1 Scope
=======

This record gives the runs that decided release 1.4's constraints and
layouts (plan section 20): the grade's levels laid out again with the
patched top (``eco/ctrl_word.patch``) and the corrected constraints, from
the first run with the new constraints to the layouts that the release run
rebuilds. Every run started from the stage that its change reached, on this
machine, with 8 threads a stage (``GRADE_THREADS=8 GRADE_TOP_THREADS=8``).
Path classes come from ``make grade-classes``; the scan least delays from
``scripts/scan_least_delay.tcl`` and ``.py``; sign-off figures from
``signoff run`` on the same layouts. Whole runs here are without
``--record``, so their ``record`` check compares with release 1.3's rows and
fails where the exceptions widened; the release run records new rows.

2 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 8 16 24 52

   * - Run
     - Commit
     - Command
     - Outcome
   * - 1
     - working tree on ``ab1c63f``: the SDCs of ``5cf0f39`` with -min
       12 ps on ``tst_scan_in`` and 47 ps on ``tst_scan_en``
     - ``make grade-bank-route``
     - The bank stopped at 5_cts: with the scan enable timed, 16 pins of its
       port net read 330 to 386 ps against the 320 ps slew limit with the
       test pins free (``5_cts_electrical_test_pins_free.txt``). Release 1.3
       put the pin's buffer in at 6_global_route.
   * - 1 (cont.)
     - the same, with the pin buffer at 5_cts
     - ``make grade-bank-route grade-top-route``; ``signoff run ...
       --only slack,frozen,electrical,clocks``
     - Bank +30.3 ps setup at SS and +11.1 ps hold at FF in the flow, 51.8%.
       Top +16.0 and +8.3 ps in the flow. Sign-off: setup +20.6 ps at SS
       (release 1.3: +5.2 ps on the scan inputs), hold +2.4 ps at FF, from
       ``tst_scan_in[25]`` into ``u_bank2/tst_scan_in[1]``. The least-delay
       derivation on these layouts (late clock means) gave -0.5 ps and
       32.4 ps, below the SDC's 12 and 47 ps: the copies' lags had moved from
       -8.4..-6.3 ps (release 1.3) to -2.8..+11.4 ps, so a value taken from
       one top layout does not hold on the next (DR-R14-2).
   * - 2
     - ``5cf0f39``
     - the same
     - Least delays from the 41 ps skew bound: -31 ps and 2 ps. Bank +24.1 ps
       and +10.8 ps in the flow, utilization 51.96% (own measurement). Top
       +14.4 and +15.2 ps in the flow; sign-off setup +14.2 ps at SS
       (``mesh_rst_n`` into ``u_regs.dbg_bank_q[1]``), hold +15.1 ps at FF
       (``u_regs.hrdata_q``); ``sdc``, ``constrained`` and ``exceptions``
       pass. Derivation: 14.9 and 39.3 ps, both above the SDC's values.
   * - 3
     - ``5cf0f39`` with the bank's views written with the scan enable free
     - ``make grade-bank-signoff grade-top-signoff``, ``make grade-flat
       grade-least grade-scan-hold grade-measure``
     - Bank layout as run 2; its views carry the scan enable's hold check.
       Whole runs: the bank passed every check but ``record`` (+28.9 ps,
       +10.6 ps, drop 0.433%); the top failed ``crossings`` (32 crossings
       from ``tst_scan_in`` into the banks' scan pins, which the setup
       exception makes asynchronous for the search), ``levels`` and
       ``record``, and passed the rest (+14.2 ps, +15.1 ps, drop 1.941%).
       Flat +17.6 ps setup at SS and +10.6 ps hold at FF, 15,235 of 15,235
       register clock pins with a rising arrival. Scan pin hold: 204 of 204
       figures, the bank alone the harshest reading on every pin (u_bank3
       ``tst_scan_in[5]``: bank 15.7, top view 58.2, flat 50.4 ps).
       Measurements: chains 417, SLVT 2.54% and 13.19%, utilization 51.96%,
       channels 3.24 um, skew 29.7 ps at SS and 29.1 ps at FF; the power
       measurement failed at 85.2% of pins annotated, as its simulation
       linked a stale archive of release 1.3's top.
   * - 4
     - ``5cf0f39`` with -1 ps on ``tst_scan_en``
     - ``make grade-bank-route``
     - The bank's DEF and views came out byte for byte as run 3's.
   * - 5
     - ``91f0e79``
     - ``make grade-bank-signoff grade-top-signoff``
     - After the fresh review (DR-R14-4 to DR-R14-10): the lag taken in a
       hold check's frame (8.8 ps more than the late-mean lag at FF), -39 ps
       and -9 ps; the views keep the setup checks at the scan pins; the
       crossings listed. Bank +22.7 ps and +10.5 ps in the flow, 51.9%. Whole
       runs: bank every check but ``record`` (+32.1 ps, +10.8 ps, drop
       0.433%); top every check but ``levels`` and ``record`` (+21.8 ps,
       +13.3 ps, drop 1.844%). These are the release run's settings.

3 Path classes, run 2
=====================

Worst slack in ps and the count near it (under 25 ps for setup, under 12 ps
for hold) of the 3,000 worst endpoints read, setup at SS and hold at FF.
Shift now times the scan enable: its setup class reads +7,381 ps at the
bank's SE pins and +7,253 ps at the top's clock-gate test enables.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 12 16 12

   * - Level
     - Class
     - Setup worst
     - Near
     - Hold worst
     - Near
   * - bank
     - internal
     - +24.1
     - 1
     - +17.0
     - 0
   * - bank
     - ports
     - +51.4
     - 0
     - +14.4
     - 0
   * - bank
     - SRAM pins and collars
     - +98.9
     - 0
     - +16.9
     - 0
   * - bank
     - scan and test
     - +88.4
     - 0
     - +10.8
     - 2
   * - top
     - AHB-Lite ports
     - +16.4
     - 12
     - +24.6
     - 0
   * - top
     - other ports
     - +17.9
     - 26
     - +32.2
     - 0
   * - top
     - spine
     - +33.8
     - 0
     - none read
     -
   * - top
     - scan and test
     - +64.3
     - 0
     - +15.2
     - 0
   * - top
     - internal
     - +93.3
     - 0
     - +24.4
     - 0

The top's setup worst left the scan inputs (+5.2 ps at sign-off in release
1.3) for the reset's run and the AHB-Lite and request inputs: +14.2 ps at
sign-off in run 2, +21.8 ps in run 5.

4 Least delays at the bank's scan pins
======================================

Figures of ``scripts/scan_least_delay.py`` in ps. Run 1's use the late clock
means (the first form of the script); run 3's and 5's the hold check's frame.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 14 18 18

   * - Run, corner
     - Class
     - Shortest run less driver and wire
     - Largest lag
     - Margin (SDC's value)
     - Bound with 41 ps
   * - 1, FF
     - ``tst_scan_in``
     - 10.9
     - +11.4
     - -0.5 (12, fail)
     - -30.1
   * - 1, FF
     - ``tst_scan_en``
     - 43.8
     - +11.4
     - 32.4 (47, fail)
     - 2.8
   * - 3, FF
     - ``tst_scan_in``
     - 16.0
     - +9.7
     - 6.6 (-31, pass)
     - -33.8
   * - 3, FF
     - ``tst_scan_en``
     - 40.8
     - +9.7
     - 31.1 (-1, pass)
     - -9.0
   * - 3, SS
     - ``tst_scan_in``
     - 32.9
     - +6.2
     - 27.0 (-31, pass)
     - -20.2
   * - 3, SS
     - ``tst_scan_en``
     - 81.8
     - +6.2
     - 75.6 (-1, pass)
     - 28.7

The bank's SDC takes the lower bound of runs 1 and 3 at FF with run 3's
derate share of 8.8 ps, rounded down: -39 ps and -9 ps.
