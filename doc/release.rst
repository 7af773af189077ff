=============================
Lenham-DBP release notes
=============================
1 Release 1.8: the engines' mend in every product
=================================================

1.1 Release
-----------

Release 1.8 of Lenham-DBP mends two faults of the bank's counter and
signature engines and restores the sign-off check of the memory-test pin's
synchroniser, in the three products that are handed off, laid out anew in
one round (plan section 24). It adds no feature. It is the tree of commit
``179a781``, as built and judged by release run 14 (``runs/signoff_14.rst``):
the layouts of one ``make`` of the signoff target's layout phase from a
clean checkout of commit ``d9fbab7``, whose RTL, constraints and stage
scripts equal ``179a781``'s, then ``make signoff`` at ``179a781`` in the
same tree, which laid out nothing again and ran every check. ``make
handoff`` in the same tree built the three products' views (section 1.6).
The figures of this section are those of release run 14 unless a sentence
names another run.

1.2 Products
------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 34 14 24

   * - Product
     - Clock
     - Outline (die; bank)
     - ``REVISION``
     - Function
   * - 1.1 GHz (``dbp_bank``, ``lenham_dbp``)
     - 1.1 GHz
     - 183.168 x 255.96 um; 82.296 x 126.36 um
     - no register
     - release 1.2's
   * - 1.2 GHz grade (``dbp_bank_1g2``, ``lenham_dbp_1g2``)
     - 1.2 GHz
     - 183.168 x 255.96 um; 82.296 x 126.36 um
     - 0x0000_0001
     - release 1.6's
   * - wide (``dbp_bank_wide``, ``lenham_dbp_wide``)
     - 1.1 GHz
     - 263.844 x 172.8 um; 122.634 x 86.4 um
     - 0x0000_0000
     - release 1.7's

Each product keeps its clock, modes, port names, pins, pin order, bumps,
outline, register values and bench figures. Each level's layout is new:
release 1.2's top is no longer an ECO of release 1.1's, and the grade is no
longer release 1.5's base with release 1.6's metal fix, but one all-layer
layout of release 1.6's function with spares, at metal revision 1.

1.3 Changes
-----------

- Function (``eco/engines.patch``, applied to every product's copy right
  after ``eco/bank_off.patch``): a debug read that an initialisation cancels
  in flight is issued again after it, so every AHB-Lite read of
  ``DBG_DATA_LO`` completes within 300 wait states (DR-R18-1); the
  starvation guard's wait is counted by read and decrements stay off the
  free write-buffer slots while the oldest read has waited 16 cycles, so
  every notice is applied within 512 cycles under a request stream to one
  bank (DR-R18-2). The stream then runs at 0.75 requests a cycle.
- Constraints: ``tst_mbist_mode`` is an asynchronous input in func and
  mbist, bounded to one period into its synchroniser's first stage, and a
  synchroniser crossing in every top-level configuration (DR-R18-3).
- Bench: ``dbg_init`` and ``stream_visible`` in the sign-off runs of every
  level, six further streams in the own benches, and a self-test per
  product in which both refuse the unmended engines (test note section
  7.17).
- Flow: the 1.1 GHz bank buffers its scan enable pin as the grade's and the
  wide bank do. Release 1.2's layout ECO and release 1.6's metal fix are
  outside the build; they run at commit ``d11832f``.
- Make: ``make signoff`` lays out and judges the three products (six whole
  runs); ``make handoff`` builds ``build/handoff``, ``build/handoff_1g2``
  and ``build/handoff_wide``.

1.4 Signed off
--------------

Release run 14 gave SIGNOFF PASS at all six configurations, each whole run
with ``--record``: ``dbp_bank`` 28 checks, ``lenham_dbp`` 29,
``dbp_bank_1g2`` 29, ``lenham_dbp_1g2`` 30, ``dbp_bank_wide`` 28 and
``lenham_dbp_wide`` 29. Setup at SS and hold at FF, bank / top: 1.1 GHz
+28.5 / +26.2 ps and +4.7 / +15.9 ps; grade +45.9 / +25.5 ps and +10.2 /
+7.6 ps at 833 ps; wide +59.7 / +41.7 ps and +11.4 / +10.8 ps. Static drop,
VDD and VSS: 1.1 GHz 0.421% and 0.373% / 1.226% and 1.699%; grade 0.473% and 0.402% / 0.979% and 1.595%;
wide 0.448% and 0.434% / 1.507% and 1.636%. The grade top's ``[frozen]``
holds ports, pins, pin order and outline against the 1.1 GHz top with 0
changes, and the 1.1 GHz top places release 1.2's pins from their table.
Flat timing: 1.1 GHz +28.4 ps setup at SS and +11.3 ps hold at FF, 15,331 clock pins rising; grade +29.9 ps setup at SS and +6.4 ps
hold at FF, 15,631 clock pins rising; wide +24.1 and +11.3 ps, 15,639.
``tst_mbist_mode``'s synchroniser crossing is found and verified in func
and mbist at every top. Own measurements: chains at most 421 flops,
flushed with 0 faults, in every product; utilization 51.78% (1.1 GHz),
51.79% (grade) and 51.06% (wide); skew 37.0 / 20.8 ps (1.1 GHz), 38.1 / 30.2 ps (grade, against 41 ps) and 41.2 / 32.3 ps (wide) at SS / FF; idle power 4.39%, 4.30% and 4.06%; SLVT
1.86% / 5.85% (1.1 GHz), 7.39% / 10.86% (grade) and 4.87% / 5.71% (wide),
bank / top; least delays and scan pin hold of the grade and wide pass; spare map
0 faults and reach 13.51 / 17.86 um (grade) and 13.71 / 18.47 um (wide);
``REVISION``'s 16 ties at 01 (grade) and 00 (wide). Bench on the RTL and
both netlists in every whole run: 7 cycles latency, 1,000 requests and
1,000 notices per 1,000 cycles, memory test 5,912 cycles, ``dbg_init`` 13
of 13 reads, ``stream_visible`` 323 of 323 probes; coverage 100% and 100%
at each bank, 99.67% and 98.99% at each top; mutants 27 of 30 and 19 of 20
at each bank, 29 of 30 and 18 of 20 at each top. The engines' self-tests
refused the committed engines in all three products. ``signoff lock``
passes.

