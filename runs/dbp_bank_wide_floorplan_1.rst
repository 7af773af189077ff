===========================================================================
Release 1.7, floorplan runs: the two macro arrangements of dbp_bank_wide
===========================================================================

1 Scope
=======

This record gives the runs that chose the wide bank's macro arrangement
(plan section 23.4): both arrangements placed and taken through global
route on the same RTL, constraints and stages, and compared by wire length,
worst paths, congestion and the SRAM path group, and the first whole runs
of the derivative. The comparison ran on the stages and settings that
commit ``af3532b`` holds (the north edge's row left out, plan section 23.6;
the wide bank's RTL from the four-patch copy ``build/grade/tree_wide``), by
``make wide-bank-arrangements`` (6 threads a stage), which takes the
derivative's own arrangement through placement in ``build/flow/bank_wide``
and the other through global route in ``build/flow/bank_wide_a``; the
derivative's own then went on by ``make wide-bank-gds wide-bank-route``
(8 threads) and ``make wide-top-gds`` (8 threads), and both whole runs by
``make wide-bank-signoff-run`` and ``wide-top-signoff-run`` (-j 8, without
``--record``, section 6). Figures are the
stages' own: placement with ideal clocks and estimated wires, global route
with the built tree and global-route parasitics, setup at SS and hold at
FF in func. Every later build of either arrangement from the same inputs
gave the same figures: the stages are deterministic at pinned thread
counts.

2 The arrangements
==================

Both keep the rules of plan section 23.4: macros in MY, pin edges east, the
two signature macros (``u_sig_ram0``, ``u_sig_ram1``) stacked and centred
in the outer column at the west edge, 18 um channels in front of every pin
edge, the counter macro and both sampler macros in the two columns nearest
the spine edge. They differ in the order of those two columns.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Arrangement
     - Columns, west to east
     - Macro x (um)
     - Macro y (um)
   * - ``wide_a``
     - signatures; counter; samplers
     - 0.000; 34.722; 69.444
     - 1.104, 43.200; 22.176 (centred); 0.000, 33.792 (flush south)
   * - ``wide_b``
     - signatures; samplers; counter
     - 0.000; 34.722; 61.128
     - 1.104, 43.200; 0.000, 33.792 (flush south); 22.176 (centred)

The sampler column, two 128x64 macros of 33.75 um on whole rows, would
leave 9.45 um gaps centred, a narrow gap whose rows hold cells; it stands
flush with the south edge and leaves a channel of 18.9 um to the north.
The logic east of the last column is 44.83 um wide in ``wide_a`` and
44.79 um in ``wide_b``.

Pictures at placement: ``doc/figures/dbp_bank_wide_a_placed.png`` and
``doc/figures/dbp_bank_wide_b_placed.png``. The congestion maps, the
placed cells with each congested gcell of the global route's reports
before and after its repair marked (``make wide-congestion-pictures``,
``scripts/congestion_picture.py``): ``doc/figures/dbp_bank_wide_a_congestion.png``
and ``doc/figures/dbp_bank_wide_b_congestion.png``.

3 Comparison
============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``wide_a``
     - ``wide_b``
   * - Placement: half-perimeter wire length
     - 119,335.9 um
     - 124,219.6 um (+4.1%)
   * - Placement: worst setup at SS (ideal clocks)
     - +58.6 ps, ``u_counter_engine.dec_row_q[1]`` to
       ``u_counter_engine.wb_data_q[2][22]``
     - +47.5 ps, ``s3_sig_q[6]`` to ``prd_code_q[1]``
   * - Placement: SRAM path group at SS
     - +219.1 ps
     - +217.9 ps
   * - Global route: worst setup at SS
     - +30.8 ps, ``u_event_counters.count_q[6][0]`` to ``count_q[6][31]``
     - +35.1 ps, ``s3_sig_q[5]`` to ``prd_code_q[1]``
   * - Global route: worst hold at FF
     - +12.2 ps
     - +10.2 ps
   * - Global route: SRAM path group, setup at SS / hold at FF
     - +113.1 / +20.5 ps
     - +123.9 / +20.7 ps
   * - Global route: gcell edges over the adjusted capacity, before / after
       the stage's repair (the router's count, all with free tracks; one
       0.57 um gcell a report entry)
     - 14 / 6: before repair at x 68.97 to 77.52 um, y 38.76 to 53.01 um,
       two on the sampler column's west edge and the rest inside its east
       (pin) edge; after repair x 75.81 to 77.52 um, y 37.62 to 57.00 um
     - 6 / 1: before repair five at x 60.42 to 62.70 um, y 30.21 to
       36.48 um, across the counter macro's west edge (61.13 um), and one at
       x 77.52 um, y 29.64 um, on its east (pin) edge; after repair one at
       (60.42, 35.34) um
   * - Clock tree at SS: insertion mean, skew
     - 320.9 ps, 25.2 ps
     - 330.6 ps, 21.0 ps
   * - Standard cells, utilization (cells, taps, macros)
     - 17,982, 51.0%
     - 18,005, 51.1%

