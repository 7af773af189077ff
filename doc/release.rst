===========================
Lenham-DBP release note 1.0
===========================

1 Release
=========

Release 1.0 of Lenham-DBP is the tree of commit ``1558a35``, as built and
judged by one ``make signoff`` from a clean checkout (``runs/signoff_6.rst``).
The tag ``v1.0`` stands on the commit that adds this note and the run's
records; it differs from ``1558a35`` only in ``doc/``, ``runs/``, the README
and the routed pictures, which no build step reads but the sign-off record
check, which reads ``runs/signoff.csv`` as that run wrote it.

2 Signed off
============

The installed sign-off command gave SIGNOFF PASS at both levels in the
release run, each whole run with ``--record``, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Level
     - Verdict
     - Main figures
   * - ``dbp_bank``
     - SIGNOFF PASS, 28 checks
     - setup +36.0 ps at SS, hold +8.3 ps at FF, static drop 0.35%,
       19.31 mW at TT, 82.404 x 126.36 um, 18,048 placed cells
   * - ``lenham_dbp``
     - SIGNOFF PASS, 29 checks
     - setup +30.4 ps at SS, hold +11.8 ps at FF, static drop 1.70%,
       81.04 mW at TT, 183.384 x 255.96 um, 10,407 placed cells in the top

The project's own checks passed on the same layouts: flat timing across the
levels, the four-state reset check, and every measurement of
``runs/measure_3.rst`` (scan chains and flush, SLVT share, partition
utilization 51.80%, channels 3.24 um, idle power 3.87% of full load, skew
across the levels 27.2 ps at SS and 28.4 ps at FF).

3 Pending
=========

``signoff/pending`` is empty: no check of the sign-off command and no target
of the specification is open.

4 Open weaknesses
=================

The following items are not targets and stay open in this release:

- The write buffer's age hold-off serves no function and stays (design
  review DR-24); the three mutants on it survive at the ports.
- Bit 30 of a bank event counter's increment is reached only by the own
  bench build's preset (``counter_carry``), which the sign-off bench does not
  include.
- No bench run reads ``GEN_SIZE`` and ``DBG_SEL`` after a reset that follows a
  write of them (DR-14), and the directed sampler test of DR-20 was not
  written.
- Every SRAM path figure rests on typical-only SRAM views with a 10% derate.

5 Hand-off views
================

``make handoff`` builds the views into ``build/handoff``, one folder a level,
with ``MANIFEST.txt`` listing each view, the stage and commit that made it and
its SHA-256. The views are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Views
   * - ``dbp_bank``
     - LEF abstract; Liberty at SS, TT and FF; final netlist; SPEF at SS, TT
       and FF; GDS; SDC for func, shift and mbist with the mode resolved
   * - ``lenham_dbp``
     - assembled GDS with the four banks merged; LEF abstract and Liberty
       timing model of the whole block at SS, TT and FF; final netlist; SPEF
       at SS, TT and FF; SDC for func, shift and mbist with the mode resolved

The three SPEF files of a level are equal, since one set of RC rules serves
every corner in the kit's extraction. The manifest names the commit as
``1558a35-dirty``: the release run had rewritten ``runs/signoff.csv`` and the
two routed pictures in its checkout, which the tag commit holds. The
integration note (``doc/integration.rst``) and the test note
(``doc/test.rst``) give their figures from the release run and its
hand-off.

6 Reproducing the release
=========================

From a clean checkout with ``build/`` linked to an empty folder::

    make signoff
    make handoff

The release run took 41 minutes on 8 threads (both flows, both whole
sign-off runs, flat timing, the reset check and the measurements), and
``make handoff`` after it 5 minutes.
