==========================================================
Sign-off run 5: both levels recorded, SIGNOFF PASS
==========================================================

1 Scope
=======

The whole sign-off of ``dbp_bank`` and then of ``lenham_dbp`` on the tree of
commit ``0d0d1f2`` (RTL of ``9922baf``, bench of ``566f62b``), each with
``--record``. Commands, run one after the other under ``build/signoff/LOCK``:

* ``signoff run signoff/dbp_bank.toml -j 10 --record --out build/signoff/dbp_bank_full``
  (6 min 27 s)
* ``signoff run signoff/lenham_dbp.toml -j 10 --record --out build/signoff/lenham_dbp_full``
  (19 min)

The figures of both runs stand in ``runs/signoff.csv``.

2 Change since run 4
====================

Run 4 of the bank failed only on two pending rows with nothing left under
them: the extended bench caught 28 of 30 drawn mutants (bar 26) and the
record was written by that run. The rows were removed; nothing else changed.

3 Bank report (excerpt)
=======================

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    7 of 7 items passed, 25 s
  PASS  grid         7 of 7 items passed, 32 s
  PASS  design       14 of 14 items passed, 36 s
  PASS  lvs          7 of 7 items passed, 69 s
  PASS  equiv        6 of 6 items passed, 88 s
  PASS  parasitics   3 of 3 items passed, 96 s
  PASS  electrical   19 of 19 items passed, 96 s
  PASS  slack        54 of 54 items passed, 96 s
  PASS  corners      14 of 14 items passed, 96 s
  PASS  placement    4 of 4 items passed, 163 s
  PASS  routing      6 of 6 items passed, 246 s
  PASS  macros       11 of 11 items passed, 248 s
  PASS  coverage     3 of 3 items passed, 256 s
  PASS  bench        13 of 13 items passed, 282 s
  PASS  rtl          6 of 6 items passed, 286 s
  PASS  crossings    4 of 4 items passed, 295 s
  PASS  gatesim      20 of 20 items passed, 329 s
  PASS  exceptions   3 of 3 items passed, 329 s
  PASS  clocks       15 of 15 items passed, 330 s
  PASS  constrained  26 of 26 items passed, 330 s
  PASS  sdc          29 of 29 items passed, 331 s
  PASS  drc          3 of 3 items passed, 335 s
  PASS  power        3 of 3 items passed, 350 s
  PASS  ir           2 of 2 items passed, 378 s
  PASS  mutants      2 of 2 items passed, 382 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_req_per_kcycle=1000 bench_ntc_per_kcycle=1000 bench_cycles=20226 bench_pred_latency_cycles=7 bench_mbist_cycles=5912 synth_cells=15271 die_area
  SIGNOFF PASS dbp_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

4 Top report (excerpt)
======================

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 18 s
  PASS  structure    7 of 7 items passed, 19 s
  PASS  design       14 of 14 items passed, 23 s
  PASS  equiv        6 of 6 items passed, 31 s
  PASS  parasitics   3 of 3 items passed, 32 s
  PASS  electrical   19 of 19 items passed, 32 s
  PASS  slack        54 of 54 items passed, 32 s
  PASS  corners      14 of 14 items passed, 33 s
  PASS  crossings    5 of 5 items passed, 40 s
  PASS  rtl          6 of 6 items passed, 42 s
  PASS  placement    4 of 4 items passed, 43 s
  PASS  grid         7 of 7 items passed, 86 s
  PASS  clocks       15 of 15 items passed, 99 s
  PASS  constrained  26 of 26 items passed, 105 s
  PASS  exceptions   3 of 3 items passed, 106 s
  PASS  bench        13 of 13 items passed, 125 s
  PASS  sdc          29 of 29 items passed, 131 s
  PASS  macros       7 of 7 items passed, 137 s
  PASS  routing      6 of 6 items passed, 138 s
  PASS  gatesim      20 of 20 items passed, 139 s
  PASS  power        3 of 3 items passed, 152 s
  PASS  coverage     3 of 3 items passed, 173 s
  PASS  ir           2 of 2 items passed, 179 s
  PASS  lvs          7 of 7 items passed, 213 s
  PASS  drc          3 of 3 items passed, 649 s
  PASS  mutants      2 of 2 items passed, 744 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_req_per_kcycle=1000 bench_ntc_per_kcycle=1000 bench_cycles=20226 bench_pred_latency_cycles=7 bench_mbist_cycles=5912 synth_cells=6403 die_area_
  SIGNOFF PASS lenham_dbp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

5 Figures
=========

The main figures of the two runs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dbp_bank``
     - ``lenham_dbp``
   * - Worst setup slack, SS (func, mbist)
     - +41.3 ps
     - +19.2 ps
   * - Worst hold slack, FF
     - +9.9 ps
     - +11.2 ps
   * - Static drop, worst rail (limit)
     - 0.40% (1%)
     - 1.89% (2%)
   * - Power, TT, workload
     - 19.76 mW (13.01 mW macros)
     - 83.46 mW
   * - Cells synthesised, placed
     - 15,271, 17,913
     - 6,403, 10,428
   * - Die
     - 77.71 x 126.36 um
     - 173.99 x 255.96 um
   * - Mutants caught, all / control
     - 28 of 30 / 20 of 20
     - 26 of 30 / 16 of 20
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.5% / 98.7%

6 Not covered by these runs
===========================

The project's own measurements (``runs/measure_1.rst``) were taken on the
layouts of run 3; idle power (84.5% against 15%), partition utilization
(55.5% against 52%) and skew across the levels (93.0 ps at SS) stay open in
``signoff/pending``. Two bank mutants survive: bit 30 of an event counter's
increment (a 32-bit counter that no short run fills) and the write buffer's
two-cycle age hold-off, which an earlier analysis showed the design does not
need, so its inversion changes no output that a test can reach.
