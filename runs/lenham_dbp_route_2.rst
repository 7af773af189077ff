=========================================================
lenham_dbp route run 2: port buffers, useful skew, banks
=========================================================

1 Scope
=======

Second whole sign-off of ``lenham_dbp``, on a layout made again from
synthesis: the RTL now takes the top's reset port directly (the bank keeps
its reset register), the banks are the routed ``dbp_bank`` views and GDS of
23:14, and the fixes of run 1 are in.

2 Commands
==========

The commands of the run are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Command
   * - Layout
     - ``make top-gds TOP_THREADS=6 FLOW_THREADS=6
       TOP_BANK_LEF=build/flow/top/bank_views/dbp_bank.lef
       TOP_BANK_LIB=build/flow/top/bank_views/dbp_bank_SS.lib
       TOP_BANK_GDS=build/flow/top/bank_views/dbp_bank.gds``
   * - Sign-off
     - ``make top-signoff`` (same settings): ``signoff run signoff/lenham_dbp.toml
       --out build/signoff/lenham_dbp_full -j 4``, 23:48 to 00:09; report kept as
       ``build/flow/top/runs/route_2_report.json``

3 Changes before the run
========================

The changes made before the run are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``flow/top/4_place.tcl``
     - Port nets are do-not-touch after ``buffer_ports`` (run 1:
       electrical:port_buffers). Setup margin 45 ps at placement.
   * - ``flow/top/5_cts.tcl``, ``route_setup.tcl``
     - One ``BUFx4_ASAP7_75t_R`` on each leaf net of ``u_regs.hrdata_q*``
       (six buffers), held by ``set_dont_touch``.
   * - ``flow/top/7_detailed_route.tcl``
     - ``repair_routed_timing -all_gains``.
   * - ``signoff/lenham_dbp.toml``
     - ``[[allow]]`` for the 29 unread inputs; ``tst_mbist_mode`` as a static
       crossing; ``[[timing.offset]]`` for ``u_regs.hrdata_q*``.

4 Diagnosis of the AHB read path
================================

With the port buffers kept, the route of the same RTL ended at -6.9 ps
(SS, extracted, ``8_final``) on ``ahb_haddr`` to ``u_regs.hrdata_q``: the
500 ps input budget counts from the mean arrival, and the tree's 380 ps
insertion (set by the banks' own tree, which the top's tree balances) costs
a port path the 5% late derate on the reference register and the 5% early
derate on the capture register, with no common path credit. A placement
margin of 45 ps left it at -10.2 ps; ``-all_gains`` gained nothing. The read
data register's output to ``ahb_hrdata`` kept 100 ps at SS, so its clock
was moved later. One ``BUFx2`` gave 44 ps and one ``BUFx4`` 46 ps at SS
(``8_final_tree.txt``), beside the 45 ps bar of the clocks check, so the
register is listed under ``[[timing.offset]]``.

5 Figures
=========

