======================================================================================================
Release 1.6, the flow against sign-off on the fixed bank's prediction path: dbp_bank_1g2_r1 (DR-R16-9)
======================================================================================================

1 Scope
=======

The fixed bank's final report reads its worst setup at SS at +4.4 ps on
the flow's extraction; sign-off's whole run of the same layout reads
+22.3 ps. Both are the setup into ``prd_code_q[0]``, the live bit of the
prediction register, behind the gate that release 1.6 wired from spares
(plan section 22). This record compares that path stage by stage between
the flow's reading and sign-off's, splits the 17.9 ps between the
extraction and the timer by timing the same layout in the flow's kind of
session and in sign-off's kind of session on both sets of parasitics,
checks the split on release 1.5's base layout and on every endpoint of both
banks, and gives the repair margins that follow for a new layout at
909 ps.

No layout, stage or sign-off check was run. Every sign-off figure below is
release run 12's; every other figure is a figure of the sessions of
section 3, which only read release run 12's layouts and parasitics.

2 What was read
===============

All files are release run 12's (commit ``d7103d4``, ``make signoff`` from a
clean checkout; Sign-off run 12: release 1.6 run from a clean checkout, both
products, section 1), in that run's build folder ``/var/cache/lenham_rel16``,
named ``build/`` below. The work tree's ``build/`` holds a development
build of the same commit: the final reports, sign-off path reports and
slack rows compared are byte-equal to the release run's, and its SPEF of
the fixed bank differs in its date line alone.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - File
     - Made by
     - Read for
   * - ``build/flow/bank_1g2_r1/8_final_report.txt``,
       ``8_final_setup_SS.txt``, ``3_finish.log``
     - ``flow/fix/bank_3_finish.tcl``
     - The flow's figures: +4.4 ps setup at SS,
       ``u_counter_engine.wb_row_q[4][6]`` into ``prd_code_q[0]``; +12.2 ps
       hold at FF. The session: SS and FF views in one session, three
       modes, the flow's extraction (18,111 nets, no couplings).
   * - ``build/flow/bank_1g2_r1/1_rewire_timing.txt``, ``2_route_nets.txt``
     - ``flow/fix/bank_1_rewire.tcl``, ``bank_2_route.tcl``
     - The prediction path on the base: +47.0 ps extracted, +40.4 ps on
       global-route estimates, -3.4 ps after the change; the 27 nets whose
       wires the fix laid or moved.
   * - ``build/flow/bank_1g2_r1/8_final.odb`` (SHA-256 ``e7f9995fb39a...``)
     - ``flow/fix/bank_3_finish.tcl``
     - The fixed layout timed in section 3.
   * - ``build/flow/bank_1g2/7_eco.log``, ``8_final_report.txt``,
       ``8_final_setup_SS.txt``, ``7_eco_SS.spef``, ``8_final.odb``
       (``5119cccc583f...``), ``synth.v``
     - release 1.5's bank stages, rebuilt by the release run
     - The base: +35.0 ps at SS, ``u_counter_engine.wb_row_q[2][5]`` into
       ``wb_data_q[1][50]``, before and after the routed repair, which
       changed nothing; the flow's SPEF of the base; the base layout and
       its synthesised netlist.
   * - ``build/signoff/dbp_bank_1g2_r1_full/``: ``report.json``,
       ``timing/func/SS/setup.rpt``, ``sta.tsv``, ``effective.sdc``,
       ``timing/func/FF/sta.tsv``, ``parasitics/SS.spef`` (``FF.spef`` and
       ``TT.spef`` byte-equal to it), ``parasitics/SS.log``,
       ``layout/final.v``
     - the release run's whole run of ``signoff/dbp_bank_1g2_r1.toml``
       (``--record``)
     - Sign-off's figures: +22.3 ps at SS, ``wb_row_q[5][6]`` into
       ``prd_code_q[0]``; +25.5 ps into ``prd_code_q[1]``; +11.2 ps hold
       at FF; every endpoint's slack; its netlist and parasitics.
   * - ``build/signoff/dbp_bank_1g2_full/``: the timing, parasitics and
       layout files of the same names
     - the release run's whole run of ``signoff/dbp_bank_1g2.toml``
     - The base: +42.8 ps at SS, ``u_event_counters.count_q[1][4]`` into
       ``count_q[1][31]``; +62.8 ps into ``prd_code_q[0]``; +11.2 ps hold.

