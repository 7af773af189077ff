=======================================================================
Speed grade 1.2 GHz, closure runs 1 to 7: dbp_bank_1g2, lenham_dbp_1g2
=======================================================================

1 Scope
=======

This record gives the development runs that decided the 1.2 GHz grade's
settings (plan section 19), from the first run with release 1.2's scripts
and settings at 833 ps to the layouts that the release run rebuilds. Every
run started from an empty grade build folder or from the stage that its
change reached, on this machine, with 8 threads a stage
(``GRADE_THREADS=8 GRADE_TOP_THREADS=8``). The path classes come from
``scripts/path_classes.tcl`` (``make grade-classes``) on each level's
post-route netlist and parasitics, in the flow's timer; sign-off figures from
``signoff run`` on the same layouts. The class script reads port paths about
9 ps better than sign-off, which counts port budgets from its own mean clock
arrival of the extracted tree.

2 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 8 14 26 52

   * - Run
     - Commit
     - Command
     - Outcome
   * - 1
     - ``bb2c4eb``
     - ``make grade-bank-route``
     - The bank stopped at 6_global_route: 13 pins of the scan enable's port
       net at 326 to 373 ps against the 320 ps slew limit on global-route
       wires (``6_global_route_electrical_test_pins_free.txt``).
   * - 1 (cont.)
     - ``0fb2a76``
     - ``make grade-bank-gds``, ``make grade-top-gds``, both whole sign-off
       runs without ``--record``
     - With the pin buffered, the bank routed at +31.9 ps setup (SS) and
       +11.0 ps hold (FF) in the flow; sign-off: every check passed but
       ``record`` (no recorded row yet), setup +35.3 ps, hold +10.9 ps,
       static drop 0.39%. The top's post-route repair first stopped with 84
       router markers: a repair step that it took back had left 19 nets
       without wires, and with no edited cell the router was not called. With
       those nets routed again the top routed at +1.4 ps (flow). Sign-off:
       setup -4.0 ps at SS (4 of 4,336 endpoints, scan inputs into
       ``u_bank0``), hold +13.3 ps at FF, static drop 1.93% of 2%,
       ``[frozen]`` pins and pin order failed (244 and 231 changes), as the
       tool had placed the pins for the new netlist.
   * - 2
     - ``d4ad941``
     - ``make grade-bank-gds grade-top-gds``
     - Pins from release 1.2's table; the bank pads its scan inputs from
       15 ps. Bank: +31.4 ps (flow), SRAM group +70.4 ps. Top: -0.1 ps at SS
       in the flow, at ``mesh_rst_n`` into ``u_bank2``; class figures:
       spine +2.0 ps, AHB-Lite +7.4 ps, ports +6.9 ps, scan +6.2 ps. Repair
       reported that it stopped on its area price (RSZ-9933) with 2,614 um2
       of the spine's rows free.
   * - 3
     - ``1f20531`` without its margins
     - ``make grade-bank-gds grade-top-gds``
     - Area price 20 and wide late nets at the top: +7.1 ps setup and
       +7.4 ps hold in the flow; sign-off timing (``--only
       slack,frozen,electrical,clocks``): setup +1.1 ps (scan input into
       ``u_bank0``, AHB-Lite write data and address), hold +9.9 ps,
       ``[frozen]`` 4 of 4.
   * - 4
     - ``1f20531``
     - ``make grade-bank-gds grade-top-gds``
     - Top repair margins 25 and 15 ps: +10.1 ps setup and +9.3 ps hold in
       the flow; sign-off timing: setup +0.9 ps at SS (``mesh_rst_n`` into
       ``u_bank0``), hold +11.4 ps at FF, ``[frozen]`` 4 of 4.
   * - 4 (sign-off)
     - ``1f20531``
     - ``make grade-bank-signoff-run grade-top-signoff-run``
     - Bank: every check but ``record`` passed (+34.8 ps, +11.4 ps). Top:
       ``ir`` failed, 2.051% on VSS against 2% at (83.7, 19.2) um, the
       spine's south end, 31 um from the nearest VSS bump row, with the same
       88.07 mW as run 1; ``levels`` failed as the bank's run had no
       recorded row; the rest passed.
   * - 5
     - ``300cf41``
     - ``make grade-top-gds``; ``signoff run ... --only slack,frozen,ir``
     - A fourth M8 pair every 50 um, VSS at 18.75 um: the ``ir`` group
       alone read 1.82% (its activity is not a whole run's, so the figure is
       not compared with run 4's 2.051%); setup +0.35 ps at SS
       (``mesh_rst_n`` into the south banks), hold +8.5 ps.
   * - 6
     - run 5 with the DR-SG-4 reset budget and top margins 35 and 25 ps
     - ``make grade-bank-gds grade-top-gds``
     - +2.8 ps setup in the flow, below run 5's +8.7 ps; a trial of the
       margins alone on run 5's bank gave -1.9 ps. The margins went back to
       25 and 15 ps.
   * - 7
     - ``f1e32d4``
     - ``make grade-bank-gds grade-top-gds``; ``signoff run ... --only
       slack,frozen,ir,electrical``
     - The bank's reset budget of 530 ps (DR-SG-4) with run 5's grid and
       run 4's margins: +12.5 ps setup and +11.2 ps hold in the flow;
       sign-off +5.2 ps setup at SS (scan input into ``u_bank0``), +14.9 ps
       hold at FF, ``[frozen]`` 4 of 4, ``ir`` (0.76% in the group alone)
       and ``electrical`` pass. The release run's whole run reads 1.94%.
       These are the release run's settings.

3 Path classes, run 1
=====================

Worst slack in ps and endpoint counts (of the 3,000 worst endpoints read) by
class, func mode; setup at SS, hold at FF. Near is under 25 ps for setup and
under 12 ps for hold (the hold count was read at 25 ps in run 1).

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Level
     - Class
     - Setup worst
     - Setup near
     - Hold worst
     - Hold near
   * - bank
     - internal
     - +31.9
     - 0
     - +16.0
     - 24 (25 ps)
   * - bank
     - ports
     - +92.0
     - 0
     - +12.6
     - 138 (25 ps)
   * - bank
     - SRAM pins and collars
     - +93.1
     - 0
     - +17.4
     - 11 (25 ps)
   * - bank
     - scan and test
     - +94.9
     - 0
     - +11.0
     - 1,079 (25 ps)
   * - bank
     - clock-gate enables
     - +293.4
     - 0
     - none read
     -
   * - top
     - scan and test
     - +6.7
     - 13
     - +13.5
     - 0
   * - top
     - AHB-Lite ports
     - +10.7
     - 17
     - +22.1
     - 0
   * - top
     - spine
     - +11.5
     - 4
     - none read
     -
   * - top
     - other ports
     - +13.0
     - 12
     - +24.5
     - 0
   * - top
     - internal
     - +46.7
     - 0
     - +28.6
     - 0
   * - top
     - clock-gate enables
     - +327.8
     - 0
     - none read
     -

Plan drawn from it: the bank needs nothing but its scan enable pin buffer;
at the top, every class under 25 ps is a port or a spine run across the die,
so the fixes are the port side (pins as release 1.2, the bank's scan input
minimum) and repair that goes further, not threshold voltage or placement
inside the bank. No flop swap is made for the grade, so DR-SG-2's hold
budget is not spent.

4 Path classes, run 4
=====================

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Level
     - Class
     - Setup worst
     - Setup near
     - Hold worst
     - Hold near (12 ps)
   * - bank
     - internal
     - +31.4
     - 0
     - +12.8
     - 0
   * - bank
     - ports
     - +85.5
     - 0
     - +12.8
     - 0
   * - bank
     - SRAM pins and collars
     - +70.4
     - 0
     - +16.9
     - 0
   * - bank
     - scan and test
     - +94.0
     - 0
     - +11.3
     - 1
   * - bank
     - clock-gate enables
     - +292.2
     - 0
     - none read
     -
   * - top
     - scan and test
     - +16.3
     - 3
     - +12.0
     - 0
   * - top
     - AHB-Lite ports
     - +12.5
     - 24
     - +18.4
     - 0
   * - top
     - spine
     - +10.1
     - 4
     - none read
     -
   * - top
     - other ports
     - +15.5
     - 42
     - +29.3
     - 0
   * - top
     - internal
     - +102.1
     - 0
     - +25.4
     - 0
   * - top
     - clock-gate enables
     - +349.8
     - 0
     - none read
     -

Hold buffers: bank 1,102 (release 1.2's rebuilt bank 1,056), top 1,239.
Scan flops by threshold voltage: bank 3,222 RVT, 101 LVT, 11 SLVT; top 1,822
RVT, 43 LVT, 2 SLVT.

5 What stays open after run 7
=============================

The top's worst setup paths at sign-off are the scan inputs and the reset's
run into the south banks, +5.2 and +8.1 ps in run 7. The launch counts from
the mean arrival of the top's registers (about 444 ps, late derate) and the
capture from the bank's pin (about 131 ps, early derate), so the derates on
two trees of about 400 ps cost these runs about 30 ps.
The release run's figures are in the release record (``runs/signoff_9.rst``).
