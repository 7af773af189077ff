==================================================================
Sign-off run 9: release 1.3 run from a clean checkout, both grades
==================================================================

1 Scope
=======

One ``make signoff`` from a clean checkout of commit ``f1e32d4``, with
``build/`` linked to an empty folder, started at 02:15 UTC on 24 December
and ended after 104.0 minutes:

::

    make signoff FLOW_THREADS=6 TOP_THREADS=6 TOP_SIGNOFF_JOBS=8 GRADE_THREADS=6 GRADE_TOP_THREADS=6 GRADE_SIGNOFF_JOBS=8 MEASURE_THREADS=3 ECO_THREADS=6 ECO_SIGNOFF_JOBS=8

It built what both grades read, then ran two makes side by side: release
1.2 (release 1.1's bank and top to GDS and their whole runs, the ECO on the
top's routed database and its whole run, flat timing on the ECO layout, both
reset checks and the own measurements, ``runs/measure_5.rst`` for the
figures) and the 1.2 GHz grade (``dbp_bank_1g2`` and ``lenham_dbp_1g2`` to
GDS, their whole runs, flat timing and the own measurements,
``runs/measure_6.rst``). The whole sign-off runs took ``build/signoff/LOCK``
in turn, the grade bank's first. All five were made with ``--record``; their
figures stand in ``runs/signoff.csv`` as the run wrote them. The closure
runs that set the grade's settings are in ``runs/lenham_dbp_1g2_closure_1.rst``.
``make grade-handoff`` ran in the same build once the grade's runs had ended.

2 Verdicts
==========

::

    SIGNOFF PASS dbp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenham_dbp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lenham_dbp_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dbp_bank_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenham_dbp_1g2: 30 passed; not applicable: antenna, rebuilt, faults, record

The grade top's whole run (``build/signoff/lenham_dbp_1g2_full``) gave
these lines:

::

    signoff 1.6d: lenham_dbp_1g2 (block, asap7); logs in build/signoff/lenham_dbp_1g2_full
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  placement    4 of 4 items passed, 34 s
    PASS  frozen       4 of 4 items passed, 38 s
    PASS  crossings    5 of 5 items passed, 43 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  parasitics   3 of 3 items passed, 57 s
    PASS  electrical   19 of 19 items passed, 58 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  slack        54 of 54 items passed, 59 s
    PASS  corners      14 of 14 items passed, 62 s
    PASS  rtl          6 of 6 items passed, 68 s
    PASS  exceptions   3 of 3 items passed, 193 s
    PASS  constrained  26 of 26 items passed, 197 s
    PASS  clocks       15 of 15 items passed, 197 s
    PASS  sdc          29 of 29 items passed, 206 s
    PASS  routing      6 of 6 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 259 s
    PASS  macros       7 of 7 items passed, 281 s
    PASS  lvs          7 of 7 items passed, 292 s
    PASS  bench        15 of 15 items passed, 330 s
    PASS  power        3 of 3 items passed, 357 s
    PASS  ir           2 of 2 items passed, 410 s
    PASS  gatesim      24 of 24 items passed, 429 s
    PASS  drc          3 of 3 items passed, 998 s
    PASS  mutants      2 of 2 items passed, 1001 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lenham_dbp_1g2: 30 passed; not applicable: antenna, rebuilt, faults, record

3 Figures
=========

The main figures of the five whole runs are given in the following table
(setup at SS, hold at FF, worst of all modes; power at TT with the
workload's activity).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Drop (%)
     - Power (mW)
     - Other
   * - ``dbp_bank``
     - +38.0
     - +10.9
     - 0.25
     - 19.25
     - 15,552 synthesised cells
   * - ``lenham_dbp``
     - +32.8
     - +13.8
     - 1.74
     - 80.93
     - 6,463 synthesised cells
   * - ``lenham_dbp_eco``
     - +32.7
     - +13.8
     - 1.75
     - 80.93
     - 36 cells added, 0 moved
   * - ``dbp_bank_1g2``
     - +33.8
     - +10.7
     - 0.43
     - 21.04
     - 15,670 synthesised, 17,753 placed; ``[frozen]`` 4 of 4
   * - ``lenham_dbp_1g2``
     - +5.2
     - +14.9
     - 1.94
     - 88.65
     - 6,437 synthesised, 11,098 placed; ``[frozen]`` 4 of 4

Release 1.2's three runs give the figures of its own release run (commit
``3fb4d39``, ``runs/signoff_8.rst``) to the tenth of a picosecond.

