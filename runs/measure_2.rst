==============================================================
Measurements 2: whole-block power on one pair of final layouts
==============================================================

1 Scope
=======

The project's own figures on the final layouts of both levels: scan chains,
scan shift flush, SLVT share, partition utilization, channel widths, idle
over full-load standard-cell power, and clock insertion and skew across the
levels. Every figure of one run of ``make measure`` is read from one pair of
whole sign-off runs, one of ``dbp_bank`` and one of ``lenham_dbp``.

Power is measured for the whole block: the top's final netlist with the
bank's final netlist in all four places, against the Lenham-DBP
implementation specification, Targets (idle standard-cell power at most 15%
of full load). ``runs/measure_1.rst`` measured one bank under the top's RTL.

2 Runs measured
===============

Two pairs of runs were measured, each copied out of ``build/signoff`` before
a later run emptied it. The following table gives both.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pair
     - ``dbp_bank`` run
     - ``lenham_dbp`` run
     - RTL and copy measured
   * - Before the root gates
     - run of 02:48 on the layout of 00:54, ``SIGNOFF PASS``
     - run of 02:55 on the layout of 01:03, ``SIGNOFF PASS``
     - RTL of ``9922baf``; ``build/measure_dev/runs``
   * - With the root gates
     - run of 05:47 on the layout of 05:16, ``SIGNOFF PASS``
     - run of 06:01 on the layout of 05:40, ``SIGNOFF FAIL``
     - RTL as committed in ``498a3ef`` (bank root gates, ``pwr_wake``,
       registered AHB-Lite read); ``build/measure_dev/runs_0601``

The RTL of each pair is the commit whose ``rtl/`` files have the sha256 that
the runs' ``report.json`` lists. The top's run of 06:01 fails ``levels``
(``rtl/bank/dbp_mbist.sv`` changed after the bank's run), ``record`` (die
area and power against ``runs/signoff.csv``) and ``mutants``; its layout and
parasitics are complete, and the pair check below passes.

3 Commands
==========

Each pair was measured by one command, at ``MEASURE_THREADS=4``:

::

   make measure MEASURE_BANK_RUN=build/measure_dev/runs/dbp_bank_full \
                MEASURE_TOP_RUN=build/measure_dev/runs/lenham_dbp_full \
                MEASURE_OUT=build/measure_dev/out_0248 MEASURE_THREADS=4
   make measure MEASURE_BANK_RUN=build/measure_dev/runs_0601/dbp_bank_full \
                MEASURE_TOP_RUN=build/measure_dev/runs_0601/lenham_dbp_full \
                MEASURE_OUT=build/measure_dev/out_0601 MEASURE_THREADS=4

The first ran for 1,106 s and the second for 1,076 s; ``measure-power``
took 717 s of the second, most of it the Verilator builds of its two
benches. The second command was run again at commit ``8b18e88``, with no
measurement input changed, and gave the same figures in 568 s: the builds
in ``MEASURE_OUT/power`` were still current for their sources and were
kept. Section 5 shows that run. Each
target prints one line ``MEASURE name value unit limit PASS|FAIL`` and
keeps its log as ``MEASURE_OUT/NAME.log``. The targets, their scripts and
tools are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Target
     - Script
     - Tool
   * - ``measure-pair``
     - ``scripts/measure_runs.py``
     - Python, on both runs' ``report.json``
   * - ``measure-chains-bank``, ``-top``
     - ``scripts/measure_scan_chains.py``
     - Python, on the final netlist
   * - ``measure-flush-bank``, ``-top``
     - ``scripts/measure_scan_flush.py``
     - Verilator 5.046
   * - ``measure-slvt-bank``, ``-top``
     - ``scripts/measure_slvt.py``
     - Python, on the final netlist
   * - ``measure-utilization``
     - ``scripts/measure_utilization.tcl``
     - openroad, bank DEF
   * - ``measure-channels``
     - ``scripts/measure_channels.tcl``
     - openroad, top DEF with the bank LEF that the top's run read
   * - ``measure-power``
     - ``scripts/measure_power.py``, ``scripts/measure_power.tcl``
     - Verilator 5.046 (SAIF), OpenSTA 3.1.0
   * - ``measure-skew-ss``, ``-ff``
     - ``scripts/measure_clock_skew.tcl``
     - OpenSTA, both final netlists with their SPEFs
   * - ``measure-selftest``
     - every script on a bad or truncated input
     - as above