1.5 Pending and open weaknesses
-------------------------------

No item of release 1.8 is pending; ``signoff/pending`` is empty. The open
weaknesses are in the README and the review table.

1.6 Hand-off views
------------------

``make handoff`` in release run 14's tree, beside the run's checks and a CI
run (29 min 11 s at 2 threads a stage), built each product's views from its
new layouts: ``build/handoff`` (1.1 GHz), ``build/handoff_1g2`` (grade) and
``build/handoff_wide`` (wide). For each level: the GDS, LEF, netlist,
Liberty views at SS, TT and FF, SPEF per corner and the constraints
resolved for func, shift and mbist and checked, 24 views a product with a
manifest (``MANIFEST.txt``) that names each view's stage and script. The
resolved constraints of func and mbist give ``tst_mbist_mode`` as an
asynchronous input bounded into its synchroniser (integration note).

1.7 Reproducing the release
---------------------------

From a clean checkout of commit ``179a781``, with ``build/`` a link
to an empty folder outside the checkout::

    make signoff FLOW_THREADS=6 TOP_THREADS=6 TOP_SIGNOFF_JOBS=8 GRADE_THREADS=6 GRADE_TOP_THREADS=6 GRADE_SIGNOFF_JOBS=8 MEASURE_THREADS=3 WIDE_THREADS=6 WIDE_TOP_THREADS=6
    make handoff

2 Release 1.7: the 1.1 GHz product in the wide tile slot
========================================================

2.1 Release
-----------

Release 1.7 of Lenham-DBP is a derivative of the product with another
outline: release 1.6's function at 1.1 GHz (909 ps in func and mbist,
10 ns in shift), floorplanned anew for a tile slot at most 270.0 um wide
and 180.0 um tall (levels ``dbp_bank_wide``, four copies, and
``lenham_dbp_wide``; plan section 23). It is a new base for metal-only
fixes at metal revision 0. It is the tree of commit ``6b4f4ab``, as
built and judged by one ``make signoff`` from a clean checkout, release run
13 (``runs/signoff_13.rst``), which also rebuilt and signed off releases
1.2, 1.5 and 1.6 with their results unchanged. ``make handoff`` in the same
tree built release 1.7's views (section 2.6). The figures of this section
are those of release run 13 unless a sentence names another run; the runs
that chose the floorplan are in ``runs/dbp_bank_wide_floorplan_1.rst``.

2.2 Products
------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 16 24

   * - Release
     - Clock
     - Outline (die; bank)
     - ``REVISION``
     - Function
   * - 1.2
     - 1.1 GHz
     - 183.168 x 255.96 um; 82.296 x 126.36 um
     - no register
     - release 1.2's
   * - 1.6
     - 1.2 GHz
     - 183.168 x 255.96 um; 82.296 x 126.36 um
     - 0x0000_0001
     - per-bank disable, whole ``CTRL`` word, ``DEAD_THR`` = 0 off
   * - 1.7
     - 1.1 GHz
     - 263.844 x 172.8 um; 122.634 x 86.4 um
     - 0x0000_0000
     - release 1.6's

Release 1.7 keeps release 1.2's clock, modes, port names, pin sides and pin
order, test access and bench figures; its die, pin places, bumps and
``REVISION`` differ (integration note, section 13).

2.3 Changes
-----------

- Function: release 1.6's four patches; the metal revision is one make
  setting a product (``FIX_METAL_REVISION`` 01 for release 1.6,
  ``WIDE_METAL_REVISION`` 00 for release 1.7), written into each copy's RTL
  and model packages and read by the model's self-test and the tie check;
  the derivative's bench compares ``REVISION`` with a written 0 (DR-R17-1).
  Release 1.6 rebuilds with its figures unchanged.
- Floorplan: the bank from its 10,600 um2 bound, 122.634 x 86.4 um, rows
  one row short of its north edge; macros in MY in three columns (signatures
  flush west, samplers, counter nearest the spine edge), 18 um channels;
  241 pins at 0.288 um. The top: 18.576 um spine, banks flush with the die's
  edges, the north pair abutting at 86.4 um, release 1.2's pin table moved
  40.32 um east, 15 VDD and 15 VSS bumps at release 1.2's pitch and pattern
  on the grade's grid (2.4 um M9 straps, the fourth M8 pair).
- Constraints: the grade's constraint set at 909 ps under ``DBP_GRADE`` =
  ``wide``; 460 ps of each spine path outside the bank, the reset 500 ps.
- Flow: the same stages, given the derivative's plan by the ``wide`` column
  of ``flow/common/grade.tcl`` and the arrangements of
  ``flow/bank/plan.tcl``; no stage copied. The floorplan check holds macro
  orientation, every macro pin on an M4 track, the channels at the pin
  edges and a tap in every row, with a bad input.
- Checks: the derivative's function checks in CI and its layouts, whole
  runs, flat timing, least delays, scan pin hold, own measurements with the
  SRAM path group, spare map, reach, pictures and ``REVISION``'s ties in
  ``make signoff``.

2.4 Signed off
--------------

One ``make signoff`` from a clean checkout of commit ``6b4f4ab`` (release
run 13, 144 min 35 s) gave SIGNOFF PASS at all nine configurations, each
whole run with ``--record``: ``dbp_bank_wide`` 28 checks, ``lenham_dbp_wide``
29, and releases 1.2, 1.5 and 1.6 with their recorded figures unchanged.
``dbp_bank_wide``: +62.3 ps setup at SS, +11.1 ps hold at FF, static drop
0.362%, die 10,595.6 um2. ``lenham_dbp_wide``: +38.0 and +12.6 ps, drop
1.505% on VDD and 1.692% on VSS with 15 VDD and 15 VSS bumps, die 263.844 x
172.8 um, 45,592.2 um2. Flat timing +31.3 ps setup at SS and +11.1 ps hold
at FF, every mode, 15,523 clock pins rising. Own measurements
(``runs/measure_10.rst``): chains at most 417 flops, flushed with 0 faults;
skew 26.5 ps at SS and 24.4 ps at FF against 45 ps; idle power 3.97%;
SLVT 3.28% (bank) and 1.22% (top); utilization 50.92% with spares;
channels 0 um (the banks abut); SRAM path group +154.7 ps. Least delays at
FF -2.6 and +32.6 ps above the SDC's -39 and -9 ps; scan pin hold; reset
check; spare map 0 faults, reach 13.23 um (bank) and 18.63 um (spine);
``REVISION``'s 16 ties at 0; the written-0 read refuses release 1.6's RTL.
Bench on the RTL and final netlists: 7 cycles latency, 1,000 requests and
1,000 notices per 1,000 cycles, memory test 5,912 cycles; coverage 100% and
100% (bank), 99.66% and 98.94% (top); mutants 29 of 30 and 20 of 20 (bank),
29 of 30 and 18 of 20 (top). ``signoff lock`` passes.

