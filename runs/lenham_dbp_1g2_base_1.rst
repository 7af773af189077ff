=========================================================================
Release 1.5, base runs: dbp_bank_1g2, lenham_dbp_1g2 with spare cells
=========================================================================

1 Scope
=======

This record gives the runs that decided release 1.5's grade base (plan
section 21): the first layouts with spare clusters, the trials that chose
the bank's area recovery, and the top runs with ``REVISION``'s ties. Trials
A to C ran the grade bank's stages by hand from 2_scan or 4_place to
6_global_route in a folder of their own (``laypnr``, 4 threads a stage);
runs 1 to 3 of the bank and the top runs ran ``make grade-bank-gds`` and
``make grade-top-gds`` (6 threads a stage, ``GRADE_THREADS=6
GRADE_TOP_THREADS=6``). Area by source comes from
``scripts/area_sources.tcl`` on each database, utilization from
``scripts/measure_utilization.tcl`` on the final DEF, reach from
``scripts/spare_reach.py``, and sign-off figures from ``make
grade-bank-signoff-run`` and ``make grade-top-signoff-run`` (whole runs,
without ``--record``: their ``record`` check compares with release 1.4's
rows and fails where the cell area or slack moved by more than 2%; the
release run records new rows). Slacks in the flow are the stage reports'
(extracted wires from 7_detailed_route on); sign-off slacks are setup at
SS and hold at FF in func.

Release 1.4's routed bank (``runs/signoff_10.rst``) is the reference:
2,679.1 um2 of standard cells, 51.93% utilization, flow +22.7 ps setup and
+10.5 ps hold, sign-off +32.1 and +10.8 ps.

2 Bank trials to global route
=============================

