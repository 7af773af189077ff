.. ============================================================================
.. wide_function.rst : release 1.7's function checks and the metal revision
..                     of each product, a section for the test note
.. ============================================================================

Release 1.7: function and metal revision
========================================

1 Scope
-------

This section covers the function checks of release 1.7, the 1.1 GHz product
in the wide tile slot (levels ``dbp_bank_wide`` and ``lenham_dbp_wide``), and
the metal revision that ``REVISION`` reads in each product (review finding
DR-R17-1). It gives the checks that were run, the commands and their
results. Layouts, timing, the gate-level runs and the whole sign-off runs of
release 1.7 are not part of it.

2 Function
----------

Release 1.7 has release 1.6's function: the per-bank disable, one whole
``CTRL`` word per request, ``REVISION``, ``DEAD_THR`` = 0 turning dead
predictions off, and a prediction latency of 7 cycles. Its copy,
``build/grade/tree_wide`` (``make wide-tree``), is made as release 1.6's
``build/grade/tree_r1`` (``make fix-tree``): the grade's copy with
``eco/revision_1.patch`` applied fourth. Release 1.7 is a new base at metal
revision 0, so ``REVISION`` reads 0x0000_0000. Its clock period is 0.909 ns.

3 Metal revision
----------------

3.1 Finding
~~~~~~~~~~~

DR-R17-1: the fourth patch wrote metal revision 1 twice, in the copy's
register block and in the model, with a model self-test that expected
0x0000_0001, and the tie check took its expected value from the RTL's
constant. A copy built from the four patches read 1, and its bench, the
model's self-test and the tie check passed it, since all three took the
value from the patch. A copy with 0 written by hand failed the patch's own
self-test.

3.2 One setting a product
~~~~~~~~~~~~~~~~~~~~~~~~~

Each product of release 1.6's function has one setting, two hex digits in a
make include. Make writes two packages from it into the product's copy after
the patch: ``lenham_rev_pkg`` (``rtl/top/lenham_rev_pkg.sv``) and
``dbp_model_rev_pkg`` (``tb/dbp_model_rev_pkg.sv``), each holding
``METAL_REVISION``. The generator is ``rev_pkg_write`` in
``tools/fix_fn.mk``; a package is rewritten only when its content changes,
and the copy's stamp reads both, so a new value rebuilds the copy. No file
of a copy is edited by hand.

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 30

   * - Product
     - Setting
     - Value
     - ``REVISION``
   * - Release 1.5
     - ``eco/revision.patch``, the RTL's and the model's constant
     - 0
     - 0x0000_0000
   * - Release 1.6
     - ``FIX_METAL_REVISION``, ``tools/fix_fn.mk``
     - 01
     - 0x0000_0001
   * - Release 1.7
     - ``WIDE_METAL_REVISION``, ``tools/wide_fn.mk``
     - 00
     - 0x0000_0000

The readers of a product's setting are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reader
     - How it reads the setting
   * - RTL
     - ``rtl/top/lenham_regs.sv`` of the copy: ``METAL_REVISION`` =
       ``lenham_rev_pkg::METAL_REVISION``, which wires each bit's tie
       wrapper
   * - Model
     - ``tb/dbp_model_pkg.sv`` of the copy: ``METAL_REVISION`` =
       ``dbp_model_rev_pkg::METAL_REVISION``, from the same setting by the
       same generator. The package stands among the bench's files, so the
       gate-level runs, which replace the RTL by a netlist, still have it.
   * - Model's self-test
     - ``+metal_revision=HH``, the setting as make gives it: the model's
       ``REVISION`` word must equal it. A run without the argument fails.
   * - Tie check
     - Its expected value is the setting: ``fix-rev-ties-routed``,
       ``wide-rev-ties``
   * - Top fix stage of release 1.6
     - ``FIX_REV_VALUE`` = 0x followed by ``FIX_METAL_REVISION``
       (``tools/fix.mk``); the stage's stamp reads the copy's package
   * - Bench
     - The ``REVISION`` reads of ``protocol`` compare with the model. A run
       that gives ``+revision=HHHHHHHH`` also compares with that word. The
       release 1.7 configurations give ``+revision=00000000`` in their run
       of ``protocol``, a value that comes from neither the RTL nor the
       model nor the setting.