2.5 Pending and open weaknesses
-------------------------------

No item of release 1.7 is pending; ``signoff/pending`` is empty. The open
weaknesses are in the README and the review table (DR-R17-9, DR-R17-11,
DR-R17-13): the floorplan check's utilization band and its data-flow rule,
the counter's address pins 35 to 49 um from the request pins, and the
spine's 10 spare clusters against the grade's 22.

2.6 Hand-off views
------------------

``make handoff`` in release run 13's tree, beside the run's checks (16 min
10 s at 2 threads a stage), built release 1.7's views in
``build/handoff_wide``: for each level the GDS, LEF, netlist, Liberty views
at SS, TT and FF, SPEF per corner and the constraints resolved for func,
shift and mbist and checked, 24 views with a manifest
(``build/handoff_wide/MANIFEST.txt``) that names each view's stage and
script. The same command built release 1.2's views in ``build/handoff`` and
release 1.6's in ``build/handoff_1g2_r1``, whose manifest now names the
fix's stages for the fixed levels' files (``--fix``).

2.7 Reproducing the release
---------------------------

From a clean checkout of commit ``6b4f4ab``, with ``build/`` a link
to an empty folder outside the checkout::

    make signoff FLOW_THREADS=6 TOP_THREADS=6 TOP_SIGNOFF_JOBS=8 GRADE_THREADS=6 GRADE_TOP_THREADS=6 GRADE_SIGNOFF_JOBS=8 MEASURE_THREADS=3 ECO_THREADS=6 ECO_SIGNOFF_JOBS=8 FIX_THREADS=6 FIX_TOP_THREADS=6 FIX_VARIANT_JOBS=4 WIDE_THREADS=6 WIDE_TOP_THREADS=6
    make handoff

3 Release 1.6: the first metal-only fix on the grade's base
===========================================================

3.1 Release
-----------

Release 1.6 of Lenham-DBP is metal revision 1 of release 1.5 (levels
``dbp_bank_1g2_r1`` and ``lenham_dbp_1g2_r1``, 833 ps in func and mbist,
release 1.2's tile slot; plan section 22): ``CTRL.DEAD_THR`` = 0 turns dead
predictions off while live predictions go on, and ``REVISION`` reads 1,
both wired from cells of release 1.5's routed layouts in metal and via
layers alone. No cell is added, removed, resized or moved, and the masks
V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6 are the only ones that differ
from release 1.5's. It is the tree of commit ``d7103d4``, as built and
judged by one ``make signoff`` from a clean checkout, release run 12
(``runs/signoff_12.rst``), which also rebuilt and signed off releases 1.2
and 1.5 with their results unchanged. ``make handoff`` in the same tree
built release 1.6's views (section 3.6). The figures of this section are
those of release run 12 unless a sentence names another run; the runs that
made and chose the fix are in ``runs/lenham_dbp_1g2_r1_fix_1.rst``.

3.2 Products
------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - Release
     - Clock
     - ``CTRL.DEAD_THR`` = 0 (interface specification, section 6.3)
     - ``REVISION``
   * - 1.5
     - 1.2 GHz
     - Every prediction of an enabled bank dead
     - 0x0000_0000
   * - 1.6
     - 1.2 GHz
     - Dead predictions off; live at or under ``LIVE_THR``, else
       no-prediction
     - 0x0000_0001

Release 1.6 is the same die as release 1.5 but for the ten masks; the
grade's two releases are told apart by ``REVISION`` (integration note,
section 12.2).

3.3 Changes against release 1.5
-------------------------------

- Function (bank and top): ``eco/revision_1.patch``, applied by make after
  the three patches of release 1.5 to ``build/grade/tree_r1``: the bank's
  flag ``cfg_dead_off_q``, loaded beside ``cfg_dead_thr_q`` from the
  threshold input, and its dead test; ``METAL_REVISION`` 8'h01; the model;
  the interface specification's ``CTRL`` and ``REVISION`` rows; the bench
  test ``dead_off``, 16 ``DEAD_THR`` words in ``bank_off_window`` and the
  ``REVISION`` read of 1. Both levels' design files name the copy.
- Layout: the fix's stages (``flow/fix/``) on release 1.5's final databases.
  Bank: the flag, its 2:1 select and the gate from ``spare_c29``, the zero
  detect from ``spare_c25``, found by query; the taps on the threshold
  inputs moved along their hold padding until the flag's input meets
  setup; the flag stitched into chain 4; 37 connections, 27 nets routed
  again in M2 to M6. Top: ``REVISION`` bit 0 moved to its tie-high, 2
  connections, 1 net routed again. Views, GDS and pictures by the
  release's rules in the fixed levels' own folders.
- Configurations ``dbp_bank_1g2_r1`` and ``lenham_dbp_1g2_r1``: the grade's
  limits; ``[frozen]`` against release 1.5's final DEFs with ports, pins,
  pin order, outline, base layers and clock tree kept and the layers above
  the fix's metal named; goals of 0 cells added, removed, resized and
  moved; equivalence with the four-patch RTL resynthesised.
- Checks: three wrong variants refused by the expected check; the
  four-patch bench on release 1.5's layouts; the base identity against
  release 1.5's recorded SHA-256 and its self-test; the reset check of the
  four-patch RTL; the chain trace through spare selects on a scan enable
  net; the spare map with used spares, the reach over unused spares
  (reported), the map's agreement with the DEF, pictures with the spares
  marked and the mask list, with their self-tests; three own mutants of the
  fix.