``make measure`` runs ``measure-pair`` first and stops when it fails. It
then runs every other target, each with its own verdict, and writes
``MEASURE_OUT/summary.txt`` (``scripts/measure_summary.py``): the commit,
the measurement inputs changed against it, both run folders with their
sign-off verdicts, the command and its run time, every ``MEASURE`` line and
the power by level. It fails when any line is not ``PASS``.

Section 5 is generated from the second pair's summary, with the first
pair's power beside it, by

::

   make measure-record MEASURE_OUT=build/measure_dev/out_0601 \
                       MEASURE_EARLIER=build/measure_dev/out_0248/summary.txt

To refresh this record on later layouts, run ``make measure`` on their pair
and ``make measure-record`` with its ``MEASURE_OUT``; only section 5 is
rewritten.

4 One pair of layouts
=====================

Each whole sign-off run lists in its ``report.json`` the sha256 of every
input that it read. ``measure-pair`` takes the two runs only when both hold:

- the bank GDS that the top's run read has the sha256 of the bank GDS that
  the bank's run read, so the top was judged on that bank's layout;
- the bank LEF that the top's run kept, ``macros/dbp_bank/signoff_view.lef``
  with its macro renamed back to ``dbp_bank``, has the sha256 that the top's
  run lists for ``build/flow/bank/abstract/dbp_bank.lef``.

The LEF so recovered is written as ``MEASURE_OUT/runs/dbp_bank.lef`` and
read by ``measure-channels``, so no measurement reads ``build/flow``. The
check also prints whether the top's run read the bank run's own
``report.json``; that line does not decide. The layout flow's own stage
stamps (``build/flow/top/1_floorplan.sum``, ``gds.sum``) are not used: they
describe the last layout in ``build/flow``, and at 06:50 ``gds.sum`` already
listed a later bank GDS (``72b6cd80a44f...``) than the pair with the root
gates.

The sums of both pairs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pair
     - Bank GDS, both runs
     - Bank LEF, top's run
     - Bank report, top's run
   * - Before the root gates
     - ``1857705267e2...``
     - ``053504b8de85...``
     - equal to the bank run's (``a940d54bfd09...``)
   * - With the root gates
     - ``aac75357690b...``
     - ``65e6bd8645f1...``
     - equal to the bank run's (``c6f3ec66ffdb...``)

The top's run of 02:55 with the bank's run of the previous layout (the copy
of ``runs/measure_1.rst``, bank GDS ``8d34521e6a27...``) gives
``MEASURE layout_pair 1 mismatches 0 FAIL (the top was judged on another
bank GDS)``.

5 Results
=========

.. figures begin

.. Generated by scripts/measure_record.py from the summary file; edit the generator, not this part.

Both levels were read from these runs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Value
   * - Commit
     - ``8b18e881a027c33f6f5e94a12f4e1f2c8b4f8670``
   * - Measurement inputs changed against it
     - none
   * - ``dbp_bank`` run
     - ``build/measure_dev/runs_0601/dbp_bank_full``, sign-off PASS
   * - ``lenham_dbp`` run
     - ``build/measure_dev/runs_0601/lenham_dbp_full``, sign-off FAIL
   * - Command
     - ``make measure MEASURE_BANK_RUN=build/measure_dev/runs_0601/dbp_bank_full MEASURE_TOP_RUN=build/measure_dev/runs_0601/lenham_dbp_full MEASURE_OUT=build/measure_dev/out_0601 MEASURE_THREADS=4``
   * - Run time
     - 568 s
   * - Summary written
     - 2026-12-23 07:03 UTC

