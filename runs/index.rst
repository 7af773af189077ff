=================
Lenham-DBP runs
=================

1 Run table
===========

Each row is one layout run that decided something. Slack is the worst at SS
for setup and at FF for hold, in func and mbist; TNS is the total negative
setup slack. Placement rows use ideal clocks and estimated wires; route rows
give the whole sign-off run's figures. Area is the die.

.. list-table::
   :header-rows: 1
   :widths: 16 12 9 7 9 9 7 9 22

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record and outcome
   * - ``dbp_bank`` place 1
     - placement
     - +59.4
     - 0
     - -9.3 (not repaired)
     - 0
     - n/a
     - 9,320
     - RTL of ``5371ccf``; ``make bank-place``; 14,719 cells
   * - ``dbp_bank`` route 1
     - GDS, sign-off
     - +60.4
     - 0
     - +13.9
     - 0
     - 0
     - 9,785
     - ``dbp_bank_route_1.rst``; FAIL: clock slew 96.8 ps at TT, port buffers
   * - ``dbp_bank`` route 2, 3
     - GDS, sign-off
     - +50.5
     - 0
     - +13.5
     - 0
     - 0
     - 9,785
     - ``dbp_bank_route_1.rst``; OPEN: mutants, gatesim, record
   * - ``lenham_dbp`` place 1
     - placement
     - -8.7
     - not recorded
     - n/a
     - 0
     - n/a
     - 44,424
     - RTL of ``5371ccf``; reset port path to the banks; fixed by the bank's
       reset register (``a9e2230``)
   * - ``lenham_dbp`` route 1
     - GDS, sign-off
     - +1.9
     - 0
     - +16.6
     - 0
     - 0
     - 44,396
     - ``lenham_dbp_route_1.rst``; FAIL: port buffers, unread inputs, crossing
       entry, reset register in the bench
   * - ``lenham_dbp`` route 2
     - GDS, sign-off
     - +18.7
     - 0
     - +12.3
     - 0
     - 0
     - 44,396
     - ``lenham_dbp_route_2.rst``; FAIL: static drop 3.79% / 8.41%
   * - ``lenham_dbp`` route 3
     - GDS, sign-off
     - +17.5
     - 0
     - +12.6
     - 0
     - 0
     - 44,396
     - ``lenham_dbp_route_3.rst``; OPEN: mutants, levels, record

   * - ``dbp_bank`` route 4, 5
     - GDS, sign-off
     - +41.3
     - 0
     - +9.9
     - 0
     - 0
     - 9,819
     - RTL of ``9922baf``; ``signoff_5.rst``; SIGNOFF PASS, recorded
   * - ``lenham_dbp`` route 4, 5
     - GDS, sign-off
     - +19.2
     - 0
     - +11.2
     - 0
     - 0
     - 44,534
     - RTL of ``9922baf``; ``signoff_5.rst``; SIGNOFF PASS, recorded
   * - ``dbp_bank`` route 6 (trial A)
     - GDS
     - +34.3
     - 0
     - +10.4
     - 0
     - 0
     - 10,413
     - RTL of ``f814c5a``, outline run; ``closure_1.rst``; not signed off
   * - ``dbp_bank`` route 7
     - GDS, sign-off
     - +39.2
     - 0
     - +9.8
     - 0
     - 0
     - 10,413
     - RTL of ``81c3bb1``; ``closure_1.rst`` runs C to E; FAIL parasitics, then SIGNOFF PASS
   * - ``lenham_dbp`` route 6
     - GDS, sign-off
     - +6.3
     - 0
     - +9.4
     - 0
     - 0
     - 46,939
     - RTL of ``81c3bb1``; ``closure_1.rst`` runs F and G; FAIL mutants, levels, record; skew 45.4 ps
   * - ``dbp_bank`` release
     - GDS, sign-off
     - +36.0
     - 0
     - +8.3
     - 0
     - 0
     - 10,413
     - ``make signoff`` on ``1558a35``; ``signoff_6.rst``; SIGNOFF PASS, recorded
   * - ``lenham_dbp`` release
     - GDS, sign-off
     - +30.4
     - 0
     - +11.8
     - 0
     - 0
     - 46,939
     - ``make signoff`` on ``1558a35``; ``signoff_6.rst``; SIGNOFF PASS, recorded
   * - ``dbp_bank`` release 1.1, attempt 1
     - GDS, sign-off
     - +32.0
     - 0
     - +10.2
     - 0
     - 0
     - 10,413
     - ``make signoff`` on ``704252f``; ``signoff_7.rst`` section 2; FAIL electrical (8 pins, 361 ps slew on the scan enable)
   * - ``lenham_dbp`` release 1.1, attempt 2
     - GDS, sign-off
     - +40.2
     - 0
     - +16.1
     - 0
     - 0
     - 46,884
     - ``make signoff`` on ``83a8cdf``; ``signoff_7.rst`` section 3; bank SIGNOFF PASS, top FAIL electrical (32 bank scan enable pins)
   * - ``dbp_bank`` release 1.1
     - GDS, sign-off
     - +38.0
     - 0
     - +10.9
     - 0
     - 0
     - 10,399
     - ``make signoff`` on ``dfea657``; ``signoff_7.rst``; SIGNOFF PASS, recorded
   * - ``lenham_dbp`` release 1.1
     - GDS, sign-off
     - +29.8
     - 0
     - +10.6
     - 0
     - 0
     - 46,884
     - ``make signoff`` on ``dfea657``; ``signoff_7.rst``; SIGNOFF PASS, recorded
   * - ``lenham_dbp`` ECO 1, development
     - GDS, sign-off by groups
     - +29.9
     - 0
     - +10.6
     - 0
     - 0
     - 46,884
     - ECO on the release 1.1 database of ``dfea657``; ``lenham_dbp_eco_1.rst``; every check run passes; 36 cells added, none moved; no whole run
   * - ``dbp_bank`` route, release 1.2 run
     - GDS, sign-off
     - +38.0
     - 0
     - +10.9
     - 0
     - 0
     - 10,399
     - ``make signoff`` on ``bce0e59``, then ``3fb4d39``; ``signoff_8.rst``; SIGNOFF PASS, recorded; the first run stopped at the measurements
   * - ``lenham_dbp`` route, release 1.2 run
     - GDS, sign-off
     - +32.8
     - 0
     - +13.8
     - 0
     - 0
     - 46,884
     - ``make signoff`` on ``3fb4d39``; ``signoff_8.rst``; SIGNOFF PASS, recorded; scan enable port buffered at global route
   * - ``lenham_dbp_eco``, release 1.2 run
     - GDS, sign-off
     - +32.7
     - 0
     - +13.8
     - 0
     - 0
     - 46,884
     - ``make signoff`` on ``3fb4d39``; ``signoff_8.rst``, ``lenham_dbp_eco_1.rst``; SIGNOFF PASS, recorded; 36 cells added, 0 moved
   * - ``dbp_bank_1g2`` run 1
     - global route
     - +28.5
     - 0
     - +10.3
     - 0
     - n/a
     - 10,399
     - ``bb2c4eb``; ``lenham_dbp_1g2_closure_1.rst``; stopped: scan enable pin net at 373 ps slew
   * - ``dbp_bank_1g2`` run 1 (cont.)
     - GDS, sign-off
     - +35.3
     - 0
     - +10.9
     - 0
     - 0
     - 10,399
     - ``0fb2a76``; ``lenham_dbp_1g2_closure_1.rst``; every check but record passed
   * - ``lenham_dbp_1g2`` run 1
     - GDS, sign-off
     - -4.0
     - -8.1
     - +13.3
     - 0
     - 0
     - 46,884
     - ``0fb2a76``; ``lenham_dbp_1g2_closure_1.rst``; FAIL: slack (scan inputs), frozen pins
   * - ``lenham_dbp_1g2`` run 3
     - GDS, timing
     - +1.1
     - 0
     - +9.9
     - 0
     - n/a
     - 46,884
     - ``lenham_dbp_1g2_closure_1.rst``; repair prices and wide late nets
   * - ``lenham_dbp_1g2`` run 4
     - GDS, sign-off
     - +0.9
     - 0
     - +11.4
     - 0
     - 0
     - 46,884
     - ``1f20531``; ``lenham_dbp_1g2_closure_1.rst``; FAIL: ir 2.051% on VSS
   * - ``lenham_dbp_1g2`` run 5
     - GDS, timing and ir
     - +0.35
     - 0
     - +8.5
     - 0
     - n/a
     - 46,884
     - ``300cf41``; ``lenham_dbp_1g2_closure_1.rst``; fourth M8 pair, drop 1.82%
   * - ``lenham_dbp_1g2`` run 7
     - GDS, timing and ir
     - +5.2
     - 0
     - +14.9
     - 0
     - n/a
     - 46,884
     - ``f1e32d4``; ``lenham_dbp_1g2_closure_1.rst``; the reset's bank budget (DR-SG-4)
   * - release 1.4 ``lenham_dbp_1g2`` run 1
     - routed, timing
     - +20.6
     - 0
     - +2.4
     - 0
     - n/a
     - 46,884
     - working tree on ``ab1c63f``; ``lenham_dbp_1g2_closure_2.rst``; least delays from one layout fail on the next
   * - release 1.4 ``lenham_dbp_1g2`` run 2
     - routed, timing
     - +14.2
     - 0
     - +15.1
     - 0
     - n/a
     - 46,884
     - ``5cf0f39``; ``lenham_dbp_1g2_closure_2.rst``; bounded least delays; setup worst off the scan inputs
   * - release 1.4 ``lenham_dbp_1g2`` run 3
     - GDS, sign-off
     - +14.2
     - 0
     - +15.1
     - 0
     - 0
     - 46,884
     - ``lenham_dbp_1g2_closure_2.rst``; FAIL: crossings (32 unlisted from ``tst_scan_in``)
   * - release 1.4 ``lenham_dbp_1g2`` run 5
     - GDS, sign-off
     - +21.8
     - 0
     - +13.3
     - 0
     - 0
     - 46,884
     - ``91f0e79``; ``lenham_dbp_1g2_closure_2.rst``; hold-frame least delays, views with scan setup; every check but ``levels`` and ``record`` (no ``--record``)
   * - release 1.5 ``dbp_bank_1g2`` trial C
     - global route
     - +29.2
     - 0
     - +11.4
     - 0
     - n/a
     - 10,399
     - by hand on trial A's placement; ``lenham_dbp_1g2_base_1.rst``; hold delay cells and leaf size 40: 2,683.6 um2 of cells with spares
   * - release 1.5 ``dbp_bank_1g2`` run 1
     - routed
     - +37.4 (flow)
     - 0
     - +11.7 (flow)
     - 0
     - n/a
     - 10,399
     - ``3da887b``; ``lenham_dbp_1g2_base_1.rst``; utilization 51.99%, too near 52%
   * - release 1.5 ``dbp_bank_1g2`` run 2
     - routed
     - +36.0 (flow)
     - 0
     - +10.5 (flow)
     - 0
     - n/a
     - 10,399
     - ``lenham_dbp_1g2_base_1.rst``; slack for area, 51.83%; FAIL spare reach 15.68 um at an SRAM clock buffer
   * - release 1.5 ``dbp_bank_1g2`` run 3
     - GDS, sign-off
     - +42.8
     - 0
     - +11.2
     - 0
     - 0
     - 10,399
     - ``efd57cc``; ``lenham_dbp_1g2_base_1.rst``; 51.87%, reach 13.29 um; every check but ``record`` (no ``--record``)
   * - release 1.5 ``lenham_dbp_1g2`` run 1
     - GDS, sign-off
     - +4.2
     - 0
     - +15.5
     - 0
     - 0
     - 46,884
     - ``3f58344``; ``lenham_dbp_1g2_base_1.rst``; setup under the +10 ps margin (port reference), drop 1.902%
   * - release 1.5 ``lenham_dbp_1g2`` run 2 with ECO
     - routed, timing
     - +16.8
     - 0
     - +13.3
     - 0
     - n/a
     - 46,884
     - ``023abac``; ``lenham_dbp_1g2_base_1.rst``; margin 25 ps, M9 2.4 um, hold buffers that setup pays for removed; skew 45.4 ps at SS over 41
   * - release 1.5 ``lenham_dbp_1g2`` run 3
     - routed, timing
     - +11.9
     - 0
     - +13.5
     - 0
     - n/a
     - 46,884
     - ``8b65c59``; ``lenham_dbp_1g2_base_1.rst``; banks' tree target trimmed: skew 38.9 and 22.7 ps
   * - release 1.5 ``dbp_bank_1g2`` release run
     - GDS, sign-off
     - +42.8
     - 0
     - +11.2
     - 0
     - 0
     - 10,399
     - ``make signoff`` on ``19269d4``; ``signoff_11.rst``; SIGNOFF PASS, recorded; 51.87%, reach 13.29 um
   * - release 1.5 ``lenham_dbp_1g2`` release run
     - GDS, sign-off
     - +11.9
     - 0
     - +13.5
     - 0
     - 0
     - 46,884
     - ``make signoff`` on ``19269d4``; ``signoff_11.rst``; SIGNOFF PASS, recorded; drop 1.61%, skew 38.9 ps
   * - release 1.6 ``dbp_bank_1g2_r1`` fix 1
     - metal fix, GDS, sign-off
     - +22.3
     - 0
     - +11.2
     - n/a
     - 0
     - 10,399
     - development run on release 1.5's bank; ``lenham_dbp_1g2_r1_fix_1.rst``; 37 connections, 10 spares, 0 cells added or moved; every check but ``record`` (no ``--record``)
   * - release 1.6 ``lenham_dbp_1g2_r1`` fix 1
     - metal fix, GDS, sign-off
     - +12.3
     - 0
     - +13.5
     - n/a
     - 0
     - 46,884
     - development run on release 1.5's top; ``lenham_dbp_1g2_r1_fix_1.rst``; ``REVISION`` bit 0 to its tie-high, 2 connections; every check but ``levels`` and ``record``
   * - release 1.6 ``dbp_bank_1g2_r1`` release run
     - metal fix, GDS, sign-off
     - +22.3
     - 0
     - +11.2
     - n/a
     - 0
     - 10,399
     - ``make signoff`` on ``d7103d4``, the first attempt on ``094080b`` stopped at a self-test; ``signoff_12.rst``, ``measure_9.rst``; SIGNOFF PASS, recorded; 0 cells added or moved, masks V1 to V5 and M2 to M6, reach 17.01 um (reported)
   * - release 1.6 ``lenham_dbp_1g2_r1`` release run
     - metal fix, GDS, sign-off
     - +12.3
     - 0
     - +13.5
     - n/a
     - 0
     - 46,884
     - ``make signoff`` on ``d7103d4``; ``signoff_12.rst``, ``measure_9.rst``; SIGNOFF PASS, recorded; drop 1.61%, skew 38.9 ps
   * - release 1.7 ``dbp_bank_wide`` ``wide_a`` place and global route
     - global route
     - +30.8
     - 0
     - +12.2
     - 14 / 6 gcell edges over the adjusted capacity, free tracks
     - n/a
     - 10,596
     - ``make wide-bank-arrangements``; ``dbp_bank_wide_floorplan_1.rst``; HPWL 119,335.9 um, SRAM path group +113.1 ps; not chosen
   * - release 1.7 ``dbp_bank_wide`` ``wide_b`` place and global route
     - global route
     - +35.1
     - 0
     - +10.2
     - 6 / 1 gcell edges over the adjusted capacity, free tracks
     - n/a
     - 10,596
     - ``make wide-bank-arrangements``; ``dbp_bank_wide_floorplan_1.rst``; HPWL 124,219.6 um, SRAM path group +123.9 ps; chosen
   * - release 1.7 ``lenham_dbp_wide`` trial 1 (``wide_a``, uncut rows)
     - GDS, sign-off
     - +45.2
     - 0
     - +14.1
     - n/a
     - 964
     - 45,592
     - development run; ``dbp_bank_wide_floorplan_1.rst``; V1.S.1 along the abutment line, ``REVISION`` 1 in the layout against 0 in the RTL
   * - release 1.7 ``dbp_bank_wide`` development run (``wide_b``)
     - GDS, sign-off
     - +62.3
     - 0
     - +11.1
     - n/a
     - 0
     - 10,596
     - development run; ``dbp_bank_wide_floorplan_1.rst``; every check but ``record``
   * - release 1.7 ``lenham_dbp_wide`` development run (``wide_b``)
     - GDS, sign-off
     - +38.0
     - 0
     - +12.6
     - n/a
     - 0
     - 45,592
     - development run; ``dbp_bank_wide_floorplan_1.rst``; every check but ``levels`` and ``record``; drop 1.692%
   * - release 1.7 ``dbp_bank_wide`` release run
     - GDS, sign-off
     - +62.3
     - 0
     - +11.1
     - n/a
     - 0
     - 10,596
     - ``make signoff`` on ``6b4f4ab``; ``signoff_13.rst``; SIGNOFF PASS, recorded; drop 0.362%, utilization 50.92%, reach 13.23 um
   * - release 1.7 ``lenham_dbp_wide`` release run
     - GDS, sign-off
     - +38.0
     - 0
     - +12.6
     - n/a
     - 0
     - 45,592
     - ``make signoff`` on ``6b4f4ab``; ``signoff_13.rst``; SIGNOFF PASS, recorded; drop 1.692%, skew 26.5 ps, flat +31.3 / +11.1 ps
   * - release 1.8 ``dbp_bank`` release run
     - GDS, sign-off
     - +28.5
     - 0
     - +4.7
     - n/a
     - 0
     - 10,399
     - release run 14 (``d9fbab7``, ``179a781``, ``037c346``); ``signoff_14.rst``; SIGNOFF PASS, recorded; drop 0.421%, utilization 51.78%
   * - release 1.8 ``lenham_dbp`` release run
     - GDS, sign-off
     - +26.2
     - 0
     - +15.9
     - n/a
     - 0
     - 46,884
     - release run 14 (``d9fbab7``, ``179a781``, ``037c346``); ``signoff_14.rst``; SIGNOFF PASS, recorded; drop 1.699%, flat +28.4 / +11.3 ps, pins from release 1.2's table
   * - release 1.8 ``dbp_bank_1g2`` release run
     - GDS, sign-off
     - +45.9
     - 0
     - +10.2
     - n/a
     - 0
     - 10,399
     - release run 14 (``d9fbab7``, ``179a781``, ``037c346``); ``signoff_14.rst``; SIGNOFF PASS, recorded; 833 ps; drop 0.473%, reach 13.51 um
   * - release 1.8 ``lenham_dbp_1g2`` release run
     - GDS, sign-off
     - +25.5
     - 0
     - +7.6
     - n/a
     - 0
     - 46,884
     - release run 14 (``d9fbab7``, ``179a781``, ``037c346``); ``signoff_14.rst``; SIGNOFF PASS, recorded; 833 ps; frozen 0 changes against the 1.1 GHz top (first run refused the tool's pins); flat +29.9 / +6.4 ps
   * - release 1.8 ``dbp_bank_wide`` release run
     - GDS, sign-off
     - +59.7
     - 0
     - +11.4
     - n/a
     - 0
     - 10,596
     - release run 14 (``d9fbab7``, ``179a781``, ``037c346``); ``signoff_14.rst``; SIGNOFF PASS, recorded; drop 0.448%, utilization 51.06%
   * - release 1.8 ``lenham_dbp_wide`` release run
     - GDS, sign-off
     - +41.7
     - 0
     - +10.8
     - n/a
     - 0
     - 45,592
     - release run 14 (``d9fbab7``, ``179a781``, ``037c346``); ``signoff_14.rst``; SIGNOFF PASS, recorded; drop 1.636%, skew 41.2 ps, flat +24.1 / +11.3 ps

2 Records
=========

The records of the runs above and of the measurements are the other files
of this folder. ``signoff.csv`` holds the main figures of the last recorded
whole sign-off run of each level.
