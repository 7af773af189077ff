=====================================================
Sign-off run 7: release 1.1 run from a clean checkout
=====================================================

1 Scope
=======

One ``make signoff`` from a clean checkout of commit ``dfea657``, with
``build/`` linked to an empty folder, started at 12:58 UTC on 23 December
and ended after 40.8 minutes:

::

    make -k signoff FLOW_THREADS=8 TOP_THREADS=8 TOP_SIGNOFF_JOBS=10 MEASURE_THREADS=4

It built both levels from the RTL (without the write buffer's age hold-off,
design review DR-24) to GDS through the post-route ECO stage, ran the whole
sign-off of ``dbp_bank`` and then of ``lenham_dbp`` with ``--record``, flat
timing across the levels, the four-state reset check and every own
measurement on the same layouts (``runs/measure_4.rst``). The figures of
both whole runs stand in ``runs/signoff.csv``, as the run wrote it. Two
earlier clean runs failed; sections 2 and 3 give their failing lines, cause
and fix.

2 Failed attempt on commit 704252f
==================================

The first clean run of the same command on commit ``704252f`` (the RTL
without the age hold-off) started at 08:49 UTC and ended after 36.7 minutes.
Both levels reached GDS. The bank's whole run failed one check:

::

    FAIL  electrical   16 of 19 items passed, 314 s
            fail slew/func/SS: 8 pins over; worst rebuffer2122/A 0.3611 ns (at most 0.32), rebuffer183/A 0.361 ns (at most 0.32)
            fail slew/shift/SS: 8 pins over; worst rebuffer2122/A 0.3611 ns (at most 0.32), rebuffer183/A 0.361 ns (at most 0.32)
            fail slew/mbist/SS: 8 pins over; worst rebuffer2122/A 0.3611 ns (at most 0.32), rebuffer183/A 0.361 ns (at most 0.32)
    SIGNOFF FAIL dbp_bank (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole run passed every check but ``levels``, which reads the
bank's verdict. Flat timing (+31.9 ps setup at SS, +11.7 ps hold at FF) and
every own measurement passed on those layouts (utilization 51.67%, skew
across the levels 35.1 ps at SS and 27.0 ps at FF, idle power 3.82%).

Cause. The eight pins are one net: an ``INVx1`` driven by the port
``tst_scan_en`` with 17.8 fF of wire to seven inverters across the bank
(22 to 24 fF in all). The timing-driven global placement had buffered the
port's 3,344 scan enable pins before the scan step moved the flops to the
enable tree's leaves. The chain it left drove the nine clock gates' test
enables and, for the rest, nothing; later area recovery shrank its cells.
The port is under case analysis in every mode, so the flow's timer computed
no slew on the net and its electrical reports showed nothing, while the
sign-off command judges slew on every net. Release 1.0 had the same chain at
271 ps, under the limit by chance.

Fix (commit ``83a8cdf``). The port's net is held (do-not-touch) from the
first placement, and the enable tree's buffers and nets once built; every
stage repeats its electrical report with the static test pins free. Run on
the failed attempt's final database, that report lists the same eight pins
(365.7 ps against 320 ps); on the fixed flow it lists none at any stage.

Two side effects were found and fixed in the same commit. Without the
chain, the SRAM clock buffers took other feeds, and one on a level-3 net
delayed 190 registers by 30 ps (bank skew 43.8 ps at SS); the feed is now
chosen by the spread over all registers and the balanced SRAM pins (21.8 ps
in the release run's bank). And the bank, without the hold-off's flops
and the dead chain, routed at 51.42% of the 82.404 um outline; 1,524 sites
(82.296 um) bring it to 51.82%.

The following table compares the failed run with the release run (sign-off
figures and own measurements).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``704252f`` (failed)
     - ``83a8cdf`` (release)
   * - Bank slew over the limit at SS
     - 8 pins, worst 361.1 ps (limit 320)
     - none
   * - Top slew over the limit at SS
     - none
     - none
   * - Bank setup / hold
     - +32.0 / +10.2 ps
     - +38.0 / +10.9 ps
   * - Top setup / hold
     - +44.5 / +13.2 ps
     - +29.8 / +10.6 ps
   * - Partition utilization
     - 51.67% (82.404 um)
     - 51.82% (82.296 um)
   * - Skew across the levels, SS / FF
     - 35.1 / 27.0 ps
     - 35.4 / 24.4 ps

3 Failed attempt on commit 83a8cdf
==================================

The second clean run (12:32 to 12:58 UTC, stopped after the top's whole
run) gave SIGNOFF PASS at ``dbp_bank`` (28 checks; setup +38.0 ps at SS,
hold +10.9 ps at FF, no slew over the limit) and failed the top's
electrical check:

::

    fail slew/mbist/SS: 32 pins over; worst u_bank1/tst_scan_en 1.362 ns (at most 0.1725), u_bank0/tst_scan_en 1.36 ns (at most 0.1725)
    SIGNOFF FAIL lenham_dbp (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Cause. The enable tree marked the port's net do-not-touch at both levels.
At the top that net also drives the four banks' ``tst_scan_en`` pins and
nine clock gates, and repair buffered it in release 1.0 (worst slew on the
top 0.13 ns). Held, it was left to the pin's driver. The flow's new report
with the test pins free listed the 33 pins at every top stage from the
clock tree on (``8_final_electrical_test_pins_free.txt``); the flow reports
and does not stop on it.

Fix (commit ``dfea657``). The port's net keeps the hold it had before the
tree was built: held at the bank from the first placement, free at the top.
The bank's database is unchanged by it.

4 Bank report (excerpt)
=======================

The bank's whole run ended as follows (``build/signoff/dbp_bank_full``):

::

    PASS  power        3 of 3 items passed, 345 s
    PASS  exceptions   3 of 3 items passed, 400 s
    PASS  constrained  26 of 26 items passed, 400 s
    PASS  clocks       15 of 15 items passed, 400 s
    PASS  sdc          29 of 29 items passed, 400 s
    PASS  bench        15 of 15 items passed, 426 s
    PASS  coverage     3 of 3 items passed, 430 s
    PASS  drc          3 of 3 items passed, 433 s
    PASS  gatesim      24 of 24 items passed, 434 s
    PASS  ir           2 of 2 items passed, 471 s
    PASS  mutants      2 of 2 items passed, 492 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dbp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

5 Top report (excerpt)
======================

The top's whole run ended as follows (``build/signoff/lenham_dbp_full``):

::

    PASS  coverage     3 of 3 items passed, 162 s
    PASS  routing      6 of 6 items passed, 166 s
    PASS  gatesim      24 of 24 items passed, 168 s
    PASS  power        3 of 3 items passed, 183 s
    PASS  ir           2 of 2 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 245 s
    PASS  drc          3 of 3 items passed, 659 s
    PASS  mutants      2 of 2 items passed, 701 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lenham_dbp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

6 Figures
=========

The main figures of both levels are given in the following table (from each
run's ``report.json``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dbp_bank``
     - ``lenham_dbp``
   * - Setup slack, SS, func and mbist
     - +38.0 ps
     - +29.8 ps
   * - Hold slack, FF, every mode
     - +10.9 ps
     - +10.6 ps
   * - Setup slack, SS, shift (10 ns)
     - +7,729.5 ps
     - +7,504.8 ps
   * - Static IR drop, worst rail
     - 0.25 % (limit 1 %)
     - 1.74 % (limit 2 %)
   * - Power at TT, workload
     - 19.25 mW (13.01 mW macros)
     - 80.92 mW (77.01 mW in the banks)
   * - Die
     - 82.296 x 126.36 um, 10,399 um2 (goal 10,470)
     - 183.168 x 255.96 um, 46,884 um2 (goal 47,180)
   * - Cells, synthesised / placed
     - 15,552 / 17,962
     - 6,463 / 10,688
   * - Coverage, lines / branches
     - 100 % / 100 %
     - 99.66 % / 98.94 %
   * - Mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 17 of 20
   * - Clock skew within the level, SS
     - 21.8 ps
     - 15.3 ps
   * - Prediction latency, bench
     - 7 cycles
     - 7 cycles
   * - Memory test, bench
     - 5,912 cycles
     - 5,912 cycles

Flat timing across the levels (``make top-flat``, both sign-off netlists
with their parasitics) is given in the following table, in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode and corner
     - Setup, all paths
     - Setup, port paths
     - Hold, all paths
     - Hold, port paths
   * - func, SS
     - +37.9
     - +40.1
     - +22.6
     - +22.6
   * - func, FF
     - +199.8
     - +199.8
     - +10.6
     - +15.6
   * - shift, SS
     - +7,442.8
     - +7,442.8
     - +22.6
     - +22.6
   * - mbist, FF
     - +199.8
     - +199.8
     - +10.6
     - +15.6

The surviving mutants are these: at the bank, 3 (bit 30 of an event
counter's increment, reached only by the own build's ``counter_carry``
preset) and 29 (``op_fire && op_kind_q == OP_WRITE`` stuck at 1 in the
write buffer's in-operation flag: an entry is freed before its write lands).
Mutant 29 shows at no port in the sign-off runs; built into the own bench,
its ``idle_bursts`` run gives 2 stale counter rows at the bypass probe and
ends in BENCH FAIL (the mutant's RTL built by hand from the line named, not
by a make target). At the top, 3 (the write buffer's in-operation flag of
every bank), 22 (``u_bank1.reset_n_q`` stuck at 1 in one stage valid), 100
(a sampler wait count that still reaches its bound), 108 (bank 0's request
data loaded on every cycle, read only under valid) and 110 (a signature
write left out of the engine's idle).

7 Not checked here
==================

The sign-off command has no antenna rules for the kit and no LVS deck that
extracts devices; its LVS traces metal and vias to the cells' pins. Both are
stated by the command itself.