4 Flat timing
=============

Flat timing of both grade levels from their whole runs (``make grade-flat``,
``build/flow/top_1g2/flat``):

::

    func   SS  setup all    22.2 reg    32.3 edge    22.2 port    22.2 | top     5.2 bank    33.8   hold all    17.9 reg    29.6 edge    18.4 port    17.9 | top    39.2 bank    26.3  (ps)
    func   FF  setup all   147.0 reg   373.9 edge   147.0 port   147.0 | top   140.5 bank   167.4   hold all     7.7 reg    11.3 edge     8.3 port     7.7 | top    14.9 bank    10.7  (ps)
    shift  SS  setup all  7503.0 reg  9199.3 edge  7503.0 port  7503.0 | top  7553.9 bank  7752.6   hold all    17.9 reg    29.6 edge    18.4 port    17.9 | top    39.2 bank    26.3  (ps)
    shift  FF  setup all  7735.8 reg  9540.9 edge  7735.8 port  7735.8 | top  7768.7 bank  7865.2   hold all     7.7 reg    11.3 edge     8.3 port     7.7 | top    14.9 bank    10.7  (ps)
    mbist  SS  setup all    22.2 reg    32.3 edge    22.2 port    22.2 | top     5.2 bank    33.8   hold all    17.9 reg    29.6 edge    18.4 port    17.9 | top    39.2 bank    26.3  (ps)
    mbist  FF  setup all   147.0 reg   373.9 edge   147.0 port   147.0 | top   140.5 bank   167.4   hold all     7.7 reg    11.3 edge     8.3 port     7.7 | top    14.9 bank    10.7  (ps)

::

    INFO func SS: setup all 22.2 reg 32.3 edge 22.2 port 22.2 ps; hold all 17.9 reg 29.6 edge 18.4 port 17.9 ps
    INFO func FF: setup all 147.0 reg 373.9 edge 147.0 port 147.0 ps; hold all 7.7 reg 11.3 edge 8.3 port 7.7 ps
    INFO func: capture edges 833.0 ps in the SS setup report, grade 1g2 wants 833.0 ps
    INFO shift SS: setup all 7503.0 reg 9199.3 edge 7503.0 port 7503.0 ps; hold all 17.9 reg 29.6 edge 18.4 port 17.9 ps
    INFO shift FF: setup all 7735.8 reg 9540.9 edge 7735.8 port 7735.8 ps; hold all 7.7 reg 11.3 edge 8.3 port 7.7 ps
    INFO shift: capture edges 10000.0 ps in the SS setup report, grade 1g2 wants 10000.0 ps
    INFO mbist SS: setup all 22.2 reg 32.3 edge 22.2 port 22.2 ps; hold all 17.9 reg 29.6 edge 18.4 port 17.9 ps
    INFO mbist FF: setup all 147.0 reg 373.9 edge 147.0 port 147.0 ps; hold all 7.7 reg 11.3 edge 8.3 port 7.7 ps
    INFO mbist: capture edges 833.0 ps in the SS setup report, grade 1g2 wants 833.0 ps
    MEASURE flat_setup_SS 22.2 ps 0 PASS (worst of all modes, in func)
    MEASURE flat_hold_FF 7.7 ps 0 PASS (worst of all modes, in func)
    MEASURE flat_period 833.0 ps 833 PASS (grade 1g2; shift at 10 ns)

Release 1.2's flat timing on the ECO layout (``make eco-flat``) reads
+37.9 ps setup at SS and +12.9 ps hold at FF, as in run 8.