A wrong setting reaches the RTL, the model, the self-test and the tie check
alike; the written word of release 1.7's run refuses it (section 4.2).

3.3 Interface specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The committed interface specification stays release 1.5's. The patch
carries the ``REVISION`` row into each copy's specification: 0 in release
1.5, 1 in release 1.6, 0 in release 1.7, and the field behaviour gives the
same values as words.

4 Runs
------

4.1 Tree
~~~~~~~~

Every figure of sections 4 and 5 comes from runs on the working tree at
commit ``0638af1`` with uncommitted changes, between 04:29 and 05:01 UTC on
2026-12-25, and the gate-level runs of section 5 between 05:05 and 05:17 UTC
(commits ``a0900c0`` and ``af3532b`` came in at 05:07 and change plan, stage
and run record files alone). The uncommitted changes that this section
covers are
``eco/revision_1.patch``, ``designs/dbp_bank_1g2_r1.json``,
``designs/lenham_dbp_1g2_r1.json``, ``designs/dbp_bank_wide.json``,
``designs/lenham_dbp_wide.json``, ``tools/fix_fn.mk``, ``tools/fix.mk``,
``tools/grade_fn.mk`` and ``tools/wide_fn.mk``. The other uncommitted
changes of the tree at that time touch no RTL, bench, model, patch or design
file. The baseline of section 5 ran between 03:59 and 04:16 UTC on commit
``3a47dcb`` with uncommitted changes outside these files, before any of
them. Each command ran with ``SIGNOFF_JOBS=4 GRADE_FN_JOBS=4
BENCH_THREADS=4 SIGNOFF_OUT=build/h1/new/signoff``.