- Make and CI: ``make signoff`` runs release 1.6's layouts after the
  grade's and its checks in a third make; ``make handoff`` builds release
  1.6's views of the grade; CI adds ``fix-tree``, ``fix-bench``,
  ``fix-bench-selftest``, ``fix-reset-x``, ``fix-mutants``,
  ``fix-rtl-signoff``, ``fix-bank-mutants`` and ``fix-top-mutants``.

3.4 Signed off
--------------

The installed sign-off command gave SIGNOFF PASS at every configuration in
release run 12, each whole run with ``--record``, as the following table
shows.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Configuration
     - Verdict
     - Main figures
   * - ``dbp_bank_1g2_r1``
     - SIGNOFF PASS, 29 checks
     - setup +22.3 ps at SS (release 1.5: +42.8 ps; the prediction
       register, +62.8 ps before the fix), hold +11.2 ps at FF, drop 0.39%,
       21.06 mW at TT, 15,579 synthesised and 18,042 placed cells; 0 cells
       added, removed, resized or moved; 24 nets rerouted by sign-off's
       ``frozen`` count (27 laid by the route stage); ``equiv`` and
       ``rtl`` 6 of 6, 3,336 of 3,336 registers' next states proved equal;
       ``[frozen]`` 13 of 13 against release 1.5's bank, base layers and
       clock tree among them
   * - ``lenham_dbp_1g2_r1``
     - SIGNOFF PASS, 30 checks
     - setup +12.3 ps at SS, hold +13.5 ps at FF, drop 1.61%, 88.77 mW at
       TT, 6,496 synthesised and 11,328 placed cells; 0 cells added,
       removed, resized or moved, 1 net routed again; ``[frozen]`` 11 of 11
       against release 1.5's top; ``levels`` reads the fixed bank's PASS
   * - releases 1.2 and 1.5
     - SIGNOFF PASS at ``dbp_bank`` (28), ``lenham_dbp`` (29),
       ``lenham_dbp_eco`` (30), ``dbp_bank_1g2`` (29) and
       ``lenham_dbp_1g2`` (30)
     - as in their own release runs (``runs/signoff_8.rst``,
       ``runs/signoff_11.rst``) to the tenth of a picosecond

The project's own checks passed on the fixed levels in the same run: flat
timing (+11.6 ps setup at SS, +11.2 ps hold at FF, 15,535 of 15,535 clock
pins rising), the least delays (``tst_scan_in`` -1.5 ps and
``tst_scan_en`` 29.5 ps at FF against the SDC's -39 and -9 ps; 0.3 and
61.2 ps at SS), the scan pin hold (worst 19.2 ps bank, 60.7 ps top,
63.4 ps flat, 204 of 204 figures), chains of at most 417 flops and their
flush through the flag (0 faults), the spare map (no fault; 10 of 448
spares used in the bank, 0 of 308 in the spine) and its agreement
with the DEF, the reach over the unused spares (17.01 um in the bank,
beyond the 15 um of the base's cover, reported; 17.37 um of 25 in the
spine), the mask list (ten masks, V1 to V5 and M2 to M6, at both
levels), ``REVISION``'s 16 tie cells in the routed top with bit 0 on its
tie-high, the base identity of both start
databases and its self-test, the reset check of the four-patch RTL, the
wrong variants (3 of 3 refused by their expected lines) and the four-patch
bench on release 1.5's layouts (refused at both levels). The measurements
read utilization 51.87%, SLVT share 7.43% (bank) and 11.98% (top),
channels 3.24 um, idle power 4.79% of full load and skew across the
levels 38.9 ps at SS and 22.8 ps at FF against 41 ps
(``runs/measure_9.rst``). Coverage and mutants in the whole runs: bank
100% of lines and branches, 29 of 30 and 20 of 20; top 99.66% and 98.94%,
29 of 30 and 18 of 20. The own bench (18 of 18 runs), its self-test on
release 1.5's RTL and the fix's own mutants (3 of 3 caught) ran in
development runs and in CI (test note, section 7.11); ``make signoff``
does not run them.

3.5 Pending and open weaknesses
-------------------------------

``signoff/pending`` is empty. The open items, none a missed target, are
those of the README: the gate takes about 40 ps from the bank's prediction
path, which keeps +22.3 ps at sign-off and reads +4.4 ps on the flow's
extraction (DR-R16-9); the spare mix cannot make a flop with an enable, a
reset or a gated-stage clock and a scan select from one cluster
(DR-R16-10); the bank's reach over unused spares is 17.01 um after the fix
(DR-R16-14); capture through the used spares is not simulated, and release
1.5's test patterns do not fit revision 1 (DR-R16-15); and the release 1.5
weaknesses that stand.

3.6 Hand-off views
------------------

``make handoff`` in the release run's tree built release 1.6's views of
the grade into ``build/handoff_1g2_r1`` with their manifest, beside release
1.2's in ``build/handoff``, in 19 min 30 s at 2 threads, from the fixed
levels' final DEFs; ``make grade-handoff`` builds release 1.5's. The used
spares are inside the bank's views; the flag adds no port.

3.7 Reproducing the release
---------------------------

From a clean checkout of ``d7103d4`` with ``build/`` linked to an empty
folder::

    make signoff
    make handoff

``make signoff`` builds release 1.5's grade before release 1.6's fix, whose
stages start from release 1.5's final databases; ``make fix-base-identity``
checks that those are the databases of release 1.5's release run. The
release run took 143.2 minutes. Its first attempt, on commit ``094080b``,
was stopped after ``make fix-base-identity-selftest`` failed with Error 2:
the recipe wrote its log into ``build/fix_variants``, which a clean build
does not have yet; commit ``d7103d4`` makes the folder
(``runs/signoff_12.rst``, section 2).

4 Release 1.5: the 1.2 GHz grade's base for metal-only fixes
============================================================

4.1 Release
-----------

