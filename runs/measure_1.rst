==============================================================
Measurements 1: the project's own figures on the routed levels
==============================================================

1 Scope
=======

The figures that the sign-off command does not measure, on the routed bank
and the routed top: scan chains, scan shift flush, SLVT share, partition
utilization, channel widths, idle over full-load standard-cell power, and
clock insertion and skew across the levels.

Both levels are read from one layout each, copied from their whole sign-off
runs before any later run emptied them:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Layout
     - Copy measured
   * - ``dbp_bank``
     - layout of 23:14 (``UPD_DEPTH`` 16), sign-off run 3 of 00:09,
       ``SIGNOFF OPEN``
     - ``build/measure/runs/dbp_bank_full`` (``layout/final.v``,
       ``layout/final.def``, ``parasitics/{SS,TT,FF}.spef``)
   * - ``lenham_dbp``
     - layout of 00:00 on the bank views of 23:14, sign-off run 3 of
       00:19, ``SIGNOFF OPEN``
     - ``build/measure/runs/lenham_dbp_full``, the same files

The bank was laid out again at 00:54 and its next sign-off run started at
01:03. That layout is not measured here.

2 Commands
==========

Every figure below comes from one make target of ``tools/measure.mk``, run
one by one between 01:40 and 01:59 with
``MEASURE_BANK_RUN=build/measure/runs/dbp_bank_full
MEASURE_TOP_RUN=build/measure/runs/lenham_dbp_full``; ``make measure``,
which runs the same targets in turn, was not run as a whole. Each target
prints one line ``MEASURE name value unit limit PASS|FAIL`` and keeps its
log as ``build/measure/NAME.log``. The targets are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Target
     - Script
     - Tool
   * - ``measure-chains-bank``, ``-top``
     - ``scripts/measure_scan_chains.py``
     - Python, on the final netlist
   * - ``measure-flush-bank``, ``-top``
     - ``scripts/measure_scan_flush.py``
     - Verilator 5.046, 3 threads
   * - ``measure-slvt-bank``, ``-top``
     - ``scripts/measure_slvt.py``
     - Python, on the final netlist
   * - ``measure-utilization``
     - ``scripts/measure_utilization.tcl``
     - openroad, bank DEF
   * - ``measure-channels``
     - ``scripts/measure_channels.tcl``
     - openroad, top DEF with the bank's abstract
   * - ``measure-power``
     - ``scripts/measure_power.py``, ``scripts/measure_power.tcl``
     - Verilator (SAIF), openroad
   * - ``measure-skew-ss``, ``-ff``
     - ``scripts/measure_clock_skew.tcl``
     - sta, both final netlists with their SPEFs
   * - ``measure-selftest``
     - every script on a bad or truncated input
     - as above

``make measure`` runs every target whose inputs exist and fails when any
fails. ``make measure-selftest`` passes only when every script refuses its
bad input.

3 Results
=========

The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 12 24

   * - Measurement
     - Figure
     - Limit
     - Verdict
     - Target
   * - Longest scan chain, bank
     - 419 flops
     - 500
     - PASS
     - ``measure-chains-bank``
   * - Longest scan chain, top (own 231, through banks 419)
     - 419 flops
     - 500
     - PASS
     - ``measure-chains-top``
   * - Flush faults, bank (8 chains, 5 macros)
     - 0
     - 0
     - PASS
     - ``measure-flush-bank``
   * - Flush faults, top (40 chains, 20 macros)
     - 0
     - 0
     - PASS
     - ``measure-flush-top``
   * - SLVT share, bank
     - 1.32 %
     - 35 %
     - PASS
     - ``measure-slvt-bank``
   * - SLVT share, top
     - 13.03 %
     - 35 %
     - PASS
     - ``measure-slvt-top``
   * - Partition utilization, bank
     - 55.46 %
     - 52 %
     - FAIL
     - ``measure-utilization``
   * - Widest channel between stacked banks
     - 3.240 um
     - 10 um
     - PASS
     - ``measure-channels``
   * - Idle over full-load standard-cell power, bank
     - 84.48 %
     - 15 %
     - FAIL
     - ``measure-power``
   * - Clock skew across levels, SS
     - 93.0 ps
     - 45 ps
     - FAIL
     - ``measure-skew-ss``
   * - Clock skew across levels, FF
     - 49.1 ps
     - 45 ps
     - FAIL
     - ``measure-skew-ff``

4 Scan chains
=============

