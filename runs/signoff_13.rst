===========================================================================
Sign-off run 13: release 1.7 run from a clean checkout, three products
===========================================================================

1 Scope
=======

One ``make signoff`` from a clean checkout of commit ``6b4f4ab``, with
``build/`` linked to an empty folder, started at 05:59:04 UTC on 25
December and ended after 144 min 35 s:

::

    make signoff FLOW_THREADS=6 TOP_THREADS=6 TOP_SIGNOFF_JOBS=8 GRADE_THREADS=6 GRADE_TOP_THREADS=6 GRADE_SIGNOFF_JOBS=8 MEASURE_THREADS=3 ECO_THREADS=6 ECO_SIGNOFF_JOBS=8 FIX_THREADS=6 FIX_TOP_THREADS=6 FIX_VARIANT_JOBS=4 WIDE_THREADS=6 WIDE_TOP_THREADS=6

It built what the four releases read (the macro views, release 1.2's
patched copy, release 1.5's grade tree, release 1.6's copy
``build/grade/tree_r1`` and release 1.7's ``build/grade/tree_wide``, each
with its generated revision packages), then ran three makes side by side:
release 1.2's layouts, the grade's (release 1.5's two levels with spares,
then release 1.6's metal fix on their final databases) and release 1.7's
(``make wide-layouts``: the second macro arrangement through global route,
both wide levels to GDS). Four makes side by side then ran the checks:
release 1.2's, release 1.5's, release 1.6's (``make fix-checks``) and
release 1.7's (``make wide-checks``: both whole runs, the written-0
``REVISION`` read on release 1.6's RTL, the pictures with the spares
marked, the reset check, flat timing, least delays and their self-test,
scan pin hold, every own measurement with the SRAM path group and its
self-test, spare map, reach and its self-test, ``REVISION``'s ties). The
logs are ``build/logs/release-layouts.log``, ``grade-fix-layouts.log``,
``wide-layouts.log``, ``release-checks.log``, ``grade-checks.log``,
``fix-checks.log`` and ``wide-checks.log``. All nine whole runs were made
with ``--record``, one at a time; ``dbp_bank_wide`` and ``lenham_dbp_wide``
have rows in ``runs/signoff.csv`` for the first time. ``make handoff`` ran
in the same build during the checks (section 7), and ``make
wide-bank-check`` on the derivative's own placement (section 6).

2 Verdicts
==========

::

    SIGNOFF PASS dbp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenham_dbp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lenham_dbp_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dbp_bank_1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenham_dbp_1g2: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dbp_bank_1g2_r1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenham_dbp_1g2_r1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS dbp_bank_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lenham_dbp_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The whole runs took the lock in this order: ``dbp_bank_wide``,
``lenham_dbp_wide``, then release 1.6's, the grade's and release 1.2's (the last ended at 07:59 UTC).

3 Release 1.7
=============

The two whole runs (``build/signoff/dbp_bank_wide_full``,
``build/signoff/lenham_dbp_wide_full``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dbp_bank_wide``
     - ``lenham_dbp_wide``
   * - setup at SS, func (ps)
     - +62.3
     - +38.0
   * - hold at FF, func (ps)
     - +11.1
     - +12.6
   * - static drop, VDD / VSS (%)
     - 0.362 / 0.351
     - 1.505 / 1.692
   * - power at TT (mW)
     - 19.27
     - 80.71
   * - die (um; um2)
     - 122.634 x 86.4; 10,595.6
     - 263.844 x 172.8; 45,592.2
   * - cells synthesised, placed
     - 15,462, 18,005
     - 6,519, 9,320
   * - drc
     - pass, 36 of 117 windows
     - pass, 98 of 486 windows, 0 V1.S.1
   * - lines, branches (%); mutants, control mutants caught
     - 100, 100; 29 of 30, 20 of 20
     - 99.66, 98.94; 29 of 30, 18 of 20

The bank's worst setup path at SS is the counter engine's decoded row
into its increment queue (``u_counter_engine.dec_row_q[1]`` to
``incq_count_q[2]``), the top's an AHB-Lite address input into the CTRL
write register (``ahb_haddr[11]`` to ``u_regs.wr_ctrl_q``); the worst hold
paths at FF are scan links (``u_notice_queue.count_q[1]``,
``u_ntc_path.out_key_q[82]``).
The bank's static drop peaks at an SRAM clock buffer by ``u_sig_ram1``, the
top's on VSS at a clock leaf buffer by the south pins (133.1, 9.5 um), on
VDD in ``u_bank3``. Both levels' layouts are byte-equal to the development
runs' of the same tree (final DEF SHA-256 ``dc7dc0f9cfc2...`` and
``18d41c913f7e...``, ``runs/dbp_bank_wide_floorplan_1.rst``), and every
figure above equals those runs'.

Release 1.7's own checks all passed (``build/logs/wide-checks.log``):
flat timing +31.3 ps setup at SS and +11.1 ps hold at FF, 15,523 clock pins
rising; the least delays derived at FF -2.6 ps and +32.6 ps, above the
SDC's -39 and -9 ps, and their self-test; scan pin hold; every own
measurement with the SRAM path group (``runs/measure_10.rst``); spare map
0 faults, reach 13.23 and 18.63 um and its self-test; ``REVISION``'s 16
ties at 0 and the written-0 read refusing release 1.6's RTL; the reset
check. A second draw of the top's drc windows on the run's layout
(``signoff run signoff/lenham_dbp_wide.toml --only drc --seed 2 -j 2``,
30 min 45 s) passed: 0 judged markers, 0 of V1.S.1, in another 98 of the
486 windows.

4 Releases 1.2, 1.5 and 1.6
===========================

Their seven whole runs' rows in ``runs/signoff.csv`` did not change: every
recorded figure equals that of release run 12 (``runs/signoff_12.rst``).
Their final DEFs are byte-equal to those of the trees of release runs 11
and 12 (bank ``3660d259904c...``, ECO'd top ``92746c81b46b...``, grade top
``7cbb53b1426f...``, fixed bank ``f82189fa6217...``, fixed top
``f94045dcfcf4...``), and the fixed bank's final database has the SHA-256
of release 1.6's (``e7f9995fb39a...``); release 1.6's fixed top was laid by
its stages reading the revision from the new setting. Their own checks read
as before: the grade's flat timing +11.4 / +11.2 ps and release 1.6's
+11.6 / +11.2 ps; the grade's and release 1.6's measurements skew 38.9 ps at
SS, idle power 4.79%, utilization 51.87%; release 1.6's base identity,
wrong variants (3 of 3 refused), spare checks and mask list pass.

5 Run time
==========

The run took 144 min 35 s (962 min of user time): the layouts of the
three products 11 min, the checks 133 min, bound by the nine whole runs,
one at a time under ``build/signoff/LOCK``, from 06:10 to 07:59 UTC, and by
release 1.2's measurements after the last of them. Release run 12 took
143 min 13 s for seven configurations. The run is well under four hours, so ``make signoff`` stays one target.

6 Floorplan check of the derivative's arrangement
=================================================

``make wide-layouts`` of this commit runs the floorplan check on the
second arrangement alone (``make wide-bank-arrangements``); ``make
wide-bank-check`` ran by hand in the run's tree, on its placement of
``wide_b``, beside the checks: 20 of 20 verdicts, 737 rows each with a tap
(1,829 tap cells), 837 macro pin shapes on M4 tracks, channels 18.00 and
18.05 um; the pin moved to the west edge, the counter macro raised
0.024 um and the spare flop renamed were each refused by their verdict.
From commit ``93795ef`` on, ``make wide-layouts`` runs it.

7 Hand-off
==========

``make handoff`` in the run's tree, started at 06:11 UTC beside the checks,
2 threads a stage, 16 min 10 s: release 1.2's views in ``build/handoff``,
release 1.6's in ``build/handoff_1g2_r1`` (its manifest names the fix's
stages for the fixed levels' files) and release 1.7's in
``build/handoff_wide``, 24 views each with a manifest. The bank's LEF and
Liberty views in ``build/handoff_wide`` are byte-equal to the whole runs'.