3 Sessions
==========

``scripts/extraction_gap.tcl`` (its header says how it runs) timed each of
the two layouts in two kinds of session, 4 threads each, from an export of
commit ``d7103d4``'s ``constraints/`` and ``flow/`` (``git archive d7103d4
constraints flow``, unpacked outside the work tree, ``build`` linked to
release run 12's build folder); the work tree's own constraints have moved
on since that commit. The outputs are in the work tree's
``build/scratch/extraction_gap/r1`` (fixed bank) and ``.../base``.

- Flow session, laypnr: as ``flow/fix/bank_3_finish.tcl`` times the final
  database (``read_timing_views {SS FF}``, ``read_route_constraints``,
  ``extract_parasitics -for_timing``). Four states: ``flow_ext.j1``, the
  flow's extraction with laypnr's default ``set_joint_inputs 1`` (the final
  report's own reading); ``flow_ext.j0``, the same with
  ``set_joint_inputs 0``; ``so_spef.j1`` and ``so_spef.j0``, sign-off's
  ``SS.spef`` read over it. It also writes the flow's extraction as
  ``flow.spef``.
- Sign-off's kind of session, sta: one corner, func alone, clocks
  propagated, sign-off's ``layout/final.v``, the corner's kit views and the
  SRAMs' typical views, sign-off's SPEF read before the SDC (whose port
  reference follows the clock arrivals) and the SDC read with
  ``SIGNOFF_MODE=func`` and ``DBP_GRADE=1g2``. States ``so_spef.sta.SS`` and ``.FF`` (sign-off's
  SPEF), ``flow_spef.sta.SS`` and ``.FF`` (``flow.spef``).

::

    cd EXPORT                     # S: the work tree's scripts/extraction_gap.tcl
    export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 DBP_GRADE=1g2 FLOW_LEVEL=dbp_bank \
           FLOW_SDC=constraints/dbp_bank.sdc FLOW_THREADS=4 \
           FLOW_LEFS="$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef" \
           FLOW_LIBS="build/lib/fakeram_256x64.lib build/lib/fakeregfile_128x64.lib"
    FLOW_BUILD=$OUT XG_OUT=$OUT XG_ODB=build/flow/bank_1g2_r1/8_final.odb \
        XG_SPEF=build/signoff/dbp_bank_1g2_r1_full/parasitics/SS.spef \
        laypnr -threads 4 -exit $S
    XG_SESSION=single XG_CORNER=SS XG_OUT=$OUT \
        XG_NETLIST=build/signoff/dbp_bank_1g2_r1_full/layout/final.v \
        XG_SPEF=build/signoff/dbp_bank_1g2_r1_full/parasitics/SS.spef XG_FLOW_SPEF=$OUT/flow.spef \
        sta -no_splash -threads 4 -exit $S                 # then XG_CORNER=FF with FF.spef
    tclsh $S stages|endpoints|nets|spef A B ...       # in $OUT: the files named below

The base ran the same with ``bank_1g2`` and ``dbp_bank_1g2_full``. The flow
sessions took 9.6 s (fixed bank) and 8.5 s (base), the sta sessions 56.8
and 58.0 s at SS, 39.3 and 39.4 s at FF.

Each session reproduces its source. ``flow_ext.j1`` reads +4.36 ps setup at
SS and +12.19 ps hold at FF on the fixed bank, +35.03 and +12.19 ps on the
base, +47.02 ps into ``prd_code_q[0]`` on the base (release run 12: +4.4,
+12.2, +35.0, +12.2 and +47.0 ps). The base's ``flow.spef`` equals the
release run's ``7_eco_SS.spef``: 25.916 pF over 18,101 nets and 6,733.2 kohm
of resistors in both. ``so_spef.sta`` reads +22.30 ps setup at SS, +25.51 ps
into ``prd_code_q[1]`` and +11.22 ps hold at FF on the fixed bank, +42.76,
+70.01 and +11.22 ps on the base, and every one of the 7,180 setup and 7,188
hold endpoints inside the fixed bank (register and SRAM pins; output ports
left out; the base 7,179 and 7,187) within 0.05 ps of sign-off's
``sta.tsv``.

4 Figures, like with like
=========================

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Reading at SS (ps)
     - Release 1.5 base
     - Release 1.6 fix
     - Change
   * - ``prd_code_q[0]``, sign-off (from ``wb_row_q[5][6]`` in both)
     - +62.8
     - +22.3
     - -40.5
   * - ``prd_code_q[0]``, flow's extraction (from ``wb_row_q[4][6]`` in both)
     - +47.0
     - +4.4
     - -42.6
   * - ``prd_code_q[0]``, global-route estimates (``1_rewire_timing.txt``)
     - +40.4
     - -3.4
     - -43.8
   * - ``prd_code_q[1]``, sign-off (from ``s3_sig_q[6]`` in both)
     - +70.0
     - +25.5
     - -44.5
   * - ``prd_code_q[1]``, flow's extraction (from ``s3_sig_q[6]`` in both)
     - +59.9
     - +13.8
     - -46.1
   * - Bank's worst, sign-off
     - +42.8 (``count_q[1][31]``)
     - +22.3 (``prd_code_q[0]``)
     - two paths
   * - Bank's worst, flow's extraction
     - +35.0 (``wb_data_q[1][50]``)
     - +4.4 (``prd_code_q[0]``)
     - two paths
   * - Sign-off less flow, ``prd_code_q[0]``
     - 15.8
     - 17.9
     - +2.1

The gate costs the live bit 40.5 ps at sign-off and 42.6 ps on the flow's
extraction, the dead bit 44.5 and 46.1 ps. The records' +62.8 to +22.3 ps
compares like with like: one endpoint, one startpoint, one tool. The bank's
worst figures, +42.8 to +22.3 ps at sign-off and +35.0 to +4.4 ps in the
flow, compare two paths: the base's worst ends are paths that the fix does
not touch (``count_q[1][31]`` still reads +42.8 ps at sign-off on the fixed
bank). The 17.9 ps gap compares one endpoint, whose worst path starts at
``wb_row_q[4][6]`` in the flow and at ``wb_row_q[5][6]`` at sign-off; the
flow reads sign-off's path at +4.50 ps, 0.14 ps above its own worst.

5 The path side by side
=======================

Sign-off's worst path, ``u_counter_engine.wb_row_q[5][6]`` to
``prd_code_q[0]``, setup at SS in func. "Flow" is the state
``flow_ext.j1``; "sign-off" is ``so_spef.sta.SS``, equal to sign-off's
``setup.rpt``. A stage is a cell with the wire into it, each delay with the
SDC's 1.05 late derate. "To slack" is what the row adds to sign-off's slack
over the flow's; "joint" is the part of it between ``flow_ext.j1`` and
``flow_ext.j0``, "extraction" the part between ``flow_ext.j0`` and
``so_spef.j0`` (``build/scratch/extraction_gap/r1/stages_so_worst.*.txt``).

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 14 13

   * - Stage
     - Flow (ps)
     - Sign-off (ps)
     - To slack (ps)
     - Joint (ps)
     - Extraction (ps)
     - Output slew, flow / sign-off (ps)
     - Load, flow / sign-off (fF)
   * - Launch clock latency, to ``wb_row_q[5][6]/CLK``
     - 322.02
     - 320.37
     - +1.65
     - 0.00
     - +1.79
     -
     -
   * - ``wb_row_q[5][6]`` CLK to QN (``SDFHx1_SL``)
     - 58.91
     - 58.25
     - +0.66
     - 0.00
     - +0.64
     - 33.8 / 33.1
     - 2.27 / 2.19
   * - ``_16192_`` (``INVx1_SL``)
     - 30.71
     - 29.96
     - +0.75
     - 0.00
     - +0.74
     - 50.2 / 48.9
     - 4.21 / 4.08
   * - ``_16411_`` (``XNOR2x1_L``)
     - 33.81
     - 33.48
     - +0.33
     - 0.00
     - +0.33
     - 30.2 / 29.6
     - 1.11 / 1.08
   * - ``_16412_`` (``AO33x2_L``), A1 and B1 on ``_04086_``
     - 43.49
     - 39.51
     - +3.98
     - +3.76
     - +0.22
     - 19.1 / 18.8
     - 1.13 / 1.11
   * - ``_16413_`` (``AO33x2_L``), A1 and B1 on ``_04087_``
     - 38.16
     - 34.36
     - +3.80
     - +3.72
     - +0.08
     - 16.5 / 16.4
     - 0.55 / 0.54
   * - ``_16424_`` (``AND5x1_SL``)
     - 47.35
     - 46.76
     - +0.59
     - 0.00
     - +0.59
     - 47.8 / 46.5
     - 3.71 / 3.59
   * - ``rebuffer635`` (``INVx4_SL``)
     - 26.60
     - 25.98
     - +0.62
     - 0.00
     - +0.60
     - 47.5 / 46.3
     - 17.35 / 16.90
   * - ``_16426_`` (``AND4x1_SL``)
     - 27.17
     - 26.98
     - +0.19
     - 0.00
     - +0.19
     - 14.8 / 14.6
     - 1.08 / 1.06
   * - ``remap1475`` (``AND2x4_SL``)
     - 26.35
     - 26.02
     - +0.33
     - 0.00
     - +0.33
     - 21.1 / 20.9
     - 7.64 / 7.47
   * - ``_17861_`` (``INVx2_SL``)
     - 29.71
     - 28.76
     - +0.95
     - 0.00
     - +0.96
     - 54.3 / 52.0
     - 9.41 / 8.93
   * - ``rebuffer1599`` (``BUFx4f_SL``)
     - 45.44
     - 44.51
     - +0.93
     - 0.00
     - +0.94
     - 55.0 / 53.4
     - 18.64 / 18.00
   * - ``_18031_`` (``OA332x1_L``)
     - 50.36
     - 49.87
     - +0.49
     - 0.00
     - +0.51
     - 20.5 / 20.3
     - 0.64 / 0.62
   * - ``_18034_`` (``AND3x1_L``)
     - 52.09
     - 51.04
     - +1.05
     - 0.00
     - +1.06
     - 63.1 / 60.9
     - 4.71 / 4.54
   * - ``_18039_`` (``OA332x1_L``)
     - 43.75
     - 43.53
     - +0.22
     - 0.00
     - +0.18
     - 20.0 / 19.8
     - 0.64 / 0.63
   * - ``_18040_`` (``INVx1_SL``)
     - 7.74
     - 7.69
     - +0.05
     - 0.00
     - +0.05
     - 11.1 / 11.0
     - 0.63 / 0.62
   * - ``_18041_`` (``OA21x2_SL``)
     - 23.42
     - 23.23
     - +0.19
     - 0.00
     - +0.18
     - 13.1 / 12.8
     - 1.23 / 1.16
   * - ``_18042_`` (``AO221x2_SL``), A1 and B1 on ``net309``
     - 39.92
     - 39.82
     - +0.10
     - 0.00
     - +0.10
     - 29.8 / 27.1
     - 3.22 / 3.18
   * - ``_18204_`` (``OAI22x1_L``)
     - 17.67
     - 17.17
     - +0.50
     - +0.34
     - +0.16
     - 35.5 / 35.1
     - 0.46 / 0.43
   * - ``_18206_`` (``AO32x1_SL``), the dead compare
     - 28.64
     - 28.22
     - +0.42
     - 0.00
     - +0.42
     - 22.7 / 21.4
     - 1.37 / 1.31
   * - ``spare_c29_inv1`` (``INVx1_R``), the gate
     - 17.59
     - 17.06
     - +0.53
     - +0.19
     - +0.32
     - 17.5 / 16.9
     - 1.18 / 1.15
   * - ``spare_c29_nand2`` (``NAND2x1_R``), the gate
     - 34.13
     - 33.07
     - +1.06
     - +0.05
     - +1.01
     - 51.4 / 49.7
     - 2.72 / 2.60
   * - ``_18208_`` (``AND3x1_SL``), into D
     - 27.13
     - 26.89
     - +0.24
     - 0.00
     - +0.24
     - 16.3 / 16.2
     - 0.60 / 0.59
   * - Data path, CLK to D
     - 750.17
     - 732.19
     - +17.98
     - +8.07
     - +9.85
     -
     -
   * - Capture clock latency, to ``prd_code_q[0]/CLK``
     - 266.55
     - 264.92
     - -1.63
     - 0.00
     - -1.71
     -
     -
   * - Clock uncertainty (setup)
     - 27.00
     - 27.00
     - 0.00
     - 0.00
     - 0.00
     -
     -
   * - Clock reconvergence pessimism
     - 21.45
     - 21.48
     - +0.03
     - 0.00
     - +0.03
     -
     -
   * - Library setup time of ``SDFHx1_SL``
     - 17.31
     - 17.54
     - -0.23
     - 0.00
     - -0.24
     -
     -
   * - Slack
     - +4.50
     - +22.30
     - +17.80
     - +8.07
     - +9.71
     -
     -

The wire into D takes 0.04 ps in both. What the two states
leave between ``so_spef.j0`` and ``so_spef.sta.SS`` (the two timers on one
SPEF without the joint inputs, and two corners against one) is -0.14 ps on
the launch clock and +0.08 ps on the capture clock, where the two timers
split the clock port's driving cell and wire differently, at most 0.04 ps
on a data stage, and +0.02 ps on the slack.

What is the same in both: the corner (SS views for clock and data), the
SDC and its 5% early and late derates on cells and nets, the 27 ps setup
uncertainty, the clock tree and its pessimism removal (21.45 against
21.48 ps), the netlist and the cells. Both clock latencies read 1.6 ps
longer in the flow, from the same heavier extraction of the clock nets, and
cancel to 0.08 ps. The library setup time differs by 0.24 ps, with the
capture pin's clock slew (34.6 ps in the flow, 33.5 ps at sign-off). The
wires' own delays into the path's pins reach 4.9 ps (``rebuffer1599/A``)
and differ by at most 0.2 ps (``_17861_/A``: 2.43 ps in the flow, 2.63 ps
at sign-off; ``*.so_worst.rpt``). The gap is in the cells: each drives a
heavier load in the flow, and two of them take the joint-input term.

6 Parasitics
============

Over the whole fixed bank the flow's extraction holds 25.933 pF against
sign-off's 23.883 pF on the same 18,111 nets (1.086), 1.143 at the median
net, and 1.8% less resistance (6,735.7 against 6,859.3 kohm of resistors
summed; ``spef_compare.txt``). The base reads the same: 25.916 against
23.867 pF, 1.086 and 1.143. The flow extracts with laypnr's
``extract_parasitics -for_timing``, couplings grounded; sign-off with
openroad's ``extract_parasitics`` on the kit's ``rcx_patterns.rules``,
couplings of 0.1 fF and more kept (``parasitics/SS.log``); the flow's
stages name the same rules file (``flow/bank/route_setup.tcl``).

The nets that the path's cells drive (``nets_so_worst.txt``, wire
capacitance, fF):

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 14 16

   * - Net
     - Driver
     - Flow
     - Sign-off
     - Flow / sign-off
   * - ``_01951_``
     - ``wb_row_q[5][6]`` QN
     - 0.5150
     - 0.4280
     - 1.203
   * - ``_03867_``
     - ``_16192_``
     - 0.9533
     - 0.8320
     - 1.146
   * - ``_04086_``
     - ``_16411_``
     - 0.1272
     - 0.0951
     - 1.338
   * - ``_04087_``
     - ``_16412_``
     - 0.1461
     - 0.1294
     - 1.129
   * - ``_04088_``
     - ``_16413_``
     - 0.0410
     - 0.0294
     - 1.395
   * - ``_04099_``
     - ``_16424_``
     - 1.3782
     - 1.2598
     - 1.094
   * - ``net635``
     - ``rebuffer635``
     - 5.6791
     - 5.2378
     - 1.084
   * - ``_04101_``
     - ``_16426_``
     - 0.0621
     - 0.0464
     - 1.338
   * - ``_04112_``
     - ``remap1475``
     - 3.4995
     - 3.3268
     - 1.052
   * - ``_05536_``
     - ``_17861_``
     - 6.8141
     - 6.3332
     - 1.076
   * - ``net1541``
     - ``rebuffer1599``
     - 8.2262
     - 7.5873
     - 1.084
   * - ``_05706_``
     - ``_18031_``
     - 0.0699
     - 0.0548
     - 1.276
   * - ``_05709_``
     - ``_18034_``
     - 3.6109
     - 3.4378
     - 1.050
   * - ``_05714_``
     - ``_18039_``
     - 0.0174
     - 0.0129
     - 1.349
   * - ``_05715_``
     - ``_18040_``
     - 0.0457
     - 0.0387
     - 1.181
   * - ``_05716_``
     - ``_18041_``
     - 0.7463
     - 0.6810
     - 1.096
   * - ``_05717_``
     - ``_18042_``
     - 0.3741
     - 0.3368
     - 1.111
   * - ``_05879_``
     - ``_18204_``
     - 0.0570
     - 0.0332
     - 1.717
   * - ``_05881_`` (rerouted by the fix)
     - ``_18206_``
     - 0.7939
     - 0.7282
     - 1.090
   * - ``fix_dead_cmp`` (new)
     - ``spare_c29_inv1``
     - 0.2862
     - 0.2567
     - 1.115
   * - ``fix_dead_cmp_n_gated`` (new)
     - ``spare_c29_nand2``
     - 1.1573
     - 1.0339
     - 1.119
   * - ``_05883_``
     - ``_18208_``
     - 0.0532
     - 0.0435
     - 1.223
   * - The 11 clock nets of launch and capture
     - root, gate and tree buffers
     - 1.036 to 1.175
     -
     -
   * - All 33 nets of the path
     -
     - 104.7296
     - 97.8990
     - 1.070

