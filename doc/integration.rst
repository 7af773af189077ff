=============================
Lenham-DBP integration notes
=============================

1 Scope
=======

This note tells the tile integrator how to place, supply, clock and time
``lenham_dbp``, one hard block with its four ``dbp_bank`` partitions inside,
from the views that ``make handoff`` writes (the Lenham-DBP implementation
specification, section Hand-off). It covers the views, pins, port budgets,
clock, supply, keep-outs, the bank abstract, and the figures that are
estimates.

Tables that follow a comment ``generated`` in the source hold figures of the
release run. ``make handoff-note`` rewrites them from ``build/handoff`` and
the two whole sign-off runs (``scripts/handoff_figures.py``), and stops
without touching the note if a view, figure or report section is missing, or
if a sign-off run judged another layout than the one handed off (by the
SHA-256 of the final DEF in the manifest). Everything else in the note is
written by hand. The generated tables come from the sources in the
following table.

.. generated: sources begin

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Source
     - Folder or file
     - Run
   * - Hand-off views
     - ``build/handoff``
     - ``make handoff`` at commit ``037c346-dirty``
   * - Layout, ``dbp_bank``
     - ``build/flow/bank/8_final.def``
     - final DEF, SHA-256 ``8a277b2c44bb...``
   * - Layout, ``lenham_dbp``
     - ``build/flow/top/8_final.def``
     - final DEF, SHA-256 ``4d08e58816c7...``
   * - Sign-off, ``dbp_bank``
     - ``build/signoff/dbp_bank_full``
     - SIGNOFF PASS, signoff 1.6d, whole run of that layout
   * - Sign-off, ``lenham_dbp``
     - ``build/signoff/lenham_dbp_full``
     - SIGNOFF PASS, signoff 1.6d, whole run of that layout

.. generated: sources end

2 Hand-off views
================

2.1 Content
-----------

``make handoff`` writes one folder a level under ``build/handoff`` and the
manifest ``build/handoff/MANIFEST.txt``. The views are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - View
     - File
     - Made by
   * - Assembled GDS
     - ``lenham_dbp/lenham_dbp.gds``
     - ``make top-gds``: the top's final DEF with the kit's cell layouts and
       the bank's GDS merged, four placements
   * - Block abstract
     - ``lenham_dbp/lenham_dbp.lef``
     - ``flow/top/views_lef.tcl`` on the top's final database
   * - Block timing model
     - ``lenham_dbp/lenham_dbp_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``flow/top/views_timing_model.tcl``, one session a corner, mode func,
       on the block's hand-off netlist, SPEF and constraints without the
       driving cell
   * - Partition abstract and timing model
     - ``dbp_bank/dbp_bank.lef``, ``dbp_bank_SS.lib``, ``_TT.lib``,
       ``_FF.lib``
     - ``make bank-abstract`` (``flow/bank/9_abstract.tcl``), one session a
       view
   * - Partition GDS
     - ``dbp_bank/dbp_bank.gds``
     - ``make bank-gds``
   * - Netlists
     - ``LEVEL/LEVEL.v``
     - the level's final DEF as sign-off writes it out, without fill and tap
       cells; the SPEF files name its nets
   * - Parasitics
     - ``LEVEL/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - sign-off's extraction of the final DEF (its parasitics check, run
       alone); ASAP7 has one set of extraction rules, so the three files hold
       the same values
   * - Constraints
     - ``LEVEL/LEVEL_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - ``scripts/handoff_sdc.tcl``: ``constraints/LEVEL.sdc`` with the mode
       fixed and the port delays' reference pin named; each file read on the
       level's netlist without a warning
   * - Manifest
     - ``MANIFEST.txt``
     - size, SHA-256, stage and script commit of every view; what the
       assembled GDS holds

The integrator reads every file without ``SIGNOFF_MODE`` and without the
sign-off command's ``/opt/signoff/sdc.tcl``. The SRAMs are the kit's
``fakeram_256x64`` and ``fakeregfile_128x64`` abstracts: a LEF and a
typical-only Liberty view each, with no layout. Both GDS files hold them as empty cells where the bank's DEF
places them; the manifest gives the count of each.

2.2 Build
---------

``make handoff`` builds every view from a clean checkout through the make
targets below, in this order of dependency:

