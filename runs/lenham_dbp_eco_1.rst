=====================================================
lenham_dbp ECO run 1: CTRL.BANK_OFF on the routed top
=====================================================

1 Scope
=======

Release 1.2 adds the field ``CTRL[15:12]`` ``BANK_OFF`` (Lenham-DBP interface
specification, section 6.4). The change is made as a layout ECO at the top
level on the routed, filled release database (``build/flow/top/8_final.odb``)
that ``make signoff`` rebuilds from the frozen design's RTL and scripts.
The bank's database, GDS, abstract and views are read and not written. The
stages are ``eco/1_cells.tcl`` to ``eco/4_finish.tcl``, run by
``tools/eco_flow.mk``; the sign-off configuration is
``signoff/lenham_dbp_eco.toml``. The patched RTL and its synthesis come from
``eco/bank_off.patch`` and ``tools/eco.mk``.

Section 9 gives the figures of the release run (``make signoff`` from a
clean checkout of commit ``3fb4d39``, Sign-off run 8: release 1.2 run from a
clean checkout), in which the stages ran on that run's release database.
Sections 2 to 8 record the development run on the release 1.1 database of
commit ``dfea657``, by the same stages.

2 Commands
==========

The commands of the run are listed in the following table. Every layout
stage ran with 6 threads, every sign-off run with ``-j 6``; no whole
sign-off run was made.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Command
   * - Layout, from an empty ``build/eco/flow``
     - ``make build/eco/flow/T`` for T in ``1_cells.odb``, ``2_route.odb``,
       ``3_repair.odb``, ``reports/3_repair_gate_slack.txt``,
       ``4_final.odb``, ``lenham_dbp.gds`` (``make eco-layout eco-gds``
       makes the same)
   * - Scan
     - ``make eco-chains eco-flush``
   * - Patched synthesis
     - ``make -o build/flow/top/synth/synth.v
       -o build/flow/bank/abstract/dbp_bank_SS.lib eco-synth`` (the two
       release files held, so that make takes them as they stand)
   * - Frozen, timing, layout
     - ``signoff run -j 6 CONFIG --only frozen,timing,layout
       --out build/eco_so_layout``, CONFIG as in section 7
   * - Logic
     - ``signoff run -j 6 signoff/lenham_dbp_eco.toml --only logic
       --out build/eco_so_logic``
   * - RTL and bench of the patched copy
     - ``signoff run -j 6 signoff/lenham_dbp_eco.toml --only lock,design,bench
       --out build/eco_so_rtl``
   * - Gate-level simulation
     - ``signoff run -j 6 signoff/lenham_dbp_eco.toml --only gatesim
       --out build/eco_so_gatesim``
   * - DRC and LVS of the GDS
     - ``signoff run -j 6 signoff/lenham_dbp_eco.toml --only drc,lvs
       --out build/eco_so_decks``
   * - Goals
     - ``signoff run -j 6 signoff/lenham_dbp_eco.toml
       --only bench,frozen,placement,goals --out build/eco_so_goals``

The stage times were 6.4 s (cells), 6.8 s (detailed route), 8.3 s (repair),
2.0 s (gated-clock slack), 7.7 s (finish) and 10.7 s (GDS). A second run
from an empty folder gave the same DEF and netlist, byte for byte; the two
GDS files differ only in their time stamps.

3 Cells
=======

The cells added by ``1_cells`` are given in the following table. Repair
added, resized and moved none; no release cell moved or was removed.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Function
     - Cells
     - Cells and place
   * - BANK_OFF register bits
     - 4
     - SDFHx1 ``u_regs.ctrl_bank_off_q[b]$_SDFFE_PP0P_``, on the register
       group's gated clock ``clknet_0__02204_``, beside CTRL.ENABLE
   * - Next state (0 under reset, load ``ahb_hwdata[12+b]`` when
       ``wr_ctrl_q``, else hold)
     - 8
     - AO32x1 and NOR2x1 a bit, on the nets of CTRL.ENABLE's own next-state
       logic and the write data behind its hold buffers
   * - Code masking at ``prd_code_q[2b]`` and ``[2b+1]``
     - 12
     - AND2x2 a code bit beside its register; BUFx4 a bank beside the
       register file, driving the 160 um run down the spine
   * - Read decode ``read_q && addr_q[8:2] == 1``
     - 4
     - NOR2x1, AND4x1, AND3x1, NAND2x1 beside ``read_q``
   * - Read-back into ``hrdata_q[12+b]``
     - 8
     - NOR2x1 and OR2x2 a bit beside the read-data register
   * - All
     - 36
     - every cell within 9.5 um of its target; fill taken out first
       (198 fill cells) and placed again in the gaps left (49)

The release netlist's ``hrdata_q[15:12]`` load 0 on a read of ``CTRL``
(``read_q && rd_local``), so the OR of the decoded read and BANK_OFF into
their D input returns the field on that read and leaves every other load as
it was. The register is clocked by the free tree, not gated.

Each new flop is stitched ahead of a scan flop of the same gated clock, its
SE on the nearest leaf of the enable tree: chain 7 grows from 233 to 237
flops.

4 Nets
======

The 73 nets on the new cells lost their wires inside the incremental global
route of ``1_cells``; ``2_route`` laid them in 6.8 s with no DRT-1231 stop.
The router moved the wires of 8 neighbouring nets, so 81 nets differ from the
release. No router marker, open, dead end or unrouted net was left, and
``finish_route`` after fill found none.

5 Timing
========