The three nets that the fix laid or moved on this path read 1.090 to 1.119,
inside the 1.036 to 1.717 of the nets that it left alone. The fix's wires
are extracted no differently from the rest.

7 Where the 17.9 ps go
======================

From the flow's +4.36 ps to sign-off's +22.30 ps, both into
``prd_code_q[0]``:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Part
     - ps
     - States
   * - The flow's worst path starts at ``wb_row_q[4][6]`` (+4.36 ps); it
       reads sign-off's path from ``wb_row_q[5][6]`` at +4.50 ps
     - 0.14
     - ``flow_ext.j1``
   * - Joint inputs, the flow's timer alone: ``_16412_`` and ``_16413_``
       3.76 and 3.72 ps; the slews that the same term raises at ``_18042_``
       and ``_18206_`` (29.8 against 27.4 ps, 22.7 against 22.1 ps) cost
       ``_18204_``, ``spare_c29_inv1`` and ``spare_c29_nand2`` 0.34, 0.19
       and 0.05 ps
     - 8.07
     - ``flow_ext.j1`` to ``.j0``
   * - Extraction, the same timer on the two SPEF files: data path 9.85 ps,
       launch clock 1.79 ps, capture clock -1.71 ps, pessimism removal
       0.03 ps, setup time -0.24 ps
     - 9.71
     - ``flow_ext.j0`` to ``so_spef.j0``
   * - The two timers otherwise, and SS and FF in one session against SS
       alone
     - 0.02
     - ``so_spef.j0`` to ``so_spef.sta.SS``
   * - Total
     - 17.94
     -