Release 1.5 of Lenham-DBP is the 1.2 GHz grade (levels ``dbp_bank_1g2`` and
``lenham_dbp_1g2``, 833 ps in func and mbist, release 1.2's tile slot)
rebuilt as a base that a late fix can reach by metal alone (plan section
21): spare cell clusters at both levels and the read-only ``REVISION``
register, whose bits a metal change can move from one tie to the other. Its
function is release 1.4's plus that register. It is the tree of commit
``19269d4``, as built and judged by one ``make signoff`` from a clean
checkout (``runs/signoff_11.rst``), which also rebuilt and signed off
release 1.2 with its results unchanged. ``make handoff`` in the same tree
built both products' views (section 4.5). The commits after ``19269d4``
change documents, records and the routed pictures, and two recipes that
no layout or sign-off step reads: the bench self-tests run without pipefail
(Makefile) and one self-test prints with ``grep -m`` (``tools/grade_fn.mk``),
after CI of ``19269d4`` failed on a SIGPIPE.

4.2 Changes against release 1.4
-------------------------------

- Function (top only): ``eco/revision.patch``, applied by make after the two
  earlier patches to ``build/grade/tree``: ``REVISION`` at 0x034 (bits 7:0,
  0 in release 1.5), one ``lenham_rev_bit`` wrapper of a tie-high and a
  tie-low cell per bit, the model's register and a bench read after reset
  and after a write. Synthesis keeps all 16 tie cells; the top's placement
  stage holds them and places them north of the AHB-Lite register block.
- Spares: 32 clusters in each bank (50.9 um2) and 22 in the spine (35.0
  um2), inserted after global placement from the placed design; inputs tied,
  outputs open, combinational spares ``dont_touch``, spare flops clocked
  below each bank's root gate or on the spine's ungated branch and out of
  the scan chains.
- Bank area recovery: hold repair may take the kit's delay cells, timing-
  driven placement and setup repair give slack for area, and the tree asks
  for sink clusters of 40; 2,679.1 to 2,622.1 um2 of cells without spares,
  utilization 51.87% with them.
- Top: routed repair margin 25 ps; M9 straps 2.4 um (was 1.6 um); the
  routed repair removes hold buffers that setup pays for; the banks' tree
  views give their mean insertion less 17 ps at SS and 8 ps at FF.
- Checks: ``make grade-spare-map``, ``grade-spare-reach`` and its self-test,
  ``grade-rev-ties`` (CI) and ``grade-rev-ties-routed`` (release run), four
  own mutants that flip a tie, and the floorplan check's spare flop rule.
- CI: the grade's bench and mutant builds compile their C++ at -O0.

4.3 Signed off
--------------

The installed sign-off command gave SIGNOFF PASS at every configuration in
the release run, each whole run with ``--record``, as the following table
shows.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Configuration
     - Verdict
     - Main figures
   * - ``dbp_bank_1g2``
     - SIGNOFF PASS, 29 checks
     - setup +42.8 ps at SS, hold +11.2 ps at FF, static drop 0.39%,
       21.06 mW at TT, 18,042 cells placed, 32 spare clusters;
       ``[frozen]`` 4 of 4 against release 1.2's bank
   * - ``lenham_dbp_1g2``
     - SIGNOFF PASS, 30 checks
     - setup +11.9 ps at SS, hold +13.5 ps at FF, static drop 1.61%,
       88.77 mW at TT, 11,328 cells placed, 22 spare clusters;
       ``[frozen]`` 4 of 4 against release 1.2's top
   * - ``dbp_bank``, ``lenham_dbp``, ``lenham_dbp_eco`` (release 1.2)
     - SIGNOFF PASS, 28, 29 and 30 checks
     - release 1.2's figures unchanged: setup +38.0, +32.8 and +32.7 ps at
       SS, hold +10.9, +13.8 and +13.8 ps at FF; flat +37.9 and +12.9 ps;
       idle power 4.00%

The project's own checks passed on the grade's layouts (``runs/measure_8.rst``,
``runs/signoff_11.rst``): flat timing (+11.4 ps setup at SS, +11.2 ps hold
at FF, 15,535 of 15,535 clock pins rising), chains of at most 417 flops and
their flush, SLVT 7.43% and 11.98%, utilization 51.87% with the spares,
channels 3.24 um, idle power 4.79%, skew 38.9 ps at SS and 22.7 ps at FF
against 41 ps, the least delays and their self-test, the scan pin hold, the
reset check, the bench cases on release 1.2's top, the spare map (no fault),
the spare reach (13.29 and 17.37 um against 15 and 25 um) and its self-test,
and ``REVISION``'s 16 tie cells in the routed top.

4.4 Pending and open weaknesses
-------------------------------

``signoff/pending`` is empty. The open items, none a missed target, are
those of the README: the rules for a metal fix are fixed in the plan and
tried by release 1.6 (DR-R15-1); the skew across the levels rests on a tree
target trimmed by one layout's routed offset; the top's setup at sign-off
(+11.9 ps) sits near the +10 ps that a fix needs, behind a port reference
that the flow reads 12 to 14 ps earlier; spare flops are unscanned; and the
release 1.4 weaknesses that stand.

4.5 Hand-off views
------------------

``make handoff`` in the release run's tree built release 1.5's views into
``build/handoff_1g2`` and release 1.2's into ``build/handoff``, each with
its manifest, in 11 min 20 s at 4 threads, with no layout stage run again.
The spares and ``REVISION``'s ties are inside each level's views; they add
no port and no timing arc.

4.6 Reproducing the release
---------------------------

From a clean checkout of ``19269d4`` with ``build/`` linked to an empty
folder::

    make signoff
    make handoff

The release run took 105.4 minutes. The README's release table names the
commit of every earlier release's run and of the first commit that builds
its views.

5 Release 1.4: the 1.2 GHz grade's revision
===========================================

5.1 Release
-----------

Release 1.4 of Lenham-DBP is the 1.2 GHz grade (levels ``dbp_bank_1g2`` and
``lenham_dbp_1g2``, 833 ps in func and mbist, release 1.2's tile slot) with
the open findings of its reviews fixed at their cause (plan section 20): one
whole ``CTRL`` word per request (DR-25, DR-26), setup taken off the scan
inputs in func and mbist on the proof of the equivalence check and least
delays at the bank's scan pins derived from the top's runs (DR-SG-5,
DR-R14-2), and the scan enable timed as data in shift with a flat shift
session that times every register's clock on both products (DR-SG-6,
DR-R14-3). It is the tree of commit ``e4b9fe5``, as built and judged by one
``make signoff`` from a clean checkout (``runs/signoff_10.rst``), which also
rebuilt and signed off release 1.2 with its results unchanged. The tag
``v1.4`` stands on the commit that adds this note and the run's records; it
differs from ``e4b9fe5`` in ``doc/``, ``runs/``, the README and the routed
pictures, in the reason text and header comment of
``signoff/lenham_dbp_1g2.toml``, in the rounding of one self-test's printed
figures (``tools/grade_release.mk``), in the hand-off check's tied-pin allowance
(``tools/handoff.mk``, section 4.6) and in the test note's grade title
(``doc/doc.mk``). Of these, ``make handoff`` reads the allowance and the
sign-off record check reads ``runs/signoff.csv`` as that run wrote it; no
layout or sign-off step reads the rest.

5.2 Products
------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Release
     - Clock
     - CTRL window (interface specification, section 6.4)
   * - 1.2
     - 1.1 GHz
     - Field by field, with the firmware rule: no write clears a
       ``BANK_OFF`` bit together with a change of ``ENABLE`` or a threshold
   * - 1.3
     - 1.2 GHz
     - As release 1.2 (its top RTL is release 1.2's)
   * - 1.4
     - 1.2 GHz
     - Whole word: every request sees the old or the new ``CTRL`` word; any
       write may change any fields together

5.3 Changes against release 1.3
-------------------------------

- Function (top only): ``eco/ctrl_word.patch``, applied by make after
  ``eco/bank_off.patch`` to ``build/grade/tree``: 12 delay flops on
  ``BANK_OFF``, the model's whole-word window, the bench cases of DR-R14-1
  and DR-R14-4 in ``bank_off_window``, and a probe check of the delay flops
  after reset. The locked bench, model and first patch are unchanged.
- Constraints at 1g2: setup off ``tst_scan_in`` in func and mbist at both
  levels; the bank's least delays -39 ps on ``tst_scan_in`` and -9 ps on
  ``tst_scan_en`` (release 1.3: 15 ps and a constant); ``tst_scan_en`` data
  in shift (2,000 ps); the bank's views written with the scan enable free;
  the top's crossings from ``tst_scan_in`` into the banks listed.
- Flow: the bank's scan enable pin buffer at 5_cts. Every other release 1.3
  setting stands.
- Checks: flat sessions time the scan enable as data and stop on a register
  without a rising clock (both products); ``make grade-least`` (SS and FF),
  ``make grade-scan-hold``, ``make grade-reset-x``, ``make
  grade-bench-selftest`` and ``make grade-mutants``; the power and flush
  measurements build their simulations from an empty folder.
- CI runs the grade top's lock, design, bench, coverage and mutant checks,
  the own mutants of the delay line, its own bench with probes, the bench
  cases on release 1.2's top and its reset check.

5.4 Signed off
--------------

The installed sign-off command gave SIGNOFF PASS at every configuration in
the release run, each whole run with ``--record``, as the following table
shows.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Configuration
     - Verdict
     - Main figures
   * - ``dbp_bank_1g2``
     - SIGNOFF PASS, 29 checks
     - setup +32.1 ps at SS, hold +10.8 ps at FF, static drop 0.43%,
       20.99 mW at TT, 82.296 x 126.36 um; ``[frozen]`` 4 of 4 against
       release 1.2's bank
   * - ``lenham_dbp_1g2``
     - SIGNOFF PASS, 30 checks
     - setup +21.8 ps at SS (release 1.3: +5.2 ps), hold +13.3 ps at FF,
       static drop 1.84%, 88.29 mW at TT, 183.168 x 255.96 um; ``[frozen]``
       4 of 4 against release 1.2's top
   * - ``dbp_bank``, ``lenham_dbp``, ``lenham_dbp_eco`` (release 1.2)
     - SIGNOFF PASS, 28, 29 and 30 checks
     - release 1.2's figures unchanged: setup +38.0, +32.8 and +32.7 ps at
       SS, hold +10.9, +13.8 and +13.8 ps at FF; the ECO's 36 cells added and
       none moved; flat +37.9 ps and +12.9 ps; idle power 4.00%. Its flat
       shift session with the scan enable as data: +6,922.6 ps setup at SS,
       +12.9 ps hold at FF, 15,223 of 15,223 clock pins rising, no miss

The project's own checks passed on the grade's layouts (``runs/measure_7.rst``):
flat timing across the levels (+20.1 ps setup at SS, +10.8 ps hold at FF,
capture at 833 ps, 15,235 of 15,235 clock pins rising in every session),
scan chains of at most 417 flops and their flush, SLVT share 1.84% and
10.07%, partition utilization 51.93%, channels 3.24 um, idle power 4.11% of
full load, skew across the levels 33.6 ps at SS and 30.1 ps at FF against
41 ps; the least delays at FF and SS and their self-test; the scan pin hold
(the bank alone the harshest on all 36 pins); the reset check of the grade's
RTL; and the bench cases on release 1.2's top (bank-on cases BENCH FAIL, 10
of 10 mixed). Coverage of the grade top 99.66% of lines and 98.94% of
branches, mutants 29 of 30 and 18 of 20 (survivors 22, 100 and 108, test
note section 7.6); the own mutants of the delay line 7 of 7 caught.

5.5 Pending and open weaknesses
-------------------------------

``signoff/pending`` is empty. The open weaknesses, none a missed target,
are those of the README: DR-R14-8 (the top's view reads the scan pins kinder
than flat), the grade bank's utilization near the ceiling, the firmware rule
that releases 1.2 and 1.3 keep, the mutant survivors, and the typical-only
SRAM views.

5.6 Hand-off views
------------------

``make handoff`` builds release 1.4's views into ``build/handoff_1g2``
beside release 1.2's in ``build/handoff``, as for release 1.3 (section 6.5),
from the grade tree's RTL. Its first run in the release run's tree refused
the top's func SDC on the tied-pin warning at the banks' ``tst_scan_en``
pins, which release 1.4's views carry; with that warning accepted by name
(``tools/handoff.mk``, commit after ``e4b9fe5``) both products' views and
manifests were built.

5.7 Reproducing the release
---------------------------

From a clean checkout with ``build/`` linked to an empty folder::

    make signoff
    make handoff

The release run took 106.5 minutes (release 1.2 and the grade side by
side, 6 threads a flow, whole sign-off runs one at a time with ``-j 8``).
The same run rebuilds release 1.2 from this tree. Release 1.3 is rebuilt the
same way from a checkout of its tag ``v1.3``, and earlier releases from
theirs (``v1.0`` to ``v1.2``).

6 Release 1.3: the 1.2 GHz grade
================================

6.1 Release
-----------

Release 1.3 of Lenham-DBP is release 1.2's function built anew for the
mesh's next speed bin: ``mesh_clk`` at 1.2 GHz (833 ps) in func and mbist,
10 ns in shift, in release 1.2's tile slot (plan section 19). Its levels are
``dbp_bank_1g2``, placed four times with the east pair mirrored, and
``lenham_dbp_1g2``. It is the tree of commit ``f1e32d4``, as built and
judged by one ``make signoff`` from a clean checkout (``runs/signoff_9.rst``),
which also rebuilt and signed off release 1.2 with its results unchanged.
The tag ``v1.3`` stands on the commit that adds this note and the run's
records; it differs from ``f1e32d4`` only in ``doc/``, ``runs/``, the README
and the routed pictures, which no build step reads but the sign-off record
check, which reads ``runs/signoff.csv`` as that run wrote it.

6.2 Changes against release 1.2
-------------------------------

- No RTL, bench, model or patch change: the bank's RTL is release 1.1's and
  the top's release 1.2's patched copy; every bench run is the release's.
- Constraints: one SDC per level for both grades, ``DBP_GRADE`` selecting
  the period and, at the bank, the spine split (460 ps outside at 833 ps),
  the reset's own 530 ps outside part (DR-SG-4) and a 15 ps least delay on
  the scan inputs. Port budgets stay in picoseconds.
- Flow: the grade's settings by stage in ``flow/common/grade.tcl``, each with
  its reason (plan section 19.4): the bank's scan enable pin buffer, release
  1.2's pin table at the top, the top's repair prices and margins and a
  fourth M8 supply pair. Release 1.2's column is its own settings.
- Flow, both grades: post-route repair routes again the nets that a
  taken-back repair step left unwired; content stamps are safe for two makes
  at once.
- Make: ``make signoff`` runs release 1.2 and the grade side by side;
  ``make handoff`` builds both grades' views. CI runs in two lanes and adds
  the grade's bank flow, equivalence proof, floorplan check and early runs.
- Checks: the test note takes each run's configuration from the run; the
  measurements take the grade's period and skew limit (41 ps).

6.3 Signed off
--------------

The installed sign-off command gave SIGNOFF PASS at every configuration in
the release run, each whole run with ``--record``, as the following table
shows.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Configuration
     - Verdict
     - Main figures
   * - ``dbp_bank_1g2``
     - SIGNOFF PASS, 29 checks
     - setup +33.8 ps at SS, hold +10.7 ps at FF, static drop 0.43%,
       21.04 mW at TT, 82.296 x 126.36 um, 17,753 placed cells;
       ``[frozen]`` 4 of 4 against release 1.2's bank
   * - ``lenham_dbp_1g2``
     - SIGNOFF PASS, 30 checks
     - setup +5.2 ps at SS, hold +14.9 ps at FF, static drop 1.94%,
       88.65 mW at TT, 183.168 x 255.96 um, 11,098 placed cells in the top;
       ``[frozen]`` 4 of 4 against release 1.2's top
   * - ``dbp_bank``, ``lenham_dbp``, ``lenham_dbp_eco`` (release 1.2)
     - SIGNOFF PASS, 28, 29 and 30 checks
     - release 1.2's figures unchanged: setup +38.0, +32.8 and +32.7 ps at
       SS, hold +10.9, +13.8 and +13.8 ps at FF; the ECO's 36 cells added and
       none moved; flat +37.9 ps and +12.9 ps; measurements as
       ``runs/measure_5.rst`` (skew 37.3 ps at SS, idle power 4.00%)

The project's own checks passed on the grade's layouts: flat timing across
the levels (+22.2 ps setup at SS, +7.7 ps hold at FF, capture at 833 ps) and
every measurement of ``runs/measure_6.rst`` (scan chains of at most 417 flops
and their flush, SLVT share 2.55% and 11.81%, partition utilization 51.77%,
channels 3.24 um, idle power 4.47% of full load, skew across the levels
38.2 ps at SS and 22.1 ps at FF against 41 ps). The reset check is release
1.2's: the grade's RTL and harness are the same.

6.4 Pending and open weaknesses
-------------------------------

``signoff/pending`` is empty. The open weaknesses, none a missed target,
are those of the README: the grade top's +5.2 ps setup on its port runs into
the south banks, its static drop 0.4 mV under the limit, DR-SG-5 (the bank's
scan inputs padded against 31.5 ps), DR-SG-6 (flat timing in shift times
almost no gated register), and release 1.2's DR-25, mutant survivors and
typical-only SRAM views.

6.5 Hand-off views
------------------

``make handoff`` builds the grade's views into ``build/handoff_1g2`` beside
release 1.2's in ``build/handoff``: for each level the GDS (the top's
assembled with the four banks), LEF, Liberty at SS, TT and FF (each written
in a session of its own), the final netlist, SPEF at SS, TT and FF and the SDC
of each mode resolved at 833 ps, with ``MANIFEST.txt`` naming the stage and
commit of each view.