4.2 Release 1.7
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Command
     - Verdict
     - Result
   * - ``make wide-tree``
     - made
     - The copy differs from release 1.6's in ``rtl/top/lenham_rev_pkg.sv``
       and ``tb/dbp_model_rev_pkg.sv`` alone (``make wide-bench-selftest``)
   * - ``make wide-bench``
     - pass, 103 s
     - Model's self-test with ``+metal_revision=00``: 308 checks, 0 failed.
       Own bench with the probes at 0.909 ns: 19 of 19 runs pass, among
       them ``test=protocol,then=bank_off_regs,revision=00000000``, whose
       four ``REVISION`` reads give 0x0000_0000 against the model and the
       written word
   * - ``make wide-model-selftest``
     - pass, 2 s
     - Release 1.6's model (metal revision 1) under the setting 00: MODEL
       FAIL, 1 of 308 checks failed, "REVISION reads 0x00000001, the
       setting's metal revision 0x00". The same build without a setting:
       MODEL FAIL, 1 of 308 failed, "no +metal_revision=HH"
   * - ``make wide-bench-selftest``
     - pass, 40 s
     - Release 1.6's copy, RTL and model at metal revision 1, under
       release 1.7's run of ``protocol``: BENCH FAIL, 2 errors, both reads
       against the written word refused ("written REVISION after reset:
       read 0x00000001, the run's +revision gives 0x00000000"), the model's
       compare refused none
   * - ``make wide-bank-rtl-signoff``
     - SIGNOFF PARTIAL, 164 s
     - lock 3 of 3, design 14 of 14, bench 15 of 15 (12 runs BENCH PASS at
       0.909 ns), coverage 3 of 3: lines 100 % (722 of 722), branches
       100 % (292 of 292); 20,569 bench cycles, latency 7 cycles
   * - ``make wide-top-rtl-signoff``
     - SIGNOFF PARTIAL, 145 s
     - lock 3 of 3, design 14 of 14, bench 15 of 15, coverage 3 of 3:
       lines 99.66 % (1,174 of 1,178), branches 98.943 % (468 of 473)
   * - ``make wide-bank-mutants``
     - SIGNOFF PARTIAL, 139 s
     - 96.667 % (29 of 30), control 100 % (20 of 20)
   * - ``make wide-top-mutants``
     - SIGNOFF PARTIAL, 320 s
     - 96.667 % (29 of 30), control 90 % (18 of 20)
   * - ``make wide-reset-x``
     - RESET X PASS
     - 600 cycles after a 4-cycle reset, no unknown control output
   * - ``make wide-top-ci-rev-ties``
     - pass, 3 s
     - The copy's top synthesised with black-box banks
       (``build/flow/top_ci_wide``): 16 of 16 tie cells, 8 of 8 bits on
       their tie-low, rev-ties PASS; the bad input refused at bits 0 and 7
   * - ``make wide-rev-ties``
     - FAIL
     - On ``build/flow/top_wide/synth/synth.v`` as found (written 04:06 UTC;
       its stamp lists ``build/grade/tree_r1``'s RTL): bit 0 on its
       tie-high, 7 of 8 bits. That netlist is release 1.6's RTL at metal
       revision 1, which the check refuses.

The sign-off runs give SIGNOFF PARTIAL, as ``--only`` leaves checks out;
none is signed off by them.

5 Release 1.6 unchanged
-----------------------

Release 1.6's targets ran before the change (baseline, section 4.1) and
after it, with the results of the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - Command
     - Baseline
     - After
   * - ``make fix-bench``
     - 308 model checks pass; 18 of 18 runs pass
     - The same; every run's log equals the baseline's but for its times
   * - ``make fix-bench-selftest``
     - thresholds run BENCH FAIL, 197 errors, 6 of 6 and 16 of 16 cases
       refused; protocol run BENCH FAIL, 2 of 2 reads refused
     - The same logs; the RTL taken back also lists the generated package
   * - ``make fix-mutants``
     - 0 of 3 survived
     - The same table; each mutant's run log equals the baseline's
   * - ``make fix-bank-rtl-signoff``, ``make fix-top-rtl-signoff``
     - every item passed; bank lines and branches 100 %, top 99.66 % and
       98.943 %; 20,569 bench cycles
     - Figures equal, every item's text equal but for the output folder
   * - ``make fix-bank-mutants``, ``make fix-top-mutants``
     - 96.667 % and 100 %; 96.667 % and 90 %
     - Figures equal; the same 51 mutants with the same verdicts in each
       level. The run that caught a mutant first differs for 3 and 9; it
       differs for 25 of the bank's between the baseline and a run of
       2026-12-24 on the same inputs.
   * - ``make grade-rev-ties``
     - PASS, bad input refused at bits 0 and 7
     - The same output
   * - ``make fix-reset-x``
     - not run
     - RESET X PASS
   * - Fixed top's resynthesis
     - ``build/flow/top_1g2_r1/synth/synth.v``, sha256 ``be168a22``
     - The new source list with the package, synthesised into
       ``build/h1/fixsynth`` under commit ``3a47dcb``'s constraints:
       byte-equal
   * - ``signoff run -j 4 signoff/dbp_bank_1g2_r1.toml --only gatesim``,
       the same for ``lenham_dbp_1g2_r1`` (``--out`` under
       ``build/h1/new/signoff``)
     - Release run 12 (``build/signoff/*_1g2_r1_full``): gatesim 24 of 24
       items passed at each level
     - 24 of 24 items passed at each level, the same items, in 391 s and
       167 s; the layouts and netlists read are the release run's, the same
       sha256; the sources differ in the changed files and the two packages
   * - Top fix stage ``flow/fix/top_1_rewire.tcl``
     - ``build/flow/top_1g2_r1/1_rewire.odb``
     - Run into ``build/h1/fixtop`` with ``FIX_REV_VALUE`` from the setting
       (0x01): the database, its changes and base-cell records byte-equal;
       REVISION bit 0 moved to its tie-high, bits 1 to 7 on their tie-low

The tie check of release 1.5 (``make grade-rev-ties``) still takes its
expected value from release 1.5's RTL constant, as release 1.5 keeps
``eco/revision.patch`` unchanged.