Taken in the other order, extraction first with the joint inputs on
(``flow_ext.j1`` to ``so_spef.j1``) and then the joint inputs, the parts
are 9.74 and 8.04 ps. On the flow's own worst path (from ``wb_row_q[4][6]``,
+4.36 ps in the flow, +22.39 ps at sign-off) the joint inputs take 10.11 ps,
most of it in two falling ``AO33x2_L`` stages (``_16401_`` 4.53 ps,
``_16402_`` 4.78 ps), and the extraction 7.89 ps. The falling arcs take a
larger term than the rising ones, so the flow ranks that path worst and
sign-off, which has no such term, ranks the other. The different worst path
is itself the joint inputs' work. On the dead bit (``s3_sig_q[6]``,
+13.83 ps in the flow, +25.51 ps at sign-off) the extraction takes
10.94 ps and the joint inputs 0.77 ps.

The base, on the same startpoint (``stages_so_worst.*.txt`` under
``base``): +47.17 ps in the flow, +62.82 ps at sign-off, 15.65 ps, of which
7.81 ps joint inputs and 7.83 ps extraction. The fix adds 2.15 ps to the
gap on this path: 1.88 ps of extraction and 0.26 ps of joint-input slew,
and 1.59 ps of it sits in the gate's two stages.

8 The whole bank
================

