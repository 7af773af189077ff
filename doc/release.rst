===========================
Lenham-DBP release note 1.1
===========================

1 Release
=========

Release 1.1 of Lenham-DBP is the tree of commit ``dfea657``, as built and
judged by one ``make signoff`` from a clean checkout (``runs/signoff_7.rst``).
The tag ``v1.1`` stands on the commit that adds this note and the run's
records; it differs from ``dfea657`` only in ``doc/``, ``runs/``, the README
and the routed pictures, which no build step reads but the sign-off record
check, which reads ``runs/signoff.csv`` as that run wrote it. Release 1.0
(tag ``v1.0``, commit ``1558a35``) is replaced.

2 Changes against release 1.0
=============================

- RTL: the write buffer's two-cycle age hold-off is removed (design review
  DR-24): it served no function. A clean entry is free from the cycle after
  its write lands, and the counter engine's ``aging`` term of the bank's
  root-gate busy state goes with it. No port, register or timing figure of
  the interface specification changes.
- Bench: a bypass probe in the own bench build checks every counter row
  that the engines use against a shadow of the rows; its self-test drops an
  entry one cycle early and ends in BENCH FAIL. The own bench build and the
  self-tests of both probes run in the CI target.
- Flow: the bank's scan enable net is held from the first placement and the
  enable tree's buffers and nets once built, so that no repair rebuilds them
  unseen on a net under case analysis; each stage's electrical report is
  repeated with the static test pins free. The SRAM clock buffers' feeds are
  chosen by the spread over all registers and balanced SRAM pins.
- Outline: the bank is 82.296 x 126.36 um (1,524 sites, 10,398.9 um2),
  routed at 51.82%; the die follows at 183.168 x 255.96 um (46,883.7 um2).

3 Signed off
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
     - setup +38.0 ps at SS, hold +10.9 ps at FF, static drop 0.25%,
       19.25 mW at TT, 82.296 x 126.36 um, 17,962 placed cells
   * - ``lenham_dbp``
     - SIGNOFF PASS, 29 checks
     - setup +29.8 ps at SS, hold +10.6 ps at FF, static drop 1.74%,
       80.92 mW at TT, 183.168 x 255.96 um, 10,688 placed cells in the top

The project's own checks passed on the same layouts: flat timing across the
levels (+37.9 ps setup at SS, +10.6 ps hold at FF), the four-state reset
check, and every measurement of ``runs/measure_4.rst`` (scan chains and
flush, SLVT share, partition utilization 51.82%, channels 3.24 um, idle
power 4.00% of full load, skew across the levels 35.4 ps at SS and 24.4 ps
at FF).

4 Pending
=========

``signoff/pending`` is empty: no check of the sign-off command and no target
of the specification is open.

5 Open weaknesses
=================

The following items are not targets and stay open in this release:

- Bit 30 of a bank event counter's increment is reached only by the own
  bench build's preset (``counter_carry``), which the sign-off bench does not
  include.
- The write buffer's in-operation flag cleared before its write lands
  (bank mutant 29, top mutant 3) shows at no port in the sign-off bench;
  the own build's bypass probe finds it in ``idle_bursts`` when the mutant
  is built into it by hand.
- No bench run reads ``GEN_SIZE`` and ``DBG_SEL`` after a reset that follows a
  write of them (DR-14), and the directed sampler test of DR-20 was not
  written.
- The bank's routed utilization has 18.9 um2 of routed area to the 52%
  ceiling, less than it moves between outlines (Lenham-DBP plan, section
  13.2).
- Every SRAM path figure rests on typical-only SRAM views with a 10% derate.

6 Hand-off views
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
``v1.0-3-gdfea657-dirty``: the release run had rewritten ``runs/signoff.csv`` and the
routed picture of the top in its checkout, which the tag commit holds. The
integration note (``doc/integration.rst``) and the test note
(``doc/test.rst``) give their figures from the release run and its
hand-off.

7 Reproducing the release
=========================

From a clean checkout with ``build/`` linked to an empty folder::

    make signoff
    make handoff

The release run took 40.8 minutes on 8 threads (both flows, both whole
sign-off runs, flat timing, the reset check and the measurements), and
``make handoff`` after it about 5 minutes.