Worst slack before and after the ECO is given in the following table, in
ps. The flow's figures come from its own extraction (release parasitics for
the start); the sign-off figures from the timing checks of each run.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Setup SS, flow
     - Hold FF, flow
     - Setup SS, sign-off
     - Hold FF, sign-off
   * - Release 1.1 (Sign-off run 7, section 6)
     - +27.0
     - +11.0
     - +29.8
     - +10.6
   * - After the ECO
     - +27.4
     - +10.9
     - +29.9
     - +10.6

The new paths, on the final layout at SS (setup) and FF (hold): into the
BANK_OFF flops +69.8 and +26.0 ps; into ``hrdata_q[15:12]`` +77.4 and
+59.4 ps (+128.0 before); into ``prd_code_q`` +302.3 and +91.5 ps; shift hold
into and out of the new flops at least +27.8 ps. Repair found no end under
its margins (5 ps setup, 10 ps hold) and changed nothing. The gated-clock
slack of every top clock gate passes; the register gate that now also clocks
BANK_OFF has +610.6 ps setup and +194.3 ps hold at SS.

6 Scan
======

``measure_scan_chains.py`` traces all 40 chains of the final netlist; every
one of the 1,867 top scan flops lies on exactly one of the 8 own chains, the
longest chain holds 417 flops. ``measure_scan_flush.py`` shifted all 40
chains for 673 cycles at 10 ns: 10,240 output bits checked, 0 wrong, and no
macro enable was 1.

7 Sign-off
==========

The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Checks
     - Result
   * - frozen
     - PASS, 5 of 5: ports, pins, pin order, outline and placement as the
       release's; cells added 36, removed 0, resized 0, moved 0, nets
       rerouted 81
   * - timing: slack, clocks, electrical, sdc, constrained, exceptions,
       corners, parasitics
     - PASS, each item
   * - layout: placement, macros, grid, routing, power, ir
     - PASS; antenna not applicable (the kit has no rules)
   * - logic: size, structure, equiv, rtl, crossings
     - PASS; equiv proves the final netlist equal to the patched RTL
       resynthesised (6,465 cells)
   * - lock, design, bench (patched copy)
     - PASS, 15 of 15 bench items (the release's twelve runs)
   * - gatesim
     - PASS, 24 of 24
   * - decks: drc, lvs
     - PASS; DRC on 99 of the die's 494 windows (1,075 s), LVS by tracing
       metal and vias to the cells' pins (314 s)
   * - goals
     - PASS, 8 of 8: the release's five, and cells_moved 0 (max 0),
       cells_removed 0 (max 0), cells_added 36 (max 54)

The frozen, timing and layout run used a copy of the configuration in the
build folder that names a copy of ``designs/lenham_dbp.json`` as the design
and, for the bank's power, the report of ``signoff run signoff/dbp_bank.toml
--only power`` on the same bank layout (19.252 mW, the release's figure):
the bank's whole run, which the configuration names, is not in this build
folder. Sign-off took the banks' power from neither, so its power figure is
the top's own cells, 3.92 mW, and the static drop passed on that.

The patched synthesis has 2 cells more than the release's: 4 flops and 23
logic cells more, 25 inverters fewer (``build/eco/synth/cell_diff.txt``).
The bound on cells added is twice the patch's own 27 cells.

8 Not checked here
==================

The development run made no whole sign-off run, so coverage, mutants,
levels and record were not judged there, and flat timing, skew across the
levels and idle power were not measured on its layout; section 9 and
Sign-off run 8 give them for the release run. In the development run the
four ``BANK_OFF`` tests stood in an extra bench of the configuration, which
counts for coverage and mutants only. Since commit ``27ef718`` they run in
the design file's twelve runs, after related release runs (``+then``), so
the bench check runs them too.

One fault was found and mended on the way: a read-back cell took the name
of its net, which every netlist reader refused (commit ``8daf39f``). The
cell and net names are now kept apart.

9 Release run
=============

In the release run the stages ran on the release database of commit
``3fb4d39``. That database differs from release 1.1's by one buffer after
the ``tst_scan_en`` port, which the top's global-route stage adds since
commit ``653ec83`` (Sign-off run 8, section 4), and by the repair that
followed it. The ECO's log lines of that run are these::

    eco: cells added 36 (9 NOR2x1, 1 AND4x1, 1 AND3x1, 1 NAND2x1, 4 SDFHx1, 4 AO32x1, 4 BUFx4, 8 AND2x2, 4 OR2x2), moved 0; nets touched 73
    eco: nets routed 74 (1 beside the touched ones, 0 freed after DRT-1231)
    eco: cells added 0, removed 0, resized 0, moved 0; nets touched 0, rerouted 0
    eco: against the release: cells added 36, removed 0, resized 0, moved 0; fill removed 195, placed 46; nets rerouted 74

The timing before and after the ECO in that run is given in the following
table, in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Setup SS, flow
     - Hold FF, flow
     - Setup SS, sign-off
     - Hold FF, sign-off
   * - Release database of ``3fb4d39``
     - +27.1
     - +14.1
     - +32.8
     - +13.8
   * - After the ECO
     - +27.2
     - +14.1
     - +32.7
     - +13.8

The whole sign-off run of ``signoff/lenham_dbp_eco.toml`` gave SIGNOFF PASS
with 30 checks: ``frozen`` 5 of 5 (ports, pins, pin order, outline,
placement), goals 8 of 8 (cells added 36 of at most 54, moved 0, removed 0),
``equiv`` against the patched RTL resynthesised (6,465 cells), ``rtl``,
bench 15 of 15 items with the four ``BANK_OFF`` tests in the design file's
runs, mutants 29 of 30 and 18 of 20, ``levels`` on the bank's whole run.
Flat timing on the ECO layout, the reset check of the patched RTL and every
own measurement are in Sign-off run 8.