Each make target gave the following line:

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 10 22

   * - Measurement
     - Figure
     - Limit
     - Verdict
     - Target
   * - Runs on one bank layout
     - 0 mismatches
     - 0 mismatches
     - PASS
     - ``measure-pair``
   * - Longest scan chain, bank
     - 419 flops
     - 500 flops
     - PASS
     - ``measure-chains-bank``
   * - Longest scan chain, top (through the banks)
     - 419 flops
     - 500 flops
     - PASS
     - ``measure-chains-top``
   * - Flush faults, bank
     - 0 faults
     - 0 faults
     - PASS
     - ``measure-flush-bank``
   * - Flush faults, top
     - 0 faults
     - 0 faults
     - PASS
     - ``measure-flush-top``
   * - SLVT share, bank
     - 2.00 %
     - 35 %
     - PASS
     - ``measure-slvt-bank``
   * - SLVT share, top
     - 5.73 %
     - 35 %
     - PASS
     - ``measure-slvt-top``
   * - Partition utilization, bank
     - 51.74 %
     - 52 %
     - PASS
     - ``measure-utilization``
   * - Widest channel between stacked banks
     - 3.240 um
     - 10 um
     - PASS
     - ``measure-channels``
   * - Idle over full-load standard-cell power, whole block
     - 4.10 %
     - 15 %
     - PASS
     - ``measure-power``
   * - Clock skew across levels, SS
     - 45.4 ps
     - 45 ps
     - FAIL
     - ``measure-skew-ss``
   * - Clock skew across levels, FF
     - 31.7 ps
     - 45 ps
     - PASS
     - ``measure-skew-ff``

Standard-cell power at TT by level, from ``measure-power``, beside the same figure on the earlier runs (``build/measure_dev/runs/dbp_bank_full`` and ``build/measure_dev/runs/lenham_dbp_full``, commit ``1d187b9``):

.. list-table::
   :header-rows: 1
   :widths: 24 17 17 19 23

   * - Level
     - Full load (mW)
     - Idle (mW)
     - Idle over full load
     - Earlier runs, idle over full load
   * - top, own cells
     - 4.451
     - 1.152
     - 25.89 %
     - 47.16 %
   * - u_bank0
     - 7.207
     - 0.053
     - 0.74 %
     - 83.69 %
   * - u_bank1
     - 7.224
     - 0.053
     - 0.74 %
     - 83.60 %
   * - u_bank2
     - 7.213
     - 0.053
     - 0.74 %
     - 83.74 %
   * - u_bank3
     - 7.218
     - 0.053
     - 0.74 %
     - 83.56 %
   * - whole block
     - 33.313
     - 1.365
     - 4.10 %
     - 78.24 %

.. figures end

6 Power method
==============

What was simulated: the top's final netlist and the bank's final netlist
(``layout/final.v`` of each run) in Verilator 5.046 with SAIF output. Kit
combinational cells come from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``,
flops and latches from small models written from their Liberty functions
(``scripts/measure_cells.py``), the clock gate ``ICGx1_ASAP7_75t_R`` from the
bench's own cell model (``CELL_MODELS`` of ``tb/bench.mk``), and the SRAMs
from ``tb/macros``. The cell and SRAM models are not traced; every figure
comes from the nets of the two netlists. The bank's code is built once for
its four instances.

- Full load: the top bench's workload run (``+test=workload
  +period_ns=0.909``), cycles 1,000 to 11,000 of its steady window of one
  request and one notice a cycle. A probe bound into the bench stops the run
  at the window's cycle count and counts 10,000 accepted requests and 10,000
  notices in the 10,000 cycles, in both pairs. The check fails under 90%.