Sign-off less flow, ps, over every endpoint inside the bank
(``endpoints_compare.txt``). The figures are the fixed bank's, but for the
row marked base: on the fixed bank only the two prediction bits lie within
30 ps of the flow's worst. The base's own figures equal the fixed bank's
within 0.1 ps, except the rest on port ends, whose least there is -3.7 ps
(the flag's input ``spare_c29_dff0/D``, -4.6 ps, is a port end of the
fixed bank alone).

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Comparison
     - Ends
     - Least
     - Median
     - Most
   * - Setup at SS, flow to sign-off
     - 7,180
     - -4.2
     - +2.7
     - +26.7
   * - of which ends whose worst path starts at a register
     - 7,041
     - -2.3
     - +2.7
     - +26.7
   * - of which ends whose worst path starts at a port
     - 139
     - -4.2
     - -3.2
     - -0.5
   * - of which within 30 ps of the flow's worst, base
     - 269
     - -3.0 (one port end), +2.9 from registers
     - +9.7
     - +23.2
   * - Setup, extraction alone (``flow_ext.j1`` to ``so_spef.j1``)
     - 7,180
     - -2.2
     - +2.6
     - +16.4
   * - Setup, joint inputs alone (``so_spef.j1`` to ``so_spef.j0``)
     - 7,180
     - 0.0
     - 0.0
     - +16.5
   * - Setup, the rest (``so_spef.j0`` to sign-off), register ends
     - 7,041
     - -0.2
     - 0.0
     - +0.3
   * - Setup, the rest, port ends
     - 139
     - -4.6
     - -3.6
     - -3.6
   * - Setup, flow with joint inputs off (``flow_ext.j0``) to sign-off
     - 7,180
     - -4.2
     - +2.6
     - +14.9
   * - Setup, the flow's SPEF in sign-off's kind of session
       (``flow_spef.sta.SS``) to sign-off
     - 7,180
     - -2.3
     - +2.6
     - +15.0
   * - Hold at FF, flow to sign-off
     - 7,188
     - -3.9
     - -0.6
     - +11.1
   * - Hold, extraction alone
     - 7,188
     - -4.5
     - -0.7
     - +2.2
   * - Hold, joint inputs alone
     - 7,188
     - 0.0
     - 0.0
     - +13.3
   * - Hold, the rest
     - 7,188
     - -3.3
     - 0.0
     - +1.1
   * - Hold, the flow's SPEF in sign-off's kind of session
     - 7,188
     - -4.8
     - -0.8
     - +2.2