6.6 Reproducing the release
---------------------------

From a clean checkout with ``build/`` linked to an empty folder::

    make signoff
    make handoff

The release run took 104.0 minutes (release 1.2 and the grade side by side, 6
threads a flow, whole sign-off runs one at a time with ``-j 8``).

7 Release 1.2
=============


7.1 Release
-----------

Release 1.2 of Lenham-DBP is release 1.1 with one functional change made as
an ECO: the per-bank prediction disable ``CTRL.BANK_OFF`` (interface
specification, section 6.4; plan section 18). It is the tree of commit
``3fb4d39``, as built and judged by one ``make signoff`` from a clean
checkout (``runs/signoff_8.rst``). The tag ``v1.2`` stands on the commit
that adds this note and the run's records; it differs from ``3fb4d39`` only
in ``doc/``, ``runs/``, the README and the routed pictures, which no build
step reads but the sign-off record check, which reads ``runs/signoff.csv``
as that run wrote it.

The frozen design is release 1.1's RTL and scripts. ``make`` rebuilds its
bank and top to GDS and signs both off; the ECO then runs on the top's
routed database. The RTL, model and bench change is the patch
``eco/bank_off.patch``, applied by make to a copy under ``build/eco``.

7.2 Changes against release 1.1
-------------------------------