The tracer follows each chain from ``tst_scan_in[i]`` over SI pins and QN
outputs, through buffers, hold buffers and inverters, to
``tst_scan_out[i]``. It fails on a fork, a loop, a wrong end, a scan flop on
no chain or on two, or a chain over 500 flops. The chains of each level are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Scan flops
     - Chains (flops)
   * - ``dbp_bank``
     - 3,349
     - 8 chains of 418 or 419, all flops on exactly one chain
   * - ``lenham_dbp``, own
     - 1,847
     - 8 chains of 230 or 231, all flops on exactly one chain
   * - ``lenham_dbp``, bits 39:8
     - 4 x 3,349
     - each reaches ``u_bankB.tst_scan_in[j]`` (B = (i - 8) / 8,
       j = (i - 8) mod 8) from the port and leaves ``u_bankB.tst_scan_out[j]``
       to ``tst_scan_out[i]``, with no top flop between

The plan of 450 flops a chain holds on both levels.

5 Scan shift flush
==================

What was simulated: the final netlists in Verilator 5.046 (the top's
netlist with the bank's netlist in all four places, not its RTL), kit
combinational cells from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``,
sequential cells as small models written into ``build/measure`` from their
Liberty functions, SRAMs by ``tb/macros``. ``tst_scan_mode`` =
``tst_scan_en`` = 1, ``tst_mbist_mode`` = 0, reset high, every other input
0, clock period 10 ns. A 32-bit LFSR pattern goes into every chain for 675
cycles; each output is compared, for 256 cycles from the chain's traced
length on, against the input delayed by that length and inverted where the
chain inverts (SDFH has QN only). A watcher bound into every SRAM model
counts each clock edge and each change of ``ce_in``, ``we_in``, ``ren_in``
and ``wen_in`` with an enable at 1. The flush of each level is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Chains
     - Bits checked
     - Wrong bits
     - Enable at 1
   * - ``dbp_bank``
     - 8
     - 2,048
     - 0
     - 0 (5 macros, 675 edges each)
   * - ``lenham_dbp``
     - 40
     - 10,240
     - 0
     - 0 (20 macros, 675 edges each)

The kit's own flop models sample through continuous-assigned ``delayed_``
nets. In a zero-delay run a flop then sees its neighbour's new value at the
same edge, and the first flush with them failed 1,060 of 2,048 bits on a
correct chain. The Liberty-derived models replace them for flops, latches
and clock gates.

6 SLVT share
============

The following table counts the standard cells of each final netlist by Vt,
fill and taps left out.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - Cells
     - RVT
     - LVT
     - SLVT
     - SLVT share
   * - ``dbp_bank``
     - 18,394
     - 16,895
     - 1,257
     - 242
     - 1.32 %
   * - ``lenham_dbp``
     - 10,604
     - 8,432
     - 790
     - 1,382
     - 13.03 %

7 Floorplan
===========

Partition utilization counts standard cells, taps and macros over the die,
which is the partition's core; fill and decap are left out. The 52 % target
is read as a ceiling. The bank's utilization is worked out in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Count
     - Area (um2)
   * - Die, 77.44 x 126.36 um
     -
     - 9,784.8
   * - Standard cells
     - 18,394
     - 2,705.4
   * - Taps
     - 1,795
     - 52.3
   * - Macros
     - 5
     - 2,668.5
   * - Utilization
     -
     - 55.46 %

The bank is 3.46 points over the target: its die is 6 % smaller than the
52 % sizing asks for.

Channels at the top, from the top's final DEF:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Pair
     - Gap (um)
     - Cells in it
     - Judged
   * - ``u_bank0`` / ``u_bank2`` (stacked, west)
     - 3.240
     - 0
     - yes, at most 10 um
   * - ``u_bank1`` / ``u_bank3`` (stacked, east)
     - 3.240
     - 0
     - yes, at most 10 um
   * - ``u_bank0`` / ``u_bank1`` (spine, south)
     - 18.576
     - 4,465
     - no: the spine holds the top's logic
   * - ``u_bank2`` / ``u_bank3`` (spine, north)
     - 18.576
     - 6,111
     - no: the spine holds the top's logic

8 Idle and full-load power
==========================

What was simulated: the top's RTL with the bank's final netlist in all four
places, in Verilator 5.046 with SAIF output, cells and SRAMs as for the
flush; power is that of ``u_bank0``.

- Full load: the top bench's workload run (``+test=workload
  +period_ns=0.909``), cycles 1,000 to 5,000 of its steady window of one
  request and one notice a cycle (1,621.2 to 5,257.2 ns). A probe bound into
  the bench ends the run at the window's cycle count.
- Idle: a harness written by the script into ``build/measure/power`` (the
  bench has no idle window): reset, initialisation, the eight credits, 200
  quiet cycles, then 4,000 cycles with no request, notice or register access
  (cycles 1,000 to 5,000 of that quiet period).