- ``bank-abstract`` and ``bank-gds`` (synthesis, bank stages, abstract, GDS);
- ``top-gds`` (top synthesis on the bank's slow view, top stages, GDS);
- for each level, one sign-off run of the parasitics check alone, with its
  output in ``build/handoff_dev/work/LEVEL/extract``; the run is taken only
  if its check passed and the DEF that it read has the content of the
  level's final DEF;
- for each level and mode, the register clock pin of the port delays, from
  the final netlist and SPEF with all three corners loaded
  (``scripts/handoff_reference.tcl``), then the resolved SDC and its check
  (``scripts/handoff_sdc_check.tcl``);
- the block's LEF, and one timing model a corner;
- the manifest (``scripts/handoff_manifest.py``), which fails on a missing
  view, an unexpected file, a bank view that differs from the one the top was
  built with, or an assembled GDS without its four banks.

A view that cannot be made fails the target. ``make handoff-sdc-test`` shows
the constraints check refusing a copy of ``dbp_bank_func.sdc`` with the port
``req_valid`` renamed. The sizes of the views are given in the following
table.

.. generated: views begin

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - View
     - Size
   * - ``dbp_bank/dbp_bank.gds``
     - 37.3 MiB
   * - ``dbp_bank/dbp_bank.lef``
     - 84 KiB
   * - ``dbp_bank/dbp_bank.v``
     - 2.2 MiB
   * - ``dbp_bank/dbp_bank_FF.lib``
     - 626 KiB
   * - ``dbp_bank/dbp_bank_FF.spef``
     - 37.0 MiB
   * - ``dbp_bank/dbp_bank_SS.lib``
     - 630 KiB
   * - ``dbp_bank/dbp_bank_SS.spef``
     - 37.0 MiB
   * - ``dbp_bank/dbp_bank_TT.lib``
     - 628 KiB
   * - ``dbp_bank/dbp_bank_TT.spef``
     - 37.0 MiB
   * - ``dbp_bank/dbp_bank_func.sdc``
     - 5 KiB
   * - ``dbp_bank/dbp_bank_mbist.sdc``
     - 5 KiB
   * - ``dbp_bank/dbp_bank_shift.sdc``
     - 5 KiB
   * - ``lenham_dbp/lenham_dbp.gds``
     - 57.1 MiB
   * - ``lenham_dbp/lenham_dbp.lef``
     - 52 KiB
   * - ``lenham_dbp/lenham_dbp.v``
     - 1.2 MiB
   * - ``lenham_dbp/lenham_dbp_FF.lib``
     - 763 KiB
   * - ``lenham_dbp/lenham_dbp_FF.spef``
     - 15.8 MiB
   * - ``lenham_dbp/lenham_dbp_SS.lib``
     - 775 KiB
   * - ``lenham_dbp/lenham_dbp_SS.spef``
     - 15.8 MiB
   * - ``lenham_dbp/lenham_dbp_TT.lib``
     - 779 KiB
   * - ``lenham_dbp/lenham_dbp_TT.spef``
     - 15.8 MiB
   * - ``lenham_dbp/lenham_dbp_func.sdc``
     - 6 KiB
   * - ``lenham_dbp/lenham_dbp_mbist.sdc``
     - 6 KiB
   * - ``lenham_dbp/lenham_dbp_shift.sdc``
     - 5 KiB

.. generated: views end

3 Pins
======

Every signal pin of both levels lies on an edge, and each bank's pins on its
spine-facing edge. The pins of each level by edge, with their layers from the
hand-off LEF files, are given in the following table (groups by name prefix).

.. generated: pins begin

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 54 14

   * - Level
     - Edge
     - Pins
     - Groups
     - Layers
   * - ``dbp_bank``
     - east
     - 241
     - ``bist_*`` 9, ``cfg_*`` 107, ``mesh_*`` 2, ``ntc_*`` 51, ``prd_*`` 9, ``pwr_*`` 1, ``req_*`` 44, ``tst_*`` 18
     - M4, M6
   * - ``lenham_dbp``
     - south
     - 147
     - ``mesh_*`` 2, ``ntc_*`` 72, ``pred_*`` 9, ``req_*`` 64
     - M5
   * - ``lenham_dbp``
     - north
     - 171
     - ``ahb_*`` 86, ``tst_*`` 85
     - M5

.. generated: pins end

The bank's table is of the abstract as drawn (``u_bank0`` and ``u_bank2``);
the east pair is mirrored, so their pins face west (section 8). The block's
home-node ports, ``mesh_clk`` and ``mesh_rst_n`` are on the south edge and
the AHB-Lite port and test access on the north edge, all between the bank
columns, under the spine.

4 Port budgets
==============

4.1 Block ports
---------------

Port delays count from the mean clock arrival at the registers behind the
ports (Lenham-DBP plan, section 15.1). The block's budgets in func, which
keep the specification's 410 ps (request, notice), 360 ps (prediction) and
500 ps (AHB-Lite), are given in the following table with the part of the
909 ps cycle, less 27 ps of setup uncertainty, that they leave inside the
block.

.. generated: top-budgets begin

.. list-table::
   :header-rows: 1
   :widths: 10 54 18 18

   * - Side
     - Block ports
     - Outside the block (ps)
     - Inside the block (ps)
   * - input
     - ``ntc_addr``, ``ntc_evict``, ``ntc_idx``, ``ntc_pc``, ``ntc_valid``, ``req_addr``, ``req_pc``, ``req_tag``, ``req_valid``
     - 410
     - 472
   * - input
     - ``mesh_rst_n``
     - 410
     - 472
   * - input
     - ``ahb_haddr``, ``ahb_hready``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``, ``ahb_hwdata``, ``ahb_hwrite``
     - 500
     - 382
   * - input
     - ``tst_scan_in``
     - 500
     - 382
   * - output
     - ``ntc_credit``, ``pred_code``, ``pred_tag``, ``pred_valid``, ``req_ready``
     - 360
     - 522
   * - output
     - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - 500
     - 382
   * - output
     - ``tst_mbist_done``, ``tst_mbist_pass``
     - 500
     - 382
   * - output
     - ``tst_scan_out``
     - 500
     - 382

.. generated: top-budgets end

In shift, ``tst_scan_in`` and ``tst_scan_out`` take 2000 ps of the 10 ns
cycle, and the functional ports keep their func delays. Outside shift the
SDC takes ``tst_scan_out`` out of setup, since the tester ignores it in
capture.

4.2 Partition ports and the spine paths
---------------------------------------

Every functional bank port is registered on both sides. Each spine path runs
from a top register over the spine wire to a bank register, or back, and the
budget splits it: 500 ps outside the bank cover the top's clock-to-output and
up to about 200 um of buffered spine wire, and the bank keeps the rest of the
cycle, less the setup uncertainty, to or from its own register (Lenham-DBP
plan, section 15.3). The split of every spine path by mode, with the bound
that the bank's sign-off configuration (``signoff/dbp_bank.toml``) sets and
the delay that its hand-off SDC gives, is in the following table.

.. generated: bank-budgets begin

.. list-table::
   :header-rows: 1
   :widths: 8 8 42 14 14 14

   * - Mode
     - Side
     - Bank ports
     - Sign-off bound outside (ps)
     - SDC outside the bank (ps)
     - Inside the bank (ps)
   * - func
     - input
     - ``bist_mode``, ``bist_start``, ``cfg_dead_thr``, ``cfg_enable``, ``cfg_gen_size``, ``cfg_init_start``, ``cfg_live_thr``, ``cfg_rd_row``, ``cfg_rd_sel``, ``cfg_rd_valid``, ``ntc_entry``, ``ntc_evict``, ``ntc_key``, ``ntc_sig``, ``ntc_valid``, ``pwr_wake``, ``req_key``, ``req_sig``, ``req_tag``, ``req_valid``
     - 500
     - 500
     - 382
   * - func
     - input
     - ``mesh_rst_n``
     - 500
     - 500
     - 382
   * - func
     - input
     - ``tst_scan_in``
     - 500
     - 500
     - 382
   * - func
     - output
     - ``bist_done``, ``bist_fail``, ``bist_idle``, ``cfg_init_done``, ``cfg_rd_data``, ``cfg_rd_done``, ``cfg_starve``, ``ntc_credit``, ``prd_code``, ``prd_tag``, ``prd_valid``
     - 500
     - 500
     - 382
   * - func
     - output
     - ``tst_scan_out``
     - 500
     - 500
     - 382
   * - shift
     - input
     - ``bist_mode``, ``bist_start``, ``cfg_dead_thr``, ``cfg_enable``, ``cfg_gen_size``, ``cfg_init_start``, ``cfg_live_thr``, ``cfg_rd_row``, ``cfg_rd_sel``, ``cfg_rd_valid``, ``ntc_entry``, ``ntc_evict``, ``ntc_key``, ``ntc_sig``, ``ntc_valid``, ``pwr_wake``, ``req_key``, ``req_sig``, ``req_tag``, ``req_valid``
     - 500
     - 500
     - 9473
   * - shift
     - input
     - ``mesh_rst_n``
     - 500
     - 500
     - 9473
   * - shift
     - input
     - ``tst_scan_in``
     - 2000
     - 2000
     - 7973
   * - shift
     - output
     - ``bist_done``, ``bist_fail``, ``bist_idle``, ``cfg_init_done``, ``cfg_rd_data``, ``cfg_rd_done``, ``cfg_starve``, ``ntc_credit``, ``prd_code``, ``prd_tag``, ``prd_valid``
     - 500
     - 500
     - 9473
   * - shift
     - output
     - ``tst_scan_out``
     - 2000
     - 2000
     - 7973
   * - mbist
     - input
     - ``bist_mode``, ``bist_start``, ``cfg_dead_thr``, ``cfg_enable``, ``cfg_gen_size``, ``cfg_init_start``, ``cfg_live_thr``, ``cfg_rd_row``, ``cfg_rd_sel``, ``cfg_rd_valid``, ``ntc_entry``, ``ntc_evict``, ``ntc_key``, ``ntc_sig``, ``ntc_valid``, ``pwr_wake``, ``req_key``, ``req_sig``, ``req_tag``, ``req_valid``
     - 500
     - 500
     - 382
   * - mbist
     - input
     - ``mesh_rst_n``
     - 500
     - 500
     - 382
   * - mbist
     - input
     - ``tst_scan_in``
     - 500
     - 500
     - 382
   * - mbist
     - output
     - ``bist_done``, ``bist_fail``, ``bist_idle``, ``cfg_init_done``, ``cfg_rd_data``, ``cfg_rd_done``, ``cfg_starve``, ``ntc_credit``, ``prd_code``, ``prd_tag``, ``prd_valid``
     - 500
     - 500
     - 382
   * - mbist
     - output
     - ``tst_scan_out``
     - 500
     - 500
     - 382

.. generated: bank-budgets end

``tst_scan_mode`` and ``tst_scan_en`` are held by case analysis in each mode
and carry no budget. ``tst_mbist_mode`` carries no budget either: it is held
at 0 by case analysis in shift, and in func and mbist it is an asynchronous
input whose path inside the top is bounded to one clock period into the
synchroniser's first stage (Lenham-DBP test note, section 5.1). The scan data
pins keep the spine's 500 ps in func and mbist.

4.3 Reference pins
------------------

Each hand-off SDC names, as ``-reference_pin`` of every port delay, the
register clock pin nearest the mean clock arrival at SS, TT and FF, measured
on the level's final netlist with its SPEF. The pins are given in the
following table.

.. generated: references begin

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Level
     - Mode
     - Reference pin of the port delays
   * - ``dbp_bank``
     - func
     - ``u_counter_engine.wb_row_q[6][5]$_DFFE_PP_/CLK``
   * - ``dbp_bank``
     - shift
     - ``u_counter_engine.wb_row_q[6][5]$_DFFE_PP_/CLK``
   * - ``dbp_bank``
     - mbist
     - ``u_counter_engine.wb_row_q[6][5]$_DFFE_PP_/CLK``
   * - ``lenham_dbp``
     - func
     - ``u_ntc_path.u_queue.entry_q[295]$_DFFE_PP_/CLK``
   * - ``lenham_dbp``
     - shift
     - ``u_ntc_path.u_queue.entry_q[295]$_DFFE_PP_/CLK``
   * - ``lenham_dbp``
     - mbist
     - ``u_ntc_path.u_queue.entry_q[295]$_DFFE_PP_/CLK``

.. generated: references end

A tile that times the block by its Liberty model uses the model's clock arcs
instead; the reference pins serve a flat run on the netlists.

5 Clock
=======

5.1 Entry
---------

``mesh_clk`` is the block's only clock, at 909 ps in func and mbist and
10 ns in shift. It enters each level at the pin in the following table.

.. generated: clock-entry begin

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 30 30

   * - Level
     - Edge
     - Layer
     - Pin centre (um)
     - Outline (um)
   * - ``dbp_bank``
     - east
     - M4
     - (82.254, 63.180)
     - 82.296 x 126.360
   * - ``lenham_dbp``
     - south
     - M5
     - (96.300, 0.042)
     - 183.168 x 255.960

.. generated: clock-entry end

5.2 Insertion delay
-------------------

The top's tree drives the spine's registers and the four banks'
``mesh_clk`` pins; each bank has its own tree from its pin. The top's tree
allows for the bank's insertion delay that the bank's timing views give, so
that the registers on either side of each spine path are clocked near the
mean arrival from which the budgets count (Lenham-DBP plan, section 12). The
insertion delay of each level at each corner is given in the following table:
the mean register clock arrival that sign-off measured, and the clock tree
path of the level's Liberty model at a 20 ps clock slew.

.. generated: insertion begin

.. list-table::
   :header-rows: 1
   :widths: 14 10 28 26 22

   * - Level
     - Corner
     - Mean register clock arrival, sign-off (ps)
     - Model clock tree path min, 20 ps slew (ps)
     - Model clock tree path max (ps)
   * - ``dbp_bank``
     - SS
     - 271.1
     - 235.0
     - 280.3
   * - ``dbp_bank``
     - TT
     - 188.3
     - 166.6
     - 198.4
   * - ``dbp_bank``
     - FF
     - 143.0
     - 126.7
     - 152.4
   * - ``lenham_dbp``
     - SS
     - 412.0
     - 372.4
     - 434.6
   * - ``lenham_dbp``
     - TT
     - 291.6
     - 269.9
     - 312.1
   * - ``lenham_dbp``
     - FF
     - 223.3
     - 209.7
     - 242.4

.. generated: insertion end

The top's sign-off arrival counts the top's own registers only; the bank
registers' arrival at the top is the top's arrival at the bank pins plus the
bank's own.

5.3 Gate tree
-------------

Clock gates are the kit cell ``ICGx1_ASAP7_75t_R`` behind the wrapper
``dbp_clock_gate``, with ``SE`` on ``tst_scan_en``, so every gated register
shifts. The plan gates each bank at its clock root, enabled by the bank flop
``root_en_q`` and woken one edge ahead by the spine's ``pwr_wake``, with the
bank's pipeline, queue and macro read gates below it; the spine gates its
bank-port data, ingress entries, registers, memory-test capture and counters
(Lenham-DBP plan, sections 12.1 and 12.2). The clock gate cells and
flip-flops in each level's hand-off netlist, and the register skew that
sign-off measured, are given in the following table.

.. generated: gates begin

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 28 24

   * - Level
     - Clock gate cells
     - Flip-flops
     - Bank root gate (``u_root_gate``) or ``pwr_wake`` to the banks
     - Register clock skew, sign-off (ps)
   * - ``dbp_bank``
     - 9
     - 3361
     - yes
     - 22.8
   * - ``lenham_dbp``
     - 19
     - 1867
     - yes
     - 14.7

.. generated: gates end

The tile sees none of the gates: it drives ``mesh_clk`` free-running in every
mode.

6 Supply
========

6.1 Bumps
---------

The block takes its supplies from the tile's bumps on its M9 straps, 50 um
apart in both axes. With the die's lower-left corner as origin, the VDD bumps
are at (25 + 50i, 25 + 50j) um and the VSS bumps at (50 + 50i, 50 + 50j) um,
each rail's bumps 25 um from the other's (Lenham-DBP plan, section 14.1). The
bumps that the top's sign-off feeds the grid from are given in the following
table.

.. generated: bumps begin

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 30 40

   * - Net
     - Layer
     - Bumps
     - x (um)
     - y (um)
   * - VDD
     - M9
     - 20
     - 25, 75, 125, 175
     - 25, 75, 125, 175, 225
   * - VSS
     - M9
     - 15
     - 50, 100, 150
     - 50, 100, 150, 200, 250

.. generated: bumps end

6.2 Grid layers
---------------

Each bank has rails on M1 and M2 and straps on M5 and M6; its M5 straps run
over the macros and reach their M4 rails, and its supply pins are its M6
straps across the bank's width. The top has rails on M1 and M2 and straps on
M5 and M6 in the spine, M7 straps that also land on the banks' M6 grid, and
M8 and M9 straps over the whole die at the bump pitch.
The supply pins of both abstracts are given in the following table.

.. generated: supply begin

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 12 26 26

   * - Level
     - Net
     - Layer
     - Shapes
     - Widest short side (um)
     - Longest (um)
   * - ``dbp_bank``
     - VDD
     - M1
     - 234
     - 0.018
     - 0.02
   * - ``dbp_bank``
     - VDD
     - M2
     - 234
     - 0.018
     - 0.02
   * - ``dbp_bank``
     - VDD
     - M6
     - 72
     - 0.288
     - 82.30
   * - ``dbp_bank``
     - VSS
     - M1
     - 235
     - 0.018
     - 0.02
   * - ``dbp_bank``
     - VSS
     - M2
     - 235
     - 0.018
     - 0.02
   * - ``dbp_bank``
     - VSS
     - M5
     - 3
     - 0.024
     - 0.12
   * - ``dbp_bank``
     - VSS
     - M6
     - 72
     - 0.288
     - 82.30
   * - ``lenham_dbp``
     - VDD
     - M8
     - 30
     - 0.040
     - 1.60
   * - ``lenham_dbp``
     - VDD
     - M9
     - 4
     - 1.600
     - 255.44
   * - ``lenham_dbp``
     - VSS
     - M8
     - 30
     - 0.040
     - 1.60
   * - ``lenham_dbp``
     - VSS
     - M9
     - 3
     - 1.600
     - 255.44

.. generated: supply end

The block's supply pins are its M9 straps over the full height; the tile's
bumps land on them. The short M8 shapes on the block's west and east edges,
and the small M1, M2 and M5 shapes on the bank's edges, are the ends of
rails and straps that the abstract writer lists with the pins; they need no
connection.

6.3 Static drop
---------------

The specification allows 3% of static drop per rail, split as 1% inside each
bank's grid and 2% in the top's, from the bumps to each bank's pins and to
the spine's cells, at 3 mW per 256x64 and 2 mW per 128x64 macro. The drop in
the tile's own network up to the bumps is outside that budget. The drops
that the whole sign-off runs measured are given in the following table.

.. generated: ir begin

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 10 10 36 12

   * - Level
     - Net
     - Drop (%)
     - Limit (%)
     - Drop (mV)
     - Worst point
     - Check
   * - ``dbp_bank``
     - VDD
     - 0.42
     - 1
     - 2.94
     - clkbuf_0_mesh_clk (45.684, 61.29)
     - pass
   * - ``dbp_bank``
     - VSS
     - 0.37
     - 1
     - 2.61
     - hold2160 (18.063, 83.7)
     - pass
   * - ``lenham_dbp``
     - VDD
     - 1.23
     - 2
     - 8.58
     - clkbuf_leaf_1__02207_ (84.24, 50.22)
     - pass
   * - ``lenham_dbp``
     - VSS
     - 1.70
     - 2
     - 11.9
     - hold3066 (83.619, 19.71)
     - pass

.. generated: ir end

7 Keep-outs and blockages
=========================

The block's abstract blocks every layer that the block uses over its whole
outline, so the tile routes no wire over it and reaches it only at its pins;
the tile's bumps land on the M9 supply pins. The layers that each abstract
blocks are given in the following table.

.. generated: obstructions begin

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - Level
     - Metals blocked over the whole outline
     - Other layers, whole outline
     - Layers blocked in part
   * - ``dbp_bank``
     - M1, M2, M3, M4, M5, M6
     - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
     - none
   * - ``lenham_dbp``
     - M1, M2, M3, M4, M5, M6, M7, M8, M9
     - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
     - none

.. generated: obstructions end

Inside the block, for the review of the assembled GDS: a cell-free strip of
1.08 um runs along each bank edge that faces the spine, for pin access; the
gap between the stacked banks on each side is a placement blockage with no
rows; each bank keeps a 1.0 um halo around its macros and blocks placement
in the channels between macros that are too narrow for tapped rows
(``flow/top/1_floorplan.tcl``, ``flow/bank/1_floorplan.tcl``).

8 Bank abstract and mirroring
=============================

One abstract, ``dbp_bank.lef``, and one GDS serve all four banks. The west
pair stands as drawn; the east pair is mirrored about the vertical axis (MY),
so that every bank's pin edge faces the spine and the pin order along that
edge is the same for all four. The placements in the assembled GDS are given
in the following table.

.. generated: banks begin

.. list-table::
   :header-rows: 1
   :widths: 22 38 18 22

   * - Place
     - Lower-left corner of the outline (um)
     - Orientation
     - Pin edge
   * - south-west
     - (0.000, 0.000)
     - R0
     - east
   * - south-east
     - (100.872, 0.000)
     - MY
     - west
   * - north-west
     - (0.000, 129.600)
     - R0
     - east
   * - north-east
     - (100.872, 129.600)
     - MY
     - west

.. generated: banks end

The south-west bank is ``u_bank0``, south-east ``u_bank1``, north-west
``u_bank2`` and north-east ``u_bank3`` (Lenham-DBP plan, section 13.1). A
mirrored bank has the same timing view; its pins keep their names.

9 Timing at the tile
====================

The tile times its paths into and out of the block with the block's Liberty
model of each corner, and gives each path the part of the cycle that the
block's budgets leave outside (section 4.1). Each model was written in a
session with its corner alone, so that the fast model carries the fast
clock-to-output, and from constraints without the driving cell, so that no
arc counts the tile's driver. The models are of mode func; shift and mbist
are timed on the netlists with their SDC files. The models carry the SDC's
derates (5% on cells and nets, 10% on the SRAMs) in their data arcs, and a
tile that derates the block's arcs again counts them twice. A model holds no
path exception: the func model keeps setup arcs to ``tst_scan_out``, which
the func SDC takes out of setup, and the tile ignores them.

The test pins ``tst_scan_mode`` and ``tst_scan_en`` are static: the tile
holds them by case analysis in each mode, as the hand-off SDC files do. The
tile may change ``tst_mbist_mode`` while ``mesh_clk`` runs, in func and
mbist, and sign-off verifies the top's synchroniser on it; the hand-off SDC
files hold it by case analysis in shift alone. The tile drives all three
from its test controller without registers between (Lenham-DBP test note,
section 3). The worst slack of each
level in func, from the whole sign-off runs, is given in the following table.

.. generated: slack begin

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Level
     - Corner
     - Setup slack, func (ps)
     - Hold slack, func (ps)
   * - ``dbp_bank``
     - SS
     - 28.5
     - 24.5
   * - ``dbp_bank``
     - TT
     - 187.5
     - 13.2
   * - ``dbp_bank``
     - FF
     - 241.0
     - 4.7
   * - ``lenham_dbp``
     - SS
     - 26.2
     - 46.6
   * - ``lenham_dbp``
     - TT
     - 133.5
     - 29.2
   * - ``lenham_dbp``
     - FF
     - 188.5
     - 15.9

.. generated: slack end

10 Estimates
============

The following figures rest on an abstract or on the SRAMs' typical-only
views, and are estimates.

- Every timing figure of the top (its slack, the block's timing models and
  the top's insertion delay) rests on the bank's Liberty abstract: the top is
  timed with the bank as one cell, and paths inside the bank are not timed
  there. ``make top-flat`` times both levels flat.
- Every timing figure that crosses an SRAM (the bank's slack, the bank's
  models and the block's models through them) rests on the kit's typical
  Liberty view of the SRAM, derated by 10% at every corner.
- The static drop and power rest on a fixed macro power of 3 mW per 256x64
  and 2 mW per 128x64, not on a model of the SRAMs.
- The assembled GDS holds no SRAM layout: DRC and LVS of the block take the
  SRAMs as black boxes held to their LEF pins.

11 Reset and function at the tile
=================================

``mesh_rst_n`` is synchronous to ``mesh_clk`` and active low, and is held low
for at least 4 cycles. A reset clears the block's state, including the
sender's credits (Lenham-DBP plan, section 11). The home node and the block
are reset together, since the home node must restart its credit count from
zero.

Each home node has one block. The block decodes the low 12 bits of the
AHB-Lite address, and the crossbar decodes the rest. The address
interleaving across homes must keep ``addr[5:0]`` as the home select, since
the block selects its bank by ``addr[7:6]`` (Lenham-DBP interface
specification, section 3). After reset the block grants eight notice credits
once its tables are initialised, and accepts requests from then on.

10 Speed grade 1.2 GHz (release 1.3)
====================================

Release 1.3 is the same block for the mesh's next speed bin: ``mesh_clk``
at 833 ps in func and mbist and 10 ns in shift (Lenham-DBP plan, section
19). It drops into the same slot: the outline, ports, pin shapes, pin order,
layers and supply bumps of sections 3 and 6 hold unchanged, and the sign-off
configurations ``signoff/dbp_bank_1g2.toml`` and ``signoff/lenham_dbp_1g2.toml``
hold the ports, pins, pin order and outline against release 1.2's layouts.
The port budgets of section 4.1 stay in picoseconds, so the part of each
cycle left inside the block is 76 ps shorter (plan section 19.3). The
macro power of the static drop is 3.3 and 2.2 mW per macro.

``make handoff`` writes the grade's views into ``build/handoff_1g2``, in the
layout of section 2, with their own ``MANIFEST.txt``; the resolved SDCs give
833 ps. The figure tables of this note are release 1.2's; the grade's
figures are in the test note (section 9) and the release note.

11 Release 1.5: spare cells and REVISION
========================================

Release 1.5 is the 1.2 GHz grade rebuilt as a base for metal-only fixes
(Lenham-DBP plan, section 21). The tile sees no change: the outline, ports,
pin shapes, pin order, layers and bumps of release 1.2 hold, and the
integrator's views are built as in section 10. Each level holds spare cell
clusters inside its own outline, and the top holds ``REVISION`` (0x034),
whose eight bits a metal change can set. In release 1.5 the spare cells are
not in the views' timing arcs: every input is tied and every output open.
Release 1.6 uses ten of them in each bank, one of them a scanned flop
(section 12).

The spare map is written from each level's routed database by
``scripts/spare_map.tcl`` (``make grade-spare-map``) and kept, generated, in
``doc/spares/spare_map_bank.txt`` and ``doc/spares/spare_map_top.txt``. Each row gives a spare's cluster, kind, cell, place and
orientation, and for a flop its clock net and the chain of clock cells up to
the bank's root gate or the port ``mesh_clk``. The following table
summarises the maps of release 1.5's layouts.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``dbp_bank_1g2`` (each bank)
     - ``lenham_dbp_1g2`` (spine)
   * - Clusters (cover and module groups)
     - 32 (29 and 3)
     - 22 (18 and 4)
   * - Cells, area
     - 448, 50.86 um2
     - 308, 34.96 um2
   * - Spare flops, their clock
     - 64, on 33 leaf nets below ``u_root_gate.u_icg/GCLK``
     - 44, on 13 leaf nets of ``mesh_clk``'s ungated branch
   * - Farthest spare of any kind from a cell, worst cell (limit)
     - 13.29 um (15 um)
     - 17.37 um (25 um)
   * - Median and 99th percentile of that distance
     - 6.65 and 11.88 um
     - 8.68 and 16.52 um

``REVISION``'s 16 tie cells (``u_regs.g_rev[i].u_rev_bit.u_tie_hi`` and
``u_tie_lo``) stand in one row in bit order just north of the AHB-Lite
register block's cells; in release 1.5 every bit is wired to its tie-low
cell. A metal fix that sets a bit moves that bit's net from the tie-low
output to the tie-high output beside it.

12 Metal revision 1 (release 1.6)
=================================

Release 1.6 is metal revision 1 of release 1.5 (Lenham-DBP plan, section
22): ``CTRL.DEAD_THR`` = 0 turns dead predictions off, and ``REVISION``
reads 1, both made by rewiring cells of release 1.5's layouts in metal and
via layers alone. The tile sees no change: the outline, ports, pin shapes,
pin order, base layers, clock tree and bumps are release 1.5's, held by
``[frozen]`` against release 1.5's final DEFs in the configurations
``signoff/dbp_bank_1g2_r1.toml`` and ``signoff/lenham_dbp_1g2_r1.toml``.
``make handoff`` writes release 1.6's views of the grade into
``build/handoff_1g2_r1`` with their own manifest, in the layout of section
2; in the tree of release run 12 it built them from the fixed levels' final
DEFs. The figures of this section come from release run 12 (commit
``d7103d4``, ``make signoff``, ``runs/signoff_12.rst`` and
``runs/measure_9.rst``).

12.1 Masks of the revision
--------------------------

The mask list (``scripts/mask_list.py``, ``make fix-metal-measure``)
compares each level's GDS with release 1.5's, layer by layer, and allows
M1 to M6 and V1 to V5 at the bank, M1 to M7 and V1 to V6 at the top. Ten
layers differ at both levels: V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6.
M1 differs in its hierarchy only; its flattened geometry and texts are
equal. Every other layer, the base layers and M7 to M9 and V6 to V9 among
them, is equal. Revision 1 therefore needs the ten masks V1, M2, V2, M3, V3,
M4, V4, M5, V5 and M6. The shapes that differ are given in the following
table (``make fix-metal-measure`` in release run 12,
``build/measure_1g2_r1/metal/mask_list_bank.txt`` and
``mask_list_top.txt``); the top's GDS holds
the four banks, so its figures take in their changes as well as the
``REVISION`` net's.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - Bank, shapes removed
     - Bank, shapes added
     - Top, shapes removed
     - Top, shapes added
   * - V1
     - 28
     - 40
     - 113
     - 163
   * - M2
     - 35
     - 55
     - 147
     - 227
   * - V2
     - 49
     - 76
     - 209
     - 313
   * - M3
     - 22
     - 45
     - 102
     - 191
   * - V3
     - 11
     - 15
     - 60
     - 71
   * - M4
     - 8
     - 10
     - 49
     - 59
   * - V4
     - 6
     - 4
     - 37
     - 29
   * - M5
     - 6
     - 17
     - 36
     - 67
   * - V5
     - 9
     - 22
     - 40
     - 89
   * - M6
     - 3
     - 14
     - 21
     - 56

12.2 Registers for firmware
---------------------------

``REVISION`` (0x034) reads 0x0000_0001: bits 7:0 are the metal revision, 1,
and bits 31:8 read 0. A write is ignored with OKAY. Release 1.5 reads
0x0000_0000. Bit 0's wrapper now drives its tie-high cell's net; the other
seven bits stay on their tie-low cells.

``CTRL.DEAD_THR`` = 0 turns dead predictions off while live predictions go
on: a request answers live (code 1) when its counter is at or under
``LIVE_THR`` and no-prediction (code 0) otherwise. ``ENABLE`` 0 still gives
code 0 to every request, and ``BANK_OFF`` masks a bank as before. Every
other value of ``DEAD_THR`` behaves as in release 1.5, and ``CTRL``'s reset
value is unchanged (``DEAD_THR`` 12). A write that changes ``DEAD_THR`` to
or from 0 applies as a whole ``CTRL`` word, as every ``CTRL`` write from
release 1.4: a request in the write's window answers a code that the old or
the new word gives, and a request accepted 8 or more cycles after the
write's data phase the new word's. The interface specification as release
1.6's patch changes it gives the rows and the rule (sections 6.2 and 6.3).

On release 1.5 (``REVISION`` 0) ``DEAD_THR`` = 0 makes every prediction
dead. Firmware that runs on both revisions reads ``REVISION`` before it
writes ``DEAD_THR`` 0.

12.3 Spares used and left
-------------------------

The fix uses ten spares in each bank, all of clusters ``spare_c25`` (by the
threshold registers) and ``spare_c29`` (by the prediction register), and
none in the spine, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Spare
     - Cell
     - Use
   * - ``spare_c25_nor2``
     - ``NOR2x1``
     - zero detect of threshold bits 0 and 1
   * - ``spare_c25_aoi21``
     - ``AOI21x1``
     - zero detect of threshold bits 2 and 3, as a ``NOR2`` with A2 high
   * - ``spare_c25_tiehi``
     - ``TIEHIx1``
     - holds the ``AOI21``'s A2 high
   * - ``spare_c25_nand2``
     - ``NAND2x1``
     - any threshold bit set
   * - ``spare_c25_inv3``
     - ``INVx3``
     - threshold zero, driven about 45 um to ``spare_c29``
   * - ``spare_c29_sel_ao22``
     - ``AO22x1``
     - the flag's 2:1 select: scan data when ``tst_scan_en`` is 1, the
       zero detect when it is 0
   * - ``spare_c29_sel_inv``
     - ``INVx1``
     - the select's inverted scan enable
   * - ``spare_c29_dff0``
     - ``DFFHQNx1``
     - the flag ``cfg_dead_off_q``, clocked on ``clknet_leaf_19__03655_``
       below the bank's root gate; on scan chain 4
   * - ``spare_c29_inv1``
     - ``INVx1``
     - the dead compare (net ``_05881_``) inverted
   * - ``spare_c29_nand2``
     - ``NAND2x1``
     - the gate: not dead, or the flag set, to both code bits

Left unused: 438 of 448 spares in each bank and 308 of 308 in the spine.
The reach over the unused spares, cell centre to cell centre
(``scripts/spare_reach.py``, unused spares only), is 17.01 um in the bank,
at ``cfg_dead_thr_q[1]`` to an ``INVx3`` in ``spare_c26``, since
``spare_c25``'s is used; that is beyond the 15 um that the base's cover
holds, and it is reported, not judged. In the spine it is 17.37 um of 25 um,
as in release 1.5. The spare map finds no fault at either level, and the map
and the DEF name the same used spares.

The maps of the fixed levels are generated by ``scripts/spare_map.tcl``
(``make fix-metal-measure``, ``SPARE_USED=report``) and kept in
``doc/spares/revision_1/spare_map_bank.txt`` and ``spare_map_top.txt``.
Each row gives what release 1.5's maps give (section 11) and a use column:
used when an input other than a flop's clock is off the cluster's tie net
or the output drives a load, else unused. The pictures with the spares
marked are ``doc/figures/dbp_bank_1g2_r1_spares.png`` and
``lenham_dbp_1g2_r1_spares.png``.

12.4 Timing at the tile
-----------------------

The fix adds two cells to the bank's prediction path, which becomes the
bank's worst at SS: +22.3 ps at sign-off, where release 1.5 read +62.8 ps
on that path and +42.8 ps as the bank's worst. The top's worst setup reads
+12.3 ps (release 1.5: +11.9 ps). Hold stays +11.2 ps at the bank and
+13.5 ps at the top at FF; flat timing across the levels reads +11.6 ps
setup at SS and +11.2 ps hold at FF. The port budgets of section 4 do not
change.

12.5 Scan chains for the tester
-------------------------------

The flag is stitched into chain 4 of each bank, at place 236 after
``u_counter_engine.dec_data_q[15]``. The chains of revision 1 are given in
the following table; the rest of section 3 of the test note holds.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - Release 1.5
     - Release 1.6
   * - ``dbp_bank`` chain 4; top chains 12, 20, 28 and 36
     - 416 flops, not inverting
     - 417 flops, inverting
   * - ``dbp_bank`` chain 0; top chains 8, 16, 24 and 32
     - 416 flops, not inverting
     - unchanged
   * - ``dbp_bank`` chains 1 to 3 and 5 to 7; the top's other bank chains
     - 417 flops, inverting
     - unchanged
   * - Top's own chains 0 to 7
     - 234 (chain 0, not inverting) and 235 flops (inverting)
     - unchanged

The longest chain stays 417 flops and loads in 4.17 us at 10 ns. Release
1.5's test patterns do not fit revision 1: patterns for revision 1 take the
chain lengths and inversions of the table. The flag's select passes the
scan data while ``tst_scan_en`` is 1 and the zero detect while it is 0, so
the capture procedure of the test note, section 3.3, holds; capture through
the zero detect and the gate is not simulated (test note, section 7.11).

13 Release 1.7: the wide tile slot
==================================

Release 1.7 is the 1.1 GHz product floorplanned anew for the next tile's
slot, at most 270.0 um wide, 180.0 um tall and 47,180 um2 (Lenham-DBP plan,
section 23). Its levels are ``lenham_dbp_wide``, the top ``lenham_dbp``, and
``dbp_bank_wide``, the bank ``dbp_bank`` in four copies ``u_bank0`` to
``u_bank3``. Its function is release 1.6's at metal revision 0 (section
13.7). ``mesh_clk`` runs at 909 ps in func and mbist and 10 ns in shift. Port
names, pin sides and pin order, test access, instance names, the block's port
budgets (section 4.1) and the one mirrored bank abstract are release 1.2's.
The outline, the pins' places and the bumps are new, so release 1.7 does not
drop into release 1.2's slot (section 13.9).

``make wide-handoff`` (part of ``make handoff``) writes the derivative's
views into ``build/handoff_wide`` with their own manifest, in the layout of
section 2; the bank's views there are byte-equal to those of the flow's
folder ``build/flow/bank_wide``, which the top's sign-off run read.

13.1 Figures
------------

The figures of this section are those of release run 13: one ``make
signoff`` from a clean checkout of commit ``6b4f4ab`` (``runs/signoff_13.rst``),
with ``make handoff`` in the same tree. The tables were first written from
development runs of the same tree, which the comments ``development run``
in the source still name; release run 13 rebuilt both levels byte for byte
(the same SHA-256 of each final DEF and of the bank's LEF), its whole runs
gave the same figures, and its measurements, spare map and reach the same
lines. ``scripts/pin_table_wide.py`` writes the pin tables of sections 13.3
and 13.5 from the final DEF and the LEF. The sources are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Source
     - Folder or file
     - Run
   * - Layout, ``dbp_bank_wide``
     - ``build/flow/bank_wide/8_final.def``
     - ``make wide-bank-gds``; final DEF, SHA-256 ``dc7dc0f9cfc2...``
   * - Bank abstract and timing views
     - ``build/flow/bank_wide/abstract``, ``build/handoff_wide/dbp_bank``
     - ``make wide-bank-route`` (``flow/bank/9_abstract.tcl``, one session a
       view); LEF, SHA-256 ``22ce3f7e9e77...``
   * - Layout, ``lenham_dbp_wide``
     - ``build/flow/top_wide/8_final.def``
     - ``make wide-top-gds``; final DEF, SHA-256 ``18d41c913f7e...``
   * - Sign-off, ``dbp_bank_wide``
     - ``build/signoff/dbp_bank_wide_full``
     - ``make wide-bank-signoff-run`` with ``--record``: SIGNOFF PASS,
       28 checks
   * - Sign-off, ``lenham_dbp_wide``
     - ``build/signoff/lenham_dbp_wide_full``
     - ``make wide-top-signoff-run`` with ``--record``: SIGNOFF PASS,
       29 checks
   * - Measurements
     - ``build/measure_wide``
     - ``make wide-measure`` on the two whole runs
   * - Spare map and reach
     - ``build/measure_wide/spares``, ``spare_map_bank.txt``,
       ``spare_map_top.txt``
     - ``make wide-spare-map`` and ``make wide-spare-reach`` on the two final
       layouts
   * - Pictures with the spares marked
     - ``build/measure_wide/metal``
     - ``make wide-spare-pictures``, copied to ``doc/figures``
   * - Hand-off views
     - ``build/handoff_wide``, ``MANIFEST.txt``
     - ``make handoff`` (``make wide-handoff``), 24 views

13.2 Slot and die
-----------------

The die is sized from the bank's abstract: two bank columns flush with the
die's west and east edges and the spine of release 1.2, 18.576 um, between
them; two banks stacked in each column. The outlines are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Tile slot, at most
     - 270.0
     - 180.0
     - 47,180
   * - Die, ``lenham_dbp_wide``
     - 263.844
     - 172.8
     - 45,592
   * - Bank, ``dbp_bank_wide``, four copies
     - 122.634
     - 86.4
     - 10,595.6
   * - Spine, between the bank columns
     - 18.576
     - 172.8
     - 3,209.9

The placements are given in the following table. The east pair is mirrored
about the vertical axis (MY), so that every bank's pin edge faces the
spine, as in section 8.

.. list-table::
   :header-rows: 1
   :widths: 22 20 34 12 12

   * - Place
     - Instance
     - Lower-left corner of the outline (um)
     - Orientation
     - Pin edge
   * - south-west
     - ``u_bank0``
     - (0.000, 0.000)
     - R0
     - east
   * - south-east
     - ``u_bank1``
     - (141.210, 0.000)
     - MY
     - west
   * - north-west
     - ``u_bank2``
     - (0.000, 86.400)
     - R0
     - east
   * - north-east
     - ``u_bank3``
     - (141.210, 86.400)
     - MY
     - west

The north pair stands at y = 86.4 um and abuts the south pair: there is no
stack gap and no blockage between them. Each bank's rows stop one row under
its north edge, so the south bank's last rail lies at 86.13 um, 0.27 um under
the north bank's first, as inside a bank (plan section 23.6). The strip of
1.08 um along each bank edge that faces the spine and the macro halos and
blocked narrow gaps inside each bank are as in section 7.

13.3 Pins
---------

The top's 318 signal pins keep release 1.2's sides, layer and order (plan
section 23.5): the floorplan places each from release 1.2's pin table
(``flow/top/pins_release_1_2.txt``, taken from release 1.2's final DEF),
40.32 um further east (840 M5 pitches, the nearest whole number to the
banks' 40.338 um of extra width) and, on the north edge, 83.16 um further
south, so that each pin keeps its distance from the west bank's spine edge
and from its own die edge. Every pin is an M5 shape of 0.024 x 0.084 um on
the die edge, the 147 south pins at y = 0 to 0.084 um and the 171 north
pins at y = 172.716 to 172.8 um, 0.096 um apart, all within the spine. The
block's home-node ports, ``mesh_clk`` and ``mesh_rst_n`` are on the south
edge, and the AHB-Lite port and test access on the north edge, as in
section 3.

The pins of each port are given in the following table. The rows are
written by ``scripts/pin_table_wide.py`` (``python3
scripts/pin_table_wide.py top build/flow/top_wide/8_final.def
flow/top/pins_release_1_2.txt``), which also checks the DEF against
release 1.2's table: the same pins on the same layer and edge, every one
moved by the same 40.320 um east and the north ones by 83.160 um south.

.. development run: build/flow/top_wide/8_final.def; rows written by scripts/pin_table_wide.py top

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 34 14

   * - Edge
     - Port
     - Layer
     - Pin centres, x (um)
     - Pins
   * - south
     - ``req_valid``
     - M5
     - 123.756
     - 1
   * - south
     - ``req_tag``
     - M5
     - 123.852 to 131.724
     - 6
   * - south
     - ``req_ready``
     - M5
     - 124.140
     - 1
   * - south
     - ``req_pc``
     - M5
     - 124.236 to 131.052
     - 16
   * - south
     - ``req_addr``
     - M5
     - 124.908 to 137.676
     - 40
   * - south
     - ``pred_tag``
     - M5
     - 127.404 to 128.268
     - 6
   * - south
     - ``pred_code``
     - M5
     - 127.788 to 127.980
     - 2
   * - south
     - ``ntc_idx``
     - M5
     - 128.460 to 136.140
     - 13
   * - south
     - ``ntc_evict``
     - M5
     - 128.556
     - 1
   * - south
     - ``ntc_pc``
     - M5
     - 129.420 to 136.524
     - 16
   * - south
     - ``pred_valid``
     - M5
     - 129.516
     - 1
   * - south
     - ``ntc_addr``
     - M5
     - 130.572 to 137.772
     - 40
   * - south
     - ``ntc_credit``
     - M5
     - 130.764
     - 1
   * - south
     - ``mesh_rst_n``
     - M5
     - 132.780
     - 1
   * - south
     - ``ntc_valid``
     - M5
     - 135.660
     - 1
   * - south
     - ``mesh_clk``
     - M5
     - 136.620
     - 1
   * - north
     - ``tst_scan_in``
     - M5
     - 123.756 to 140.076
     - 40
   * - north
     - ``tst_scan_out``
     - M5
     - 125.292 to 138.540
     - 40
   * - north
     - ``tst_mbist_mode``
     - M5
     - 126.348
     - 1
   * - north
     - ``ahb_hwdata``
     - M5
     - 127.500 to 136.908
     - 32
   * - north
     - ``tst_scan_mode``
     - M5
     - 129.420
     - 1
   * - north
     - ``tst_scan_en``
     - M5
     - 129.612
     - 1
   * - north
     - ``ahb_haddr``
     - M5
     - 130.092 to 132.684
     - 12
   * - north
     - ``ahb_hsize``
     - M5
     - 130.188 to 131.244
     - 3
   * - north
     - ``tst_mbist_done``
     - M5
     - 130.764
     - 1
   * - north
     - ``tst_mbist_pass``
     - M5
     - 131.340
     - 1
   * - north
     - ``ahb_htrans``
     - M5
     - 131.820 to 137.004
     - 2
   * - north
     - ``ahb_hsel``
     - M5
     - 131.916
     - 1
   * - north
     - ``ahb_hready``
     - M5
     - 132.012
     - 1
   * - north
     - ``ahb_hrdata``
     - M5
     - 132.108 to 135.564
     - 32
   * - north
     - ``ahb_hwrite``
     - M5
     - 132.396
     - 1
   * - north
     - ``ahb_hresp``
     - M5
     - 133.740
     - 1
   * - north
     - ``ahb_hreadyout``
     - M5
     - 134.124
     - 1

The bank's 241 signal pins are in section 13.5.

13.4 Supply bumps
-----------------

The bumps keep release 1.2's pitch and pattern on the new die (plan section
23.8): 50 um apart in both axes, with the die's lower-left corner as origin,
VDD at (25 + 50i, 25 + 50j) um and VSS 25 um on in both axes. On the
172.8 um die the pattern holds 15 bumps a rail. The top's sign-off
configuration (``signoff/lenham_dbp_wide.toml``, ``[power]``) feeds the grid
from the points of the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 35 35

   * - Net
     - Layer
     - Bumps
     - x (um)
     - y (um)
   * - VDD
     - M9
     - 15
     - 25, 75, 125, 175, 225
     - 25, 75, 125
   * - VSS
     - M9
     - 15
     - 50, 100, 150, 200, 250
     - 50, 100, 150

The block's supply pins are its M9 straps, 2.4 um wide over the die's
height (y = 0.261 to 172.539 um): VDD's five at x = 25, 75, 125, 175 and
225 um, VSS's five at x = 50, 100, 150, 200 and 250 um, each centred under
its bumps. The top's grid starts from the 1.2 GHz grade's: the 2.4 um M9
straps and the fourth M8 pair (plan section 23.8). The short M8 shapes on
the die's west and east edges are the ends of the M8 straps, as in section
6.2, and need no connection. The bank's grid ends on M6, as in release 1.2
(section 13.5).

With 15 VDD bumps instead of release 1.2's 20, each VDD bump carries a
third more current (design review DR-R17-2). The static drops that the whole
runs measured, at 3 mW per 256x64 and 2 mW per 128x64 macro, are given in
the following table.

.. development run: build/signoff/dbp_bank_wide_full/report.json and build/signoff/lenham_dbp_wide_full/report.json, check ir

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 10 10 34 12

   * - Level
     - Net
     - Drop (%)
     - Limit (%)
     - Drop (mV)
     - Worst point
     - Check
   * - ``dbp_bank_wide``
     - VDD
     - 0.362
     - 1
     - 2.54
     - sram_clock_buffer1834 (19.17, 85.05)
     - pass
   * - ``dbp_bank_wide``
     - VSS
     - 0.351
     - 1
     - 2.46
     - sram_clock_buffer1834 (19.17, 85.32)
     - pass
   * - ``lenham_dbp_wide``
     - VDD
     - 1.505
     - 2
     - 10.5
     - u_bank3 (149.215, 129.364)
     - pass
   * - ``lenham_dbp_wide``
     - VSS
     - 1.692
     - 2
     - 11.8
     - clkbuf_leaf_16_mesh_clk (133.056, 9.45)
     - pass

13.5 Bank abstract and timing views
-----------------------------------

One abstract, ``build/flow/bank_wide/abstract/dbp_bank.lef``, serves all
four banks: ``MACRO dbp_bank``, ``CLASS BLOCK``, ``SIZE 122.634 BY 86.4``.
It blocks M1 to M6 and the threshold-voltage layers over the whole outline,
as release 1.2's (section 7). Its 241 signal pins stand on the east edge,
the spine edge as drawn, in release 1.2's grouping from south to north, with
``mesh_clk`` on M4 at y = 43.212 um, the edge's middle, and ``mesh_rst_n``
and ``pwr_wake`` beside it: 105 pins south of the clock and 135 north (plan
section 23.5). The pins stand at a pitch of 0.288 um, six M4 tracks, on M4
and M6 in turn but for short runs of M4 pins: 141 on M4, 0.084 x 0.024 um,
and 100 on M6, 0.070 x 0.032 um. Each M4 pin's centre lies on the 0.288 um
grid from ``mesh_clk``, and each M6 pin's on the M6 track next to it,
0.004 um above or 0.028 um below the grid. The pin centres span y = 12.944
to 42.896 um south of the clock and 43.500 to 82.092 um north of it.
Release 1.2's bank keeps 0.384 um. The pins by group are given in the
following table; the rows are written by ``scripts/pin_table_wide.py``
(``python3 scripts/pin_table_wide.py bank
build/flow/bank_wide/abstract/dbp_bank.lef``).

.. development run: build/flow/bank_wide/abstract/dbp_bank.lef; rows written by scripts/pin_table_wide.py bank

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 40 16

   * - Group
     - On M4
     - On M6
     - Pin centres, y (um)
     - Pins
   * - ``req_*``
     - 25
     - 19
     - 12.944 to 25.356
     - 44
   * - ``prd_*``
     - 6
     - 3
     - 25.616 to 27.948
     - 9
   * - ``ntc_*``
     - 29
     - 22
     - 28.236 to 42.636
     - 51
   * - ``mesh_*``
     - 1
     - 1
     - 42.896 to 43.212
     - 2
   * - ``pwr_*``
     - 1
     - 0
     - 43.500
     - 1
   * - ``cfg_*``
     - 62
     - 45
     - 43.788 to 74.320
     - 107
   * - ``bist_*``
     - 7
     - 2
     - 74.604 to 76.908
     - 9
   * - ``tst_*``
     - 10
     - 8
     - 77.200 to 82.092
     - 18

The table is of the abstract as drawn (``u_bank0`` and ``u_bank2``); in the
mirrored pair the same pins face west.

The bank's grid ends on M6 as release 1.2's: rails on M1 and M2, straps on
M5 and M6 at 5.4 um. Its supply pins are its M6 straps across the bank's
width, 0.288 um wide: 16 a net, VDD's lowest edge at y = 0.753 um and VSS's
at 0.369 um, each 5.4 um above the last. The top's M7 straps land on them
through V6, as in section 6.2. The short M6 ends and the small M1, M2 and M5
shapes on the bank's edges are the ends of rails and straps that the
abstract writer lists with the pins, as in section 6.2; they need no
connection. The supply pins are given in the
following table, written by the same command.

.. development run: build/flow/bank_wide/abstract/dbp_bank.lef; rows written by scripts/pin_table_wide.py bank

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 30 28

   * - Net
     - Layer
     - Shapes
     - Widest short side (um)
     - Longest (um)
   * - VDD
     - M1
     - 160
     - 0.018
     - 0.018
   * - VDD
     - M2
     - 160
     - 0.018
     - 0.018
   * - VDD
     - M6
     - 48
     - 0.288
     - 122.634
   * - VSS
     - M1
     - 160
     - 0.018
     - 0.018
   * - VSS
     - M2
     - 160
     - 0.018
     - 0.018
   * - VSS
     - M5
     - 1
     - 0.024
     - 0.120
   * - VSS
     - M6
     - 48
     - 0.288
     - 122.634

The bank's timing views are the Liberty files ``dbp_bank_SS.lib``,
``dbp_bank_TT.lib`` and ``dbp_bank_FF.lib`` beside the LEF, made by ``make
wide-bank-gds`` (``flow/bank/9_abstract.tcl``) as release 1.2's: one
session a view, the LEF and each corner apart, so that the fast view
carries the fast clock-to-output. Each corner's session reads the bank's
final database, that corner's cell libraries and the SRAMs' views alone,
extracts the wires, propagates the clock tree and times mode func from
``constraints/dbp_bank.sdc`` without the driving cells, with the scan
enable's checks of the grade's constraint set (``DBP_GRADE`` = ``wide``).
The sessions' logs are ``build/flow/bank_wide/9_abstract_lef.log``,
``9_abstract_SS.log``, ``9_abstract_TT.log`` and ``9_abstract_FF.log``.
The top is timed with the bank as one cell from these views (section 10,
Estimates).

13.6 Spare cells
----------------

Release 1.7 is a base for metal-only fixes as release 1.5 is (plan section
23.9): spare clusters of release 1.5's mix at both levels, every standard
cell within 15 um (bank) and 25 um (spine) of each kind, the spare flops
clocked below the bank's root gate or on the spine's ungated branch of
``mesh_clk``. As in release 1.5 the spare cells are not in the views'
timing arcs: every input is tied and every output open, and every spare is
unused. The spare flops are on no scan chain (section 13.8).

The maps are written from each level's final database by
``scripts/spare_map.tcl`` (``make wide-spare-map``, which runs release 1.5's
map with every spare held unused) into
``build/measure_wide/spare_map_bank.txt`` and ``spare_map_top.txt``, with
their logs in ``build/measure_wide/spares``. Each row gives what release
1.5's maps give (section 11, Release 1.5) and a use column. The reach, from
every standard cell to the nearest spare of each kind, cell centre to cell
centre, is measured over all spares by ``scripts/spare_reach.py`` (``make
wide-spare-reach``). The maps of the
development layouts are summarised in the following table.

.. development run: build/measure_wide/spares/map_bank.log, map_top.log, reach_bank.log and reach_top.log

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``dbp_bank_wide`` (each bank)
     - ``lenham_dbp_wide`` (spine)
   * - Clusters (cover and module groups)
     - 33 (30 and 3)
     - 10 (6 and 4)
   * - Cells, area
     - 462, 52.44 um2
     - 140, 15.89 um2
   * - Cells of each of the 14 kinds
     - 33
     - 10
   * - Used, unused
     - 0, 462
     - 0, 140
   * - Spare flops, their clock
     - 66, on 32 leaf nets below ``u_root_gate.u_icg/GCLK``
     - 20, on 9 leaf nets of ``mesh_clk``'s ungated branch
   * - Faults found by the map
     - 0 (``spare_map_bank`` PASS)
     - 0 (``spare_map_top`` PASS)
   * - Farthest spare of any kind from a cell, worst cell (limit)
     - 13.23 um, ``_23059_`` to the ``TIELOx1`` of ``spare_c30`` (15 um)
     - 18.63 um, ``input810`` to the ``BUFx4`` of ``spare_c00`` (25 um)
   * - Median and 99th percentile of that distance
     - 7.47 and 12.37 um
     - 8.85 and 16.76 um

The spine holds 10 clusters against the 1.2 GHz grade's 22: its cells stand
in a spine 172.8 um long against 255.96 um, and the 25 um cover needs fewer
(design review DR-R17-13). The reach check refuses a copy of the bank's
final DEF without ``spare_c02``, the cluster whose loss leaves the farthest
cell, at 26.55 um (``make wide-spare-reach-selftest``,
``build/measure_wide/spares/selftest``).

The pictures with the spares marked are
``doc/figures/dbp_bank_wide_spares.png`` (462 spares in 33 clusters, 0 used)
and
``doc/figures/lenham_dbp_wide_spares.png`` (the spine's 140 spares in 10
clusters, 0 used; the banks' spares are in the bank's picture), copied from
``build/measure_wide/metal`` by ``make wide-spare-pictures``.

13.7 REVISION and the releases
------------------------------

Release 1.7 is a new base at metal revision 0: ``REVISION`` (0x034) reads
0x0000_0000, bits 7:0 the metal revision and bits 31:8 zero, and a write is
ignored with OKAY (plan section 23.2). ``CTRL.DEAD_THR`` = 0 turns dead
predictions off as in release 1.6 (section 12.2), and every other register
behaves as in release 1.6. ``REVISION``'s 16 tie cells
(``u_regs.g_rev[i].u_rev_bit.u_tie_hi`` and ``u_tie_lo``) stand in bit order
just north of the AHB-Lite register block's cells, and every bit is wired
to its tie-low cell, as in release 1.5 (section 11, Release 1.5): a metal
fix of release 1.7 sets a bit by moving its net to the tie-high output
beside it. Their places in the final layout are given in the following
table.

.. development run: build/flow/top_wide/8_final.def

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cells
     - x of the placement points (um)
     - y of the placement points (um)
   * - 16 tie cells, bits 0 to 7
     - 129.924 to 132.300
     - 162.810 (14 cells), 162.540 and 163.080 (one each)

``make wide-rev-ties-routed`` holds the top's final netlist
(``build/flow/top_wide/8_final.v``) to the setting 0x00: 16 of 16 tie
cells, each of the 8 bits read from its tie-low cell with its tie-high
open, PASS; the bad input (bit 0's tie-high removed, bit 7's tie-low net
cut) is refused at bits 0 and 7 (``build/grade/rev_ties_wide_routed``, on
the tree of commit ``6b4f4ab``).

The releases of the 1.2 GHz grade and release 1.7 are told apart as the
following table gives.

.. list-table::
   :header-rows: 1
   :widths: 10 26 14 30 20

   * - Release
     - Slot and die (um)
     - Clock
     - ``CTRL.DEAD_THR`` = 0
     - ``REVISION``
   * - 1.5
     - release 1.2's, 183.168 x 255.96
     - 1.2 GHz, 833 ps
     - every prediction of an enabled bank dead
     - 0x0000_0000
   * - 1.6
     - release 1.2's, 183.168 x 255.96
     - 1.2 GHz, 833 ps
     - dead predictions off
     - 0x0000_0001
   * - 1.7
     - the wide slot, 263.844 x 172.8
     - 1.1 GHz, 909 ps
     - dead predictions off
     - 0x0000_0000

Release 1.6 is told from release 1.5 by ``REVISION``. Release 1.7 reads the
same ``REVISION`` and ``ID`` (0x4C44_4250) as release 1.5, so no register
tells the two apart: the tile does, since each die fits only its own slot.
``REVISION`` counts the metal revisions of each base, release 1.5's and
release 1.7's. Firmware for the wide slot takes release 1.6's rule for
``DEAD_THR`` = 0 at ``REVISION`` 0; firmware that serves both slots takes
the product from the tile, not from ``REVISION`` alone.

13.8 Scan chains for the tester
-------------------------------

Each bank has 8 chains and the top 8 of its own; the top's 40 scan ports
reach each bank's chains as in release 1.2 (test note, section 3.1):
``tst_scan_in`` and ``tst_scan_out`` bits 7:0 the top's own chains, bits
15:8 ``u_bank0``'s, 23:16 ``u_bank1``'s, 31:24 ``u_bank2``'s and 39:32
``u_bank3``'s. The spare flops, 66 in each bank and 20 in the spine, are on
no chain, with their data on their cluster's tie net. The chains that the
chain trace found on the final netlists are given in the following table.

.. development run: build/measure_wide/chains_bank.log and chains_top.log (make wide-measure)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Flops
     - Inverting
   * - ``dbp_bank_wide`` chain 0; top chains 8, 16, 24 and 32
     - 416
     - no
   * - ``dbp_bank_wide`` chains 1 to 7; the top's other bank chains
     - 417
     - yes
   * - Top's own chain 0
     - 234
     - no
   * - Top's own chains 1 to 7
     - 235
     - yes

The bank has 3,335 scan flops and the spine 1,879, each on exactly one
chain. The longest chain, 417 flops against the specification's 500, loads
in 4.17 us at 10 ns. The lengths and inversions are release 1.6's (section
12.5), but the flag ``cfg_dead_off_q`` is here a flop of the synthesised
logic, stitched by location as every other, on chain 4; no spare is used.
Test patterns of release 1.6 do not fit release 1.7: its chains hold other
flops in another order (``chains_dbp_bank.json`` of ``build/measure_wide``
and ``build/measure_1g2_r1``). The flush shifted all 8 chains of the bank
and all 40 of the top for 673 cycles at 10 ns with 0 wrong output bits
(``build/measure_wide/flush_bank.log``, ``flush_top.log``).

13.9 Against release 1.2's integration
--------------------------------------

The items in which release 1.7's integration differs from release 1.2's are
given in the following table; sections 2 to 11 hold otherwise, the figures
of their tables being release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Release 1.2
     - Release 1.7
   * - Die
     - 183.168 x 255.96 um, 46,884 um2
     - 263.844 x 172.8 um, 45,592 um2
   * - Bank outline
     - 82.296 x 126.36 um
     - 122.634 x 86.4 um
   * - East pair, north pair
     - x = 100.872 um (MY), y = 129.6 um
     - x = 141.210 um (MY), y = 86.4 um
   * - Stack gap between the stacked banks
     - 3.24 um, a placement blockage with no rows
     - none: the banks abut; each bank's rows stop one row under its north
       edge
   * - Top pins: sides, layer, order
     - south 147 and north 171 on M5, 0.096 um apart
     - the same
   * - Top pins: place
     - pin centres x = 83.436 to 99.756 um; north pins at y = 255.876 to
       255.96 um
     - 40.32 um further east, x = 123.756 to 140.076 um; north pins at the
       die's north edge, y = 172.716 to 172.8 um
   * - Bank pins
     - east edge, M4 and M6, 0.384 um apart
     - east edge, M4 and M6, 0.288 um apart, y = 12.944 to 82.092 um
   * - Bumps
     - 20 VDD (x = 25 to 175 um, y = 25 to 225 um), 15 VSS (x = 50 to 150 um,
       y = 50 to 250 um)
     - 15 VDD (x = 25 to 225 um, y = 25 to 125 um), 15 VSS (x = 50 to 250 um,
       y = 50 to 150 um)
   * - Top's supply pins
     - M9 straps 1.6 um wide: 4 VDD, 3 VSS
     - M9 straps 2.4 um wide: 5 VDD, 5 VSS
   * - Clock, ports, port budgets, test pins
     - 909 ps in func and mbist, 10 ns in shift; section 4.1
     - the same
   * - Function, ``REVISION``
     - release 1.2's; no ``REVISION``
     - release 1.6's; ``REVISION`` 0x0000_0000 (section 13.7)

Inside the block the bank's port budgets are split again for the shorter
spine: 460 ps outside the bank for the spine paths, against release 1.2's
500 ps, and 500 ps for ``mesh_rst_n`` (plan section 23.7). The tile sees
none of this: the block's own budgets stay the specification's.

14 Release 1.8: the three products laid out anew
================================================

Release 1.8 lays out every product again with the mend of the bank's
engines (Lenham-DBP plan, section 24). The tile sees no change of slot,
ports, pin places, pin order, bumps, clock, port budgets or register map in
any product; the views are new. ``make handoff`` writes them, each product
with its own ``MANIFEST.txt`` in the layout of section 2:

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Product
     - Folder
     - Slot and function
   * - 1.1 GHz
     - ``build/handoff``
     - release 1.2's slot (sections 3 and 6) and function; pins from
       release 1.2's table
   * - 1.2 GHz grade
     - ``build/handoff_1g2``
     - release 1.2's slot (section 10); release 1.6's function,
       ``REVISION`` 0x0000_0001
   * - wide
     - ``build/handoff_wide``
     - release 1.7's slot (section 13); release 1.7's function,
       ``REVISION`` 0x0000_0000

The grade's views are those of one all-layer layout of release 1.6's
function with spare cells, at metal revision 1: the masks, spares used and
scan chain of section 12 describe release 1.6's metal fix, which release
1.8 does not ship. Its spare maps are written from release 1.8's layouts
(``make grade-spare-map``). Release 1.8's figures are in the release note,
section 1, and release run 14 (``runs/signoff_14.rst``).

For the tile, ``tst_mbist_mode`` may change while ``mesh_clk`` runs in func
and mbist (section 9); the resolved SDCs of those modes bound its path to
the synchroniser's first stage and take it out of hold, and the shift SDC
holds it at 0.