4 Choice
========

``wide_b`` is the derivative's arrangement (``bank_arrangement`` in the
wide column of ``flow/common/grade.tcl``). At global route it keeps 4.3 ps
more setup slack and 10.8 ps more on the SRAM path group, has fewer
congested gcell edges (6 against 14 before repair, 1 against 6 after), and
4.2 ps less skew in its tree, for 4.1% more wire. Its worst path is the
prediction path, from the sampled signature register to the prediction
code register next to the spine edge, where the counter macro now stands;
``wide_a``'s is the 32-bit increment of an event counter, which the
arrangement does not shorten. The first development runs of the
derivative had taken ``wide_a`` (section 5).

5 Runs before the choice
========================

The first runs placed ``wide_a`` with the bank's rows up to its north edge
and the RTL of release 1.6's copy (``build/grade/tree_r1``, metal revision
1), from the tree of commit ``3a47dcb`` with the working changes of commit
``00a443c``. The bank's whole run (``make wide-bank-signoff-run``, -j 6,
without ``--record``) passed every check but ``record``: +52.1 ps setup at
SS, +11.3 ps hold at FF, 0.376% static drop. The top's whole run
(``make wide-top-signoff-run``, -j 8) read +45.2 ps and +14.1 ps, static
drop 1.50% on VDD and 1.48% on VSS, and failed four checks:

- ``rtl`` and ``gatesim``: the layout's ``REVISION`` read 1 against the
  derivative's RTL and bench at 0 (the four-patch copy at metal revision 0
  had been written meanwhile); the bench's written 0 refused the netlists
  ("REVISION after reset read 0x00000001, expected 0x00000000").
- ``drc``: 964 markers of rule V1.S.1 (V1 cuts under 27 nm apart on
  neighbouring M2 tracks, not aligned) along y = 86.40 um, where the north
  banks abut the south banks: both banks' edge rails and their M1-M2 via
  arrays lay on one line, their cuts interleaved. The bank's rows now stop
  one row under its north edge at wide (``bank_north_cut_rows``), so the
  south bank's last rail lies 0.27 um under the north bank's first, as
  inside a bank.
- ``levels``: the bank's report had been written from another tree.

The placement figures of ``wide_a`` with the uncut rows were +45.8 ps and a
120,362.4 um wire length; those of section 3 are with the row left out.

6 Whole runs of the chosen arrangement
======================================

``wide_b`` went on to GDS at both levels on the tree of commit ``af3532b``
with the revision setting of commits ``a4e5b35`` and ``c67de3a`` in the working tree (the
derivative's top RTL at metal revision 0). The flow's final reports read
the bank at +48.2 ps setup at SS and +11.2 ps hold at FF (SRAM path group
+145.6 ps, utilization 51.1% of the die with taps and macros), the top at
+36.2 ps and +12.5 ps after its routed repair. Both whole runs passed
every check but ``record`` (no row of either configuration before a run
with ``--record``) and, at the top, ``levels``, which reads the bank's
verdict:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dbp_bank_wide``
     - ``lenham_dbp_wide``
   * - Setup at SS / hold at FF
     - +62.3 / +11.1 ps
     - +38.0 / +12.6 ps
   * - Static drop, VDD / VSS
     - 0.362% / 0.351%
     - 1.505% / 1.692% (15 and 15 bumps)
   * - drc
     - pass
     - pass, 0 judged markers in the 98 windows that the deck ran, 0 of
       rule V1.S.1
   * - Die
     - 122.634 x 86.4 um, 10,595.6 um2
     - 263.844 x 172.8 um, 45,592.2 um2

The bank reads 14.1 ps better at sign-off than in the flow, as release
1.6's bank did on its prediction path (``runs/dbp_bank_1g2_r1_extraction_1.rst``:
the flow's extraction gives 8.6% more capacitance, and its timer takes a
gate's inputs on one net as switching together). Hold reads 0.1 ps worse
at sign-off. The stages' margins stay as they are: the flow's setup is the
lower bound at the bank, and its 10 ps hold margin keeps more than +5 ps.
Release run 13's figures (``runs/signoff_13.rst``) stand where they differ.