Verilator's SAIF counts from time 0, so each window is the difference of two
runs that stop at its start and its end. openroad's ``read_saif`` annotates
pins, and Verilator inlines most cell models, so each net record of the
bank's scope is put on the cell pins of that net. The timer gives clock pins
the clock's own activity over any file; those pins take their net's
simulated activity instead, so gated clocks count as gated. Power at TT with
the run's TT SPEF and ``constraints/dbp_bank.sdc`` in func. The two windows
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Window
     - Time (ns), 4,000 cycles at 0.909 ns
     - Standard cells (mW)
     - Pins annotated
   * - Full load
     - 1,621.202 to 5,257.202
     - 7.061
     - 95.5 % of 78,856
   * - Idle
     - 1,343.956 to 4,979.956
     - 5.966
     - 95.5 % of 78,856
   * - Idle over full
     -
     - 84.48 %
     -

The SRAM views carry no power (the copies under ``build/lib``), so macros
read 0 mW here. In the idle window 150 of the bank's 18,869 nets toggle: 145
clock-tree nets and the 5 SRAM clock nets. The tree to the registers runs
ungated, and its power with the flops' clock-pin power is most of the
full-load figure too. The 15 % budget needs the main tree gated in idle.

The bench ``tb/lenham_dbp_tb.sv`` changed at about 01:27; the full-load
window is from the bench as of 01:40.

9 Clock insertion and skew
==========================

Arrival of ``mesh_clk`` at every register clock pin and SRAM clock pin (clock
gates left out), propagated, from both final netlists linked flat in sta
with each level's SPEF (the bank's at ``u_bank0`` to ``u_bank3``), the
top's SDC in func, the OCV derates taken off so that the figure is the
tree's own. Skew is the spread over all sinks of all groups. The 45 ps
limit is 5 % of the 909 ps period, sign-off's bound for ASAP7 registers;
the specification states no skew target. The arrival at each group is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 30 30

   * - Corner
     - Group
     - Sinks
     - Insertion min to max (mean), ps
     - Spread, ps
   * - SS
     - top registers
     - 1,847
     - 394.0 to 441.2 (399.4)
     - 47.2
   * - SS
     - bank registers
     - 13,396
     - 348.2 to 367.2 (356.6)
     - 19.0
   * - SS
     - SRAM clock pins
     - 28
     - 371.3 to 399.5 (387.2)
     - 28.2
   * - SS
     - all
     - 15,271
     - 348.2 to 441.2
     - 93.0
   * - FF
     - top registers
     - 1,847
     - 211.7 to 239.3 (216.8)
     - 27.6
   * - FF
     - bank registers
     - 13,396
     - 190.1 to 207.1 (200.0)
     - 17.0
   * - FF
     - SRAM clock pins
     - 28
     - 207.3 to 222.8 (214.8)
     - 15.5
   * - FF
     - all
     - 15,271
     - 190.1 to 239.3
     - 49.1

The bank alone (its own SDC, clock at its port, ``MEASURE_TOP_RUN`` unset):
SS registers 208.9 to 225.7 ps, SRAM pins 232.0 to 258.0 ps, skew 49.0 ps
(FAIL); FF registers 107.1 to 122.0 ps, SRAM pins 124.3 to 137.7 ps, skew
30.6 ps (PASS).

Across the levels the top's registers are clocked 43 ps (SS mean) after the
banks' registers. The 32 flops of ``u_regs.hrdata_q``, behind the six
buffers of their useful-skew offset, are the only top sinks over 410 ps at
SS and set the maximum; without them the spread over all groups is 62 ps at
SS. Inside each level the spread is 19 ps (bank) and 47 ps (top) at SS. The
SRAM clocks arrive 31 ps after the bank registers on average, the offset of
the SRAM clock buffers.

10 Self-test
============

``make measure-selftest`` runs each script on a bad or truncated input (the
first half of the file's bytes, or a chain list with one flop too few) and
passes only when each prints a failing ``MEASURE`` line and exits non-zero.
Run at 01:55: ``measure-selftest: PASS (7 scripts refused their bad input)``.
The bad input of each script and its refusal are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Script
     - Bad input
     - Refusal
   * - ``measure_scan_chains.py``
     - bank netlist cut in half
     - parse error at the cut
   * - ``measure_scan_flush.py``
     - chain 0 listed one flop short
     - 120 wrong output bits on chain 0
   * - ``measure_slvt.py``
     - bank netlist cut in half
     - parse error at the cut
   * - ``measure_utilization.tcl``
     - bank DEF cut in half
     - ``read_def``: ODB-0421
   * - ``measure_channels.tcl``
     - top DEF cut in half
     - ``read_def``: ODB-0421
   * - ``measure_power.py``
     - bank netlist cut in half
     - Verilator build fails
   * - ``measure_clock_skew.tcl``
     - bank SS SPEF cut in half
     - ``read_spef``: syntax error

11 Not measured
===============

- The bank's layout of 00:54 and its sign-off run of 01:03: every bank
  figure here is of the layout of 23:14, on which the top is built.
- Power of the top level, and of the bank under traffic other than the
  workload's window.
- Power with the bank's RTL: the power windows use the bank's final netlist
  in all four places.
- Flat timing of data paths: the clock script reads only clock arrivals.
