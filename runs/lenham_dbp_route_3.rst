=====================================================
lenham_dbp route run 3: supply grid under the bumps
=====================================================

1 Scope
=======

Third whole sign-off of ``lenham_dbp``, on the layout with the M9 straps on
the bump columns and an M8 strap of each bump's own net under every bump row
(``runs/lenham_dbp_route_2.rst``, Fix). RTL a9e2230, banks as in run 2 (the
routed ``dbp_bank`` views and GDS of 23:14).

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
       --out build/signoff/lenham_dbp_full -j 4``, 00:19 to 00:43, after the
       bank's whole run of 00:09; report kept as
       ``build/flow/top/runs/route_3_report.json``
   * - Flat timing
     - ``make -j 3 top-flat`` (same settings), on this run and the bank's run
       of 00:09

3 Figures
=========

The figures of runs 2 and 3 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Run 2
     - Run 3
   * - Setup slack func and mbist, SS / TT / FF
     - +18.7 / +119.3 / +170.0 ps
     - +17.5 / +116.3 / +168.3 ps
   * - Setup slack shift, SS / TT / FF
     - +7535.0 / - / +7755.3 ps
     - +7552.3 / +7685.2 / +7759.5 ps
   * - Hold slack every mode, SS / TT / FF
     - +27.6 / +16.4 / +12.3 ps
     - +38.5 / +23.7 / +12.6 ps
   * - Mean insertion delay, SS / TT / FF
     - 385.9 / - / 212.5 ps
     - 390.4 / 277.1 / 212.7 ps
   * - Clock skew, port skew, clock slew at TT
     - 50.9 ps, 4.7 ps, 31.5 ps
     - 46.7 ps, 7.4 ps, 24.8 ps
   * - Static drop VDD / VSS
     - 3.79 % / 8.41 %
     - 1.54 % (10.8 mV) / 1.85 % (13.0 mV)
   * - Power (the banks' 78.91 mW included), clock, leakage
     - 83.33 mW
     - 83.22 mW, 1.11 mW, 0.024 mW
   * - Placed cells, cell area
     - 10,736
     - 10,604, 1,480.0 um2
   * - Wire, vias, router markers
     - 94,197 um, 95,331, 0
     - 94,081 um, 93,975, 0
   * - DRC markers judged (stock markers aside)
     - 0
     - 0 (49,330 stock)

4 Verdict
=========

SIGNOFF OPEN: 27 checks pass; mutants, levels and record stand open on
their pending rows; frozen, antenna, rebuilt and faults are not applicable.
The open items are listed with their findings in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Finding
   * - mutants
     - Not run: with no mutant on, test=workload fails on the RTL as Yosys
       reads it (30 errors from cycle 431 in bank 3), while the bench passes
       on the RTL in Verilator (13 of 13) and on both netlists (gatesim 20 of
       20). The cause lies in ``rtl/`` or ``tb/``, outside the layout.
   * - levels
     - The bank's run of 00:09 says SIGNOFF OPEN, not PASS, and
       ``rtl/bank/dbp_counter_engine.sv`` and ``rtl/bank/dbp_signature_engine.sv``
       changed after it.
   * - record
     - No row in ``runs/signoff.csv`` yet.

5 Flat timing
=============

All figures in ps, from ``build/flow/top/flat/flat_summary.txt``; mbist
reads as func.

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
     - +73.5
     - +17.5 / +50.5
     - +37.6
     - +90.1
     - +38.5 / +37.6
     - +1.0
   * - func FF
     - +429.8
     - +210.9
     - +168.3 / +261.3
     - +12.6
     - +35.9
     - +12.6 / +13.5
     - +3.8
   * - shift SS
     - +9137.4
     - +7482.6
     - +7552.3 / +7738.5
     - +37.6
     - +90.1
     - +38.5 / +37.6
     - +1.0
   * - shift FF
     - +9520.8
     - +7727.3
     - +7759.5 / +7852.3
     - +12.6
     - +35.9
     - +12.6 / +13.5
     - +3.8

Every flat figure is met. Register to register, setup reads 4.1 ps and hold
0.9 ps worse than the bank's own run; across the bank edges 73.5 ps of setup
and 35.9 ps of hold stay. Port paths read against a bank register as the
reference, since flat the banks' registers join the mean arrival, and are
not comparable with either hierarchical run.