.. list-table::
   :header-rows: 1
   :widths: 9 30 61

   * - Trial
     - Change
     - Outcome at 6_global_route
   * - A
     - spares alone (``3da887b``'s spares.tcl, cover radius 12 um), from
       release 1.4's 2_scan database
     - 34 clusters, 54.0 um2; standard cells 2,735.5 um2 (hold 83.6, 987
       cells: 587 ``BUFx2``, 400 ``BUFx4``; placement repair 77.5; clock
       41.5, 287 cells); 52.5%; setup +28.5 ps at SS, hold +10.5 ps at FF;
       reach 12.40 um. The tree builder made 242 leaf buffers of 12 to 15
       sinks (release 1.4: 107 of 30 to 47).
   * - B
     - A, with timing-driven placement's repair passes kept virtual
       (``-keep_resize_below_overflow 0``)
     - 2,759.5 um2, 52.7%: placement's buffers fell to 49.7 um2, but setup
       repair rebuilt 701 cells of logic and repair_design added 258 slew
       buffers (other cells 113.5 um2). Rejected.
   * - A'
     - ``repair_timing -recover_power 100`` on A's database
     - area +2.0 um2, setup +27.1 to +27.5 ps. Rejected.
   * - C
     - A's 4_place database, hold repair free to take ``HB1xp67`` to
       ``HB4xp67``, sink clusters of 40
     - 2,683.6 um2 (hold 45.0 um2 in 659 cells: 371 ``HB1xp67``, 140
       ``HB2xp67``, 131 ``HB3xp67``, 14 ``HB4xp67``; clock 36.0 um2, 137
       leaves); 52.0%; setup +29.2 ps, hold +11.4 ps. Kept.

3 Bank runs
===========

.. list-table::
   :header-rows: 1
   :widths: 8 14 26 52

   * - Run
     - Commit
     - Change
     - Outcome (routed)
   * - 1
     - ``3da887b``, cover radius 13 um
     - C's settings
     - 32 clusters, 50.9 um2; standard cells 2,685.9 um2; utilization
       51.99% of 52%; flow +37.4 ps setup, +11.7 ps hold; reach 13.43 um.
       Too near the ceiling.
   * - 2
     - working tree on ``74de7bb``
     - ``set_opt_config -spend_slack 1`` from global placement to global
       route
     - 2,668.4 um2 (placement repair 69.1, other 21.2), 51.83%; +36.0 and
       +10.5 ps; reach FAIL 15.68 um at ``sram_clock_buffer1534`` (19.17,
       125.95 um), which 5_cts puts beside a macro's clock pins where global
       placement holds no cell.
   * - 3
     - ``efd57cc``
     - the macros' clock pin centres join the cover
     - 2,673.0 um2, 51.87%; +35.0 and +12.2 ps; reach 13.29 um of 15.
       ``make grade-bank-signoff-run``: SIGNOFF PASS, 30 checks, setup
       +42.8 ps at SS, hold +11.2 ps at FF, static drop 0.386%, 21.06 mW;
       ``structure``, ``equiv``, ``lvs``, ``gatesim``, ``electrical`` and
       the timing checks take the spares with no entry. The spare map
       passes (no fault). A make rebuild of the bank from synthesis later
       (top run 2) gave the same figures.

Standard-cell area of run 3 against release 1.4's bank, um2: hold buffers
82.7 to 45.7, placement repair 82.1 to 70.8, other repair and test cells
29.2 to 22.2, sizing 10.7 to 5.4, clock tree 36.4 to 38.7, synthesised
cells and scan multiplexers 2,438.1 to 2,439.3, spares 0 to 50.9; total
2,679.1 to 2,673.0.

4 Top runs
==========

.. list-table::
   :header-rows: 1
   :widths: 8 14 26 52

   * - Run
     - Commit
     - Change
     - Outcome
   * - T
     - working tree on ``74de7bb``, by hand on run 2's bank views
     - spares (22 clusters, 35.0 um2) and ``REVISION``'s ties
     - routed +28.2 ps setup and +10.0 ps hold in the flow; reach 17.16 um
       of 25; map clean; 16 tie cells north of ``u_regs``.
   * - 1
     - ``3f58344``, ``make grade-top-gds`` on run 3's bank
     - the patched RTL through make
     - flow: -10.6 ps at 6_global_route (``mesh_rst_n`` into the banks),
       +15.1 and +14.3 ps routed. Whole run: every check but ``record``
       passes; setup +4.2 ps at SS on ``mesh_rst_n`` into ``u_bank0``,
       hold +15.5 ps at FF, drop 1.902% (VSS at ``_08637_``, 83.78, 18.09
       um), 88.94 mW. Cause of the 11 ps between flow and sign-off: the
       port budgets count from the register nearest the mean clock arrival;
       the flow's session holds six scenes and takes the register nearest
       all of them (``u_ntc_path.u_queue.entry_q[172]``, 497.8 ps at SS),
       sign-off's one-corner session the register nearest the SS mean
       (``u_ntc_path.out_key_q[44]``, 509.8 ps).
   * - 2
     - working tree on ``3f58344``
     - routed repair margin 15 to 25 ps; M9 straps 1.6 to 2.4 um (plan
       section 21.5)
     - flow +20.6 and +13.5 ps (repair stopped short of the margin);
       sign-off (``--only slack,ir,electrical,frozen``): setup +8.1 ps at
       SS on ``ahb_htrans[1]`` into ``pwr_wake_q[0]``, reference
       ``u_ntc_path.out_sig_q[12]`` at 513.8 ps against the flow's 499.5
       ps; hold +13.3 ps; drop 1.663%. The path holds ``hold8164`` (28 ps at
       SS) before the flop, whose end keeps 40.8 ps of hold at FF.
   * - 2 ECO
     - ``023abac``'s 7_eco on run 2's routed top
     - the routed repair removes a hold buffer on a setup path under the
       margin when the hold slack through it, less its delay, keeps the
       10 ps hold margin and 3 ps more
     - 17 candidates, 5 removed (``hold8164``, ``hold8839``, ``hold5249``,
       ``hold8877``, ``hold5647``), 3 cells resized; flow +23.4 and +12.2
       ps; sign-off setup +16.8 ps at SS, hold +13.3 ps at FF, drop 1.663%.
   * - 3
     - ``8b65c59``, 5_cts onward on run 2's placement
     - the banks' tree views give their mean insertion less 17 ps at SS and
       8 ps at FF
     - Run 2's routed top read the skew across the levels at 45.4 ps at SS
       (top registers 488.8 ps mean, banks' 471.9 ps) and 28.0 ps at FF.
       Run 3: skew 38.9 ps at SS and 22.7 ps at FF (banks' registers 487.4
       and 265.3 ps mean, the top's 483.2 and 257.9 ps); the routed repair
       found 185 hold buffers on setup paths under the margin and removed
       74 (flow +13.4 to +18.1 ps setup, hold +13.5 to +13.2 ps); sign-off (``--only slack,ir,parasitics``)
       setup +11.9 ps at SS, hold +13.5 ps at FF, drop 1.607%.

Runs 1 to 3 of the top ran their stages after 4_place by hand where a grade
row changed, since every grade row is a stamp input of every bank stage;
the release run builds every stage from a clean checkout.

5 Release 1.4's hand-off from its commit
========================================

A clean clone checked out at ``1e412ba``, with its ``build/`` linked to the
build folder of release 1.4's release run (the clean checkout of
``e4b9fe5``, both its products' layouts and whole runs), ran ``make
handoff`` with 4 threads. No layout stage ran again, since every stage's
inputs were equal in content. It wrote 24 views and a manifest for each
product (``build/handoff/MANIFEST.txt``, ``build/handoff_1g2/MANIFEST.txt``)
in 16 minutes. The same command at ``e4b9fe5`` had stopped on the grade
top's func SDC (``[WARNING STA-3793] tied pins may make gates within a model
switch as one, unseen here: u_bank0/tst_scan_en, ...``). The README's
release table names both commits.