- Function: ``CTRL[15:12]`` ``BANK_OFF``, one bit a bank. A bank whose bit
  is set answers code 0 at the port and goes on training; the event
  counters count its own code. The fields of one ``CTRL`` write apply one
  at a time within the interface's window (design review DR-25): firmware
  must not clear a ``BANK_OFF`` bit in the write that changes ``ENABLE``
  or a threshold.
- Layout ECO on the top only: 36 cells added in free sites (4 scan flops,
  their next state, the code mask and the read-back), 74 nets routed again,
  no release cell moved, removed or resized. The bank's views are
  release 1.1's.
- Bench: directed runs for DR-14 (register reset values after writes),
  DR-20 (sampler swap at ``GEN_SIZE`` 4), the write buffer's in-operation
  window (``inop_window``), resets at every stage of a request
  (``pipe_reset``) and the memory-test drain (``drain_sig``); four
  ``BANK_OFF`` runs in the patched bench.
- Flow: every stage fails when its electrical report with the static test
  pins free lists a violator; the top's global-route stage buffers the
  ``tst_scan_en`` port net, which read 336 ps against 320 ps there.
- CI starts from an empty build folder in every run, and runs the ECO
  configuration's lock, design and bench checks on the patched copy.

7.3 Signed off
--------------

The installed sign-off command gave SIGNOFF PASS at every configuration in
the release run, each whole run with ``--record``, as the following table
shows.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Configuration
     - Verdict
     - Main figures
   * - ``dbp_bank``
     - SIGNOFF PASS, 28 checks
     - setup +38.0 ps at SS, hold +10.9 ps at FF, static drop 0.25%,
       19.25 mW at TT, 82.296 x 126.36 um, 17,962 placed cells
   * - ``lenham_dbp`` (release 1.1's top, rebuilt)
     - SIGNOFF PASS, 29 checks
     - setup +32.8 ps at SS, hold +13.8 ps at FF, static drop 1.74%,
       80.93 mW at TT, 183.168 x 255.96 um, 10,846 placed cells in the top
   * - ``lenham_dbp_eco`` (release 1.2's top)
     - SIGNOFF PASS, 30 checks
     - setup +32.7 ps at SS, hold +13.8 ps at FF, static drop 1.75%,
       80.93 mW at TT, 10,882 placed cells in the top; ``[frozen]`` 5 of 5,
       36 cells added, none moved, removed or resized, 74 nets routed again;
       equivalence with the patched RTL resynthesised

The project's own checks passed on the ECO layout: flat timing across the
levels (+37.9 ps setup at SS, +12.9 ps hold at FF), the four-state reset
check of the frozen and of the patched RTL, and every measurement of
``runs/measure_5.rst`` (scan chains of at most 417 flops and their flush,
SLVT share 1.25% and 5.02%, partition utilization 51.82%, channels 3.24 um,
idle power 4.00% of full load, skew across the levels 37.3 ps at SS and
25.4 ps at FF).

7.4 Pending
-----------

``signoff/pending`` is empty: no check of the sign-off command and no target
of the specification is open.

7.5 Open weaknesses
-------------------

The following items are not targets and stay open in this release:

- A ``CTRL`` write that clears a ``BANK_OFF`` bit and also clears ``ENABLE``
  or changes a threshold gives up to three requests in its window the
  bank's own code (DR-25). The interface specification bars that write in
  firmware; the RTL fix that aligns the field with ``ENABLE`` is open, and
  with it a whole-word window in the model (DR-26).
- Mutant survivors: bit 30 of a bank event counter's increment (own preset
  only), bank 1's reset register in one stage valid (needs a reset shorter
  than 4 cycles), a sampler wait count that still reaches its bound, and
  bank 0's request data loaded every cycle (equivalent at the ports by
  argument, no formal proof). Test note, section 7.6.