Setup. The flow reads most ends worse than sign-off, by up to 26.7 ps where
the joint inputs and the extraction add up. Register-fed ends read at most
2.3 ps better in the flow than at sign-off; the least of them are SRAM
read-data registers and scan inputs that the flow reads at +515 to
+640 ps (``u_sig_ram0.rd_q[63]/SI``, ``ntc_valid_q/SI``,
``u_blm_ram1.rd_q[57]/D``). Port-fed ends
read 0.5 to 4.2 ps better in the flow: its session takes the SDC's port
reference at ``prd_valid_q`` (``flow_session.sdc``), sign-off's at
``u_sig_ram0.rd_q[57]`` (``effective.sdc``, ``single_session.SS.sdc``),
whose clock arrivals sign-off's ``sta.tsv`` gives as 287.6 and 289.8 ps at
SS, midway between early and late. That is where the
flow's session of two corners differs from sign-off's session of one on
this bank, as the grade's top setting records at the top
(``flow/common/grade.tcl``, ``top_routed_margin_ps``).

Hold. The flow reads most ends 0.6 ps better than sign-off: its heavier
wires slow the early paths. The least gaps are SRAM write-data pins
(``u_blm_ram1.u_macro/wdata_in[61]`` -3.9 ps at +74.6 ps in the flow,
``u_sig_ram1.u_macro/wd_in[44]`` -3.8 ps at +36.9 ps); the flow's five worst
hold ends, scan inputs at +12.2 to +13.1 ps, read 0.4 to 1.4 ps lower at
sign-off (``dbg_row_q[0]/SI``: +12.33 ps in the flow, +11.22 ps at
sign-off, all of it extraction). The joint inputs only lower the flow's
hold readings.

