=====================================================
Sign-off run 6: release run from a clean checkout
=====================================================

1 Scope
=======

One ``make signoff`` from a clean checkout of commit ``1558a35``, with
``build/`` linked to an empty folder, started at 07:26 UTC on 23 December:

::

    make -k signoff FLOW_THREADS=8 TOP_THREADS=8 TOP_SIGNOFF_JOBS=10 MEASURE_THREADS=4

It built both levels from the RTL to GDS through the post-route ECO stage,
ran the whole sign-off of ``dbp_bank`` and then of ``lenham_dbp`` with
``--record`` under ``build/signoff/LOCK``, flat timing across the levels, the
four-state reset check and every own measurement on the same layouts
(``runs/measure_3.rst``). The figures of both whole runs stand in
``runs/signoff.csv``, as the run wrote it.

A first clean run of the same kind on commit ``d5d7237`` (06:50 to 07:25)
gave the same layouts and sign-off figures, but its power measurement found
no clock-gate cell model, which nothing in the make chain built from a clean
checkout. Commit ``1558a35`` adds the model as a prerequisite of the
measurement and changes nothing else that a build reads.

2 Bank report (excerpt)
=======================

The bank's whole run ended as follows (``build/signoff/dbp_bank_full``):

::

    PASS  design       14 of 14 items passed, 51 s
    PASS  lvs          7 of 7 items passed, 87 s
    PASS  routing      6 of 6 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  parasitics   3 of 3 items passed, 235 s
    PASS  slack        54 of 54 items passed, 236 s
    PASS  bench        15 of 15 items passed, 325 s
    PASS  coverage     3 of 3 items passed, 336 s
    PASS  gatesim      24 of 24 items passed, 448 s
    PASS  drc          3 of 3 items passed, 454 s
    PASS  clocks       15 of 15 items passed, 489 s
    PASS  ir           2 of 2 items passed, 516 s
    PASS  mutants      2 of 2 items passed, 516 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dbp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Top report (excerpt)
======================

The top's whole run ended as follows (``build/signoff/lenham_dbp_full``):

::

    PASS  slack        54 of 54 items passed, 40 s
    PASS  clocks       15 of 15 items passed, 115 s
    PASS  sdc          29 of 29 items passed, 160 s
    PASS  bench        15 of 15 items passed, 162 s
    PASS  gatesim      24 of 24 items passed, 168 s
    PASS  ir           2 of 2 items passed, 213 s
    PASS  lvs          7 of 7 items passed, 248 s
    PASS  drc          3 of 3 items passed, 721 s
    PASS  mutants      2 of 2 items passed, 748 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lenham_dbp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

4 Figures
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
     - +36.0 ps
     - +30.4 ps
   * - Hold slack, FF, every mode
     - +8.3 ps
     - +11.8 ps
   * - Setup slack, SS, shift (10 ns)
     - +7,715.3 ps
     - +7,500.8 ps
   * - Static IR drop, worst rail
     - 0.35 % (limit 1 %)
     - 1.70 % (limit 2 %)
   * - Power at TT, workload
     - 19.31 mW (13.01 mW macros)
     - 81.04 mW (77.23 mW in the banks)
   * - Die
     - 82.404 x 126.36 um, 10,413 um2 (goal 10,470)
     - 183.384 x 255.96 um, 46,939 um2 (goal 47,180)
   * - Cells, synthesised / placed
     - 15,476 / 18,048
     - 6,453 / 10,407
   * - Coverage, lines / branches
     - 100 % / 100 %
     - 99.66 % / 98.94 %
   * - Mutants, all / control
     - 28 of 30 / 18 of 20
     - 29 of 30 / 17 of 20
   * - Clock skew within the level, SS
     - 21.0 ps
     - 19.4 ps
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
     - +36.0
     - +36.4
     - +29.6
     - +35.0
   * - func, FF
     - +191.8
     - +191.8
     - +11.1
     - +11.1
   * - shift, SS
     - +7,455.9
     - +7,455.9
     - +29.6
     - +35.0
   * - mbist, FF
     - +191.8
     - +191.8
     - +11.1
     - +11.1

The surviving mutants are these: at the bank, 3 (bit 30 of an event
counter's increment), 11, 95 and 103 (the write buffer's age hold-off,
design review DR-24); at the top, 21 (``u_bank1.reset_n_q`` stuck at 1 in one
stage valid, with no effect at the ports), 100 (a sampler wait count that
still reaches its bound), 108 (bank 0's request data loaded on every cycle,
read only under valid) and 110 (a signature write left out of the engine's
idle, covered by ``!bist_idle_q``).

5 Not checked here
==================

The sign-off command has no antenna rules for the kit and no LVS deck that
extracts devices; its LVS traces metal and vias to the cells' pins. Both are
stated by the command itself.