- The bank's routed utilization has 18.9 um2 of routed area to the 52%
  ceiling, less than it moves between outlines (Lenham-DBP plan, section
  13.2).
- CI takes 29 min 12 s from an empty build folder on the idle machine,
  against an aim of 20 minutes; most of it is the mutant checks of both
  levels and the bank's flow through global placement.
- Every SRAM path figure rests on typical-only SRAM views with a 10% derate.

7.6 Hand-off views
------------------

``make handoff`` builds the views into ``build/handoff``, one folder a level,
with ``MANIFEST.txt`` listing each view, the stage and commit that made it and
its SHA-256. The top's views are the ECO'd top's; the bank's are release
1.1's, unchanged. The views are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Views
   * - ``dbp_bank``
     - LEF abstract; Liberty at SS, TT and FF; final netlist; SPEF at SS, TT
       and FF; GDS; SDC for func, shift and mbist with the mode resolved
   * - ``lenham_dbp``
     - assembled GDS of the ECO layout with the four banks merged; LEF
       abstract and Liberty timing model of the whole block at SS, TT and
       FF; final netlist; SPEF at SS, TT and FF; SDC for func, shift and
       mbist with the mode resolved

The three SPEF files of a level are equal, since one set of RC rules serves
every corner in the kit's extraction. The manifest names the commit as
``3fb4d39-dirty``: the release run had rewritten ``runs/signoff.csv`` and the
routed pictures in its checkout, which the tag commit holds. The integration note
(``doc/integration.rst``) and the test note (``doc/test.rst``) give their
figures from the release run and its hand-off.

7.7 Reproducing the release
---------------------------

From a clean checkout with ``build/`` linked to an empty folder::

    make signoff
    make handoff

The release run took 69.4 minutes on 8 threads (both levels' flows
and whole runs, the ECO and its whole run, flat timing, the reset checks and
the measurements). Release 1.1 alone is rebuilt by ``make bank-gds
bank-signoff top-gds top-signoff``.