9 Cause
=======

Two differences between the flow's final report and sign-off make the
17.9 ps, in nearly equal parts, and neither is particular to the fix.

- Extraction, 9.7 ps. laypnr's extraction of the routed bank holds 8.6%
  more capacitance than sign-off's extraction of the same layout with the
  same rules file, on every kind of net, old or new: 7.0% on this path's
  nets, 9.0 to 11.9% on the three that the fix laid or moved. Each of the
  22 stages drives 1 to 7% more load (pins and wire) and is 0.05 to
  1.06 ps slower, 9.85 ps over 732 ps of data path at sign-off (1.3%); the
  clocks, pessimism removal and setup time give back 0.14 ps.
- Joint inputs, 8.1 ps. laypnr times the inputs of a gate that one net
  drives as switching together (``set_joint_inputs 1``, its default);
  sign-off's timer has no such term. Synthesis tied A1 and B1 of
  ``_16412_`` and ``_16413_`` (``AO33x2_L``) to one net each
  (``build/flow/bank_1g2/synth.v``). The flow's
  delay calculation of ``_16412_`` A1 rise to Y rise gives the table's
  37.753 ps and "inputs that switch together: delay 3.582 ps";
  sign-off's kind of session gives the table's 37.542 ps and nothing more
  (``flow_ext.j1.dcalc.txt``, ``so_spef.sta.SS.dcalc.txt``). With the
  1.05 derate the term is 3.76 ps a stage.