- Idle: a harness written by the script from the top netlist's ports. It
  applies reset, waits for the initialisation and the eight credits, writes
  ``CTRL`` = ``0x3C1`` (the workload's value) and reads it back, reads
  ``STATUS`` with ``INIT_DONE`` and ``CREDITS_GRANTED`` set, waits 200 quiet
  cycles and then measures 10,000 cycles with no request, notice or
  register access. The harness stops with an error if ``ntc_credit`` or
  ``pred_valid`` rises, ``req_ready`` falls or ``ahb_hreadyout`` falls in
  the window. Every other input is held at 0.

Verilator's SAIF counts from time 0, so each window is the difference of
two runs that stop at its start and its end. OpenSTA's ``read_saif``
annotates pins, so each net record of a level is copied onto the cell pins
of that net. Power comes from one OpenSTA session per window: both netlists
linked flat, the top's TT SPEF at the top and the bank's TT SPEF at each
``u_bankN``, TT Liberty of all three Vt, ``constraints/lenham_dbp.sdc`` in
func. The figure is therefore TT with the workload's activity.

The timer gives every pin of a clock network the clock's own activity and
keeps it over the SAIF figures and over ``set_power_activity``: on a clock
buffer pin a setting of 0 left its power unchanged. Gated clocks would then
run in idle. The script therefore reads the SDC with its port delays taken
before the tree (``clock_tree_built`` 0), replaces ``mesh_clk`` by a virtual
clock of the same period and only then reads the SAIF, so that every clock
pin takes its simulated activity. A pin that still takes the clock's
activity fails the run.

The SRAM views carry no power (the copies under ``build/lib``), so macros
read 0 mW. Their outputs have no function in the views, and the 320 pins a
bank on SRAM read-data nets take no activity; with them 99.6% of a bank's
pins and 100.0% of the top's are annotated. A level under 95% fails.

7 Power by level
================

Before the root gates the register trees ran in idle: in the idle window
108 of a bank's 18,388 nets toggled, every one a clock net, and a bank drew
5.805 mW against 6.93 to 6.95 mW at full load. The whole block drew 78.24%
of its full load.

With the root gates 10 of a bank's 18,431 nets toggle in idle: the bank's
clock pin, the net into ``u_root_gate`` and the branch of eight buffers to
``root_en_q``. A bank then draws 0.053 mW, 0.74% of its full load. In the top 95 of 11,265 nets toggle in idle, all of them clock nets
(136 before), and the top draws 1.152 mW, 25.89% of its 4.451 mW. The whole
block draws 1.365 mW in idle against 33.313 mW at full load, 4.10% against
the limit of 15%. The plan's estimate was about 1 mW of 32 mW (3%), with
4 mW for the top at full load.

Full load rose from 32.589 mW to 33.313 mW: each bank by about 0.27 mW,
while the top fell by 0.38 mW.

8 Self-test
===========

``make measure-selftest`` runs each script on a bad or truncated input and
passes only when each prints a failing ``MEASURE`` line and exits non-zero.
Run at 06:09 on the first pair with the first ten cases, and at 07:12 on
the second with all twelve:
``measure-selftest: PASS (12 bad inputs refused)``. The cases are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Script
     - Bad input
     - Refusal
   * - ``measure_runs.py``
     - bank ``report.json`` with one digit of the GDS sha256 changed
     - 1 mismatch: the top was judged on another bank GDS
   * - ``measure_scan_chains.py``
     - bank netlist cut in half
     - parse error at the cut
   * - ``measure_scan_flush.py``
     - chain 0 listed one flop short
     - 120 (first pair) and 121 (second) wrong output bits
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
     - top netlist cut in half
     - parse error at the cut, before any build
   * - ``measure_power.py``
     - bank run without ``parasitics/TT.spef``
     - no file
   * - ``measure_power.py --window``
     - an idle SAIF given as both ends of the window
     - empty window
   * - ``measure_power.py --window``
     - two idle SAIF files with records of the top and ``u_bank0`` alone
     - no net record for ``u_bank1``, ``u_bank2``, ``u_bank3``
   * - ``measure_clock_skew.tcl``
     - bank SS SPEF cut in half
     - ``read_spef``: syntax error
   * - ``measure_summary.py``
     - a log with no ``MEASURE`` line
     - a failing line for that target

9 Not measured
==============

- Power at SS or FF, and power of the SRAMs: the figures are TT standard-cell
  power only.
- Idle with ``CTRL.ENABLE`` at 0, or with the sampler, counters or
  registers in other states than those the idle harness leaves.
- The bench's other runs as activity: full load is the workload's steady
  window alone.
- Self-test cases that need a whole simulation or timer session: the
  full-load window's traffic check (90% of cycles) and the 95% pin
  annotation check exist in the script but were not run on a bad input.