The flow and sign-off figures of the run are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Flow (``8_final``)
     - Sign-off
   * - Setup slack func and mbist, SS / TT / FF
     - +15.0 ps SS, +163.8 ps FF
     - +18.7 / +119.3 / +170.0 ps
   * - Setup slack shift, SS / FF
     -
     - +7535.0 / +7755.3 ps
   * - Hold slack every mode, SS / TT / FF
     - SS +27.3, FF +12.3 ps
     - +27.6 / +16.4 / +12.3 ps
   * - Insertion delay, SS (top's registers)
     - 372.9 to 424.8 ps, mean 378.3 ps
     - mean 385.9 ps
   * - Insertion delay, FF
     - 201.8 to 232.0 ps
     - mean 212.5 ps
   * - Clock skew / port skew / clock slew at TT
     -
     - 50.9 ps / 4.7 ps / 31.5 ps
   * - Cells (no taps, no fill)
     - 10,736
     - 10,736
   * - Wire, vias, router markers
     -
     - 94,197 um, 95,331, 0
   * - DRC
     -
     - 0 judged
   * - Power, workload (the banks' own runs' power included)
     -
     - 83.33 mW (clock 1.13 mW)
   * - Static drop, VDD / VSS
     -
     - 3.79 % (26.5 mV) / 8.41 % (58.8 mV), limit 2 %

6 Failing items
===============

The failing items are listed with their findings in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Finding
   * - ir:drop/VDD, ir:drop/VSS
     - 3.79 % and 8.41 %. Run 1 read 1.23 % because the bank's run had no
       power then; now each bank counts with its own run's 19.7 mW, and the
       solver feeds 83.3 mW from 15 bumps a rail. The drop builds along the
       thin M9 (0.4 ohm a square): the M8 straps stood 6.25 um (VDD) and
       18.75 um (VSS) from the bumps, and 10.1 mA ran 18.75 um up one VSS M9
       strap from the bump at (50, 50) um before it went down
       (``ir/VSS.current.csv``). The M9 straps were also 0.8 um off the bump
       columns: the floorplan took the stripe offset for an edge where
       pdngen takes the centre line.
   * - mutants
     - Not run: with no mutant on, test=workload fails on the RTL as Yosys
       reads it (bank 3 answers live for counters at 8..10 from cycle 431),
       while the same run passes in Verilator.
   * - levels
     - The bank's own run says SIGNOFF FAIL.
   * - record
     - No row in ``runs/signoff.csv``.

7 Fix
=====

``flow/top/1_floorplan.tcl`` places the M9 straps on the bump columns and
lays three M8 pairs every 50 um: VDD under its bump rows (25 um) with VSS
under its own (50 um), VDD at 12.5 with VSS at 37.5, and VSS at 6.25 with
VDD at 31.25 for the south edge. The layout was made again (``make top-gds``).
The sign-off drop scripts of this run, pointed at that layout (exported from
``8_final.def``), read 1.54 % (VDD) and 1.76 % (VSS); a first try with two M8
pairs read 1.96 % and 2.17 %.

8 Flat timing
=============

``make -j 3 top-flat`` on this run and the bank's whole run of 00:09 (the
same bank GDS), kept in ``build/flow/top/runs/route_2_flat/``. One timing
session a mode and corner links both final netlists and reads each bank's
SPEF with ``-path``. All figures in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Scene
     - Setup, register to register
     - Setup, across a bank edge
     - Setup, top run / bank run
     - Hold, register to register
     - Hold, across a bank edge
     - Hold, top run / bank run
     - Hold, all paths
   * - func SS
     - +46.4
     - +69.4
     - +18.7 / +50.5
     - +37.2
     - +88.9
     - +27.6 / +37.6
     - -9.3
   * - func FF
     - +429.8
     - +207.1
     - +170.0 / +261.3
     - +12.6
     - +34.3
     - +12.3 / +13.5
     - -5.3
   * - shift SS
     - +9137.4
     - +7464.3
     - +7535.0 / +7738.5
     - +37.2
     - +88.9
     - +27.6 / +37.6
     - -9.3
   * - shift FF
     - +9520.8
     - +7716.2
     - +7755.3 / +7852.3
     - +12.6
     - +34.3
     - +12.3 / +13.5
     - -5.3

mbist reads as func. Register to register, the flat figures lie within 4 ps
of the bank's own (setup SS +46.4 against +50.5, hold FF +12.6 against
+13.5). Paths across the bank edges keep over 34 ps of hold and 69 ps of
setup. The misses on all paths are port paths: flat, the banks' 13,416
registers join the mean arrival that the port budgets count from, and the
reference moves to a bank register about 60 ps earlier than the top's own
mean at SS (``ahb_hwdata[9]`` to ``u_regs.gen_size_q[9]``, hold -9.3 ps), so
they read against another clock than either hierarchical run.