Not causes on this path: the clock's corner set (SS in both), two corners
in one session against one (0.02 ps with the timers' other differences),
derates, uncertainty and pessimism removal (0.03 ps), slews on the
rerouted nets (``fix_dead_cmp_n_gated`` 51.4 against 49.7 ps, from the same
extraction), and the different worst path (0.14 ps, itself from the joint
inputs). The gate adds 2.1 ps to a gap of 15.8 ps that the base already
had on the same endpoint.

10 Closure of a new layout at 909 ps
====================================

The bank's stages repair on the flow's reading (``flow/bank/route_setup.tcl``):
setup to 15 ps at placement and global route, 5 ps on extracted wires
(``routed_setup_margin_ps``), hold to 10 ps. Targets at sign-off: at least
+10 ps setup at SS, the grade's margin for metal-only fixes, and +5 ps hold
at FF.

- Setup. On both banks sign-off reads no end more than 4.2 ps below the
  flow (port-fed ends, by the port reference) and no register-fed end more
  than 2.3 ps below; near the flow's worst it reads register-fed ends 2.9
  to 23.2 ps above (base). A routed margin M keeps M - 4.2 ps at sign-off,
  so +10 ps needs 14.2 ps.
  Proposed settings: routed setup margin 15 ps (now 5 ps); the margins at
  placement and global route keep their 10 ps step above it, 25 ps (now
  15 ps).
- Two changes let the flow read as sign-off reads. ``set_joint_inputs 0``
  in the routed stages and the final report takes away up to 16.5 ps of
  setup that sign-off does not count (10.0 ps into ``prd_code_q[0]``), which
  repair would otherwise spend area on; it leaves the least gap at -4.2 ps.
  The port reference taken as sign-off takes it, from SS alone, leaves the
  extraction's -2.3 ps (``flow_spef.sta.SS``): with both, a routed margin of
  13 ps keeps +10 ps.
- At 909 ps. No layout at 909 ps was timed here. The extraction's part
  grows with the path, 1.3% of the data path on this one, so a path up to
  76 ps longer than at 833 ps gains up to 1.0 ps of gap; the port reference
  and the joint inputs do not follow the period. Scaled so, the least gaps
  become -4.3 ps (ports) and -2.5 ps (registers), and 15 ps keeps
  +10.7 ps.
- Hold. Sign-off reads every end at most 3.9 ps below the flow at FF, which
  the period does not move. +5 ps at sign-off needs 8.9 ps in the flow:
  the bank's 10 ps hold margin keeps +6.1 ps. The fix stage's 5 ps margin
  on new scan links (``flow/fix/bank_1_rewire.tcl``) keeps +1.1 ps by the
  same bound; 9 ps there keeps +5 ps. Release 1.6's two links read +33.6 and
  +22.3 ps on estimates.
- Metal fixes. The fix stage's note compares the flow's reading with
  +10 ps. By the bound above, a reading of +14.2 ps or more keeps +10 ps at
  sign-off; the prediction path's +3.2 ps was a path with two joint-input
  stages, which sign-off read at +22.3 ps. Under +14.2 ps,
  ``signoff run CONFIG --only slack`` on the candidate decides.

11 Not settled
==============

- Why laypnr's extraction holds 8.6% more capacitance than sign-off's with
  the same rules file: not split by layer, by coupling or by fringe; the
  extraction's options and versions were not tried.
- Whether the flow's session takes ``prd_valid_q`` as port reference for
  its two corners or because it reads the constraints before its
  extraction: not separated.
- No layout at 909 ps was timed; the 909 ps bounds of section 10 scale the
  833 ps figures. The top, flat timing and the other modes were not read.
- Which of the two timers comes nearer the cells' own switching with two
  inputs on one net is not judged here; sign-off's reading is the
  project's.
