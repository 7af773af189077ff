=========================================================
lenham_dbp route run 1: first whole sign-off of the top
=========================================================

1 Scope
=======

First layout of ``lenham_dbp`` from placement to GDS with the new stages
(clock tree, global route, detailed route, finish, GDS), and its first whole
sign-off run. The banks are the routed ``dbp_bank`` abstract and GDS of 22:58;
the sign-off run read the bank's views of 23:14 through ``[[macro]]``, whose
LEF is the same file content and whose Liberty views differ by the bank's
second tree.

2 Commands
==========

The commands of the run are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Command
   * - Layout
     - ``make top-gds TOP_THREADS=3 FLOW_THREADS=3
       TOP_BANK_LEF=build/flow/top/bank_views/dbp_bank.lef
       TOP_BANK_LIB=build/flow/top/bank_views/dbp_bank_SS.lib
       TOP_BANK_GDS=build/flow/top/bank_views/dbp_bank.gds``
   * - Sign-off
     - ``make top-signoff`` (same settings), which runs
       ``signoff run signoff/lenham_dbp.toml --out build/signoff/lenham_dbp_full -j 4``
       under ``build/signoff/LOCK``, 23:12 to 23:33

3 Figures
=========

Flow figures come from ``build/flow/top/reports/`` of the layout run;
sign-off figures from ``build/signoff/lenham_dbp_full/report.json``.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Flow
     - Sign-off
   * - Setup slack func and mbist, SS
     - +5.5 ps (8_final)
     - +1.9 ps
   * - Setup slack func and mbist, TT / FF
     - FF +162.1 ps
     - +109.8 / +162.0 ps
   * - Setup slack shift, SS / FF
     - +7501.8 / +7748.5 ps
     - +7528.3 / +7761.0 ps
   * - Hold slack, every mode, SS / TT / FF
     - SS +39.9, FF +16.5 ps
     - +37.3 / +24.5 / +16.6 ps
   * - Insertion delay at the top's registers, SS
     - 395.6 to 409.2 ps (8_final_tree)
     - mean 411.7 ps
   * - Insertion delay at the top's registers, FF
     - 213.0 to 222.5 ps
     - mean 223.6 ps
   * - Clock skew, SS
     - 13.6 ps
     - 11.5 ps
   * - Port skew, clock slew at TT
     -
     - 6.5 ps, 26.0 ps
   * - Bank clock pins, late arrival
     - 150.3 to 159.7 ps
     -
   * - Cells (no taps, no fill), fillers
     - 10,993, 91,556
     - 10,993 placed
   * - Wire, vias
     -
     - 94,397 um, 95,930
   * - Router markers, DRC markers
     - 0 (finish_route)
     - 0, 0 judged (94 of 468 windows)
   * - Power, workload
     -
     - 4.41 mW (clock 1.15 mW)
   * - Static drop
     -
     - 1.23 % (8.6 mV), limit 2 %

4 Failing items
===============

The failing items are listed with their findings in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Finding
   * - electrical:port_buffers
     - 7 ports meet logic with no buffer (``ahb_haddr[2]`` to ``[6]`` and two
       more). Setup repair in ``4_place`` rebuilt the address decode onto the
       port nets after ``buffer_ports``.
   * - structure:unread_input
     - 29 inputs unread: ``req_addr[5:0]``, ``ntc_addr[5:0]``,
       ``ahb_htrans[0]``, ``ahb_hwdata[31:16]``, none listed under ``[[allow]]``.
   * - crossings:synchroniser/tst_mbist_mode
     - The entry matches no crossing: the SDC holds ``tst_mbist_mode`` by case
       analysis in every mode, so no path starts from it.
   * - bench, gatesim, coverage, mutants
     - The bench checks the outputs from the first cycle of reset;
       ``rtl/top/lenham_dbp.sv`` applies reset through ``reset_n_q`` one cycle
       later (test=protocol, test=resets; every gate-level run at cycle 1).
       Mutants: test=workload fails on the RTL as Yosys reads it (cycle 432).
   * - levels
     - The bank's own run has not passed on the GDS in use.
   * - record
     - ``runs/signoff.csv`` has no row for ``lenham_dbp``.
   * - pending rows
     - Rows for routing, parasitics, slack, corners, clocks, sdc, constrained,
       exceptions, power, ir, drc and lvs stood with nothing failing under
       them.

5 Fix
=====

- ``flow/top/4_place.tcl`` marks every port net but the clock's do-not-touch
  right after ``buffer_ports``, so no later repair connects logic to a port.
- ``signoff/lenham_dbp.toml``: the three unread groups under ``[[allow]]``
  with their reasons; ``tst_mbist_mode`` as a static crossing, which the
  check accepts for a port that case analysis holds.
- ``signoff/pending``: the stale ``lenham_dbp`` rows removed; bench, gatesim,
  coverage, mutants, levels and record stand with their reasons.
