===========================================================
Closure 1: root gates, outline, clock balance and ECO stage
===========================================================

1 Scope
=======

The runs that decided the closure after the RTL change for the idle power
target (bank root gates, spine wake, registered AHB-Lite read; RTL of
``81c3bb1``). Each row of the table below is one run; the trial layouts ran
in their own build folders, the others in ``build/flow`` and
``build/signoff``. The release run that follows them is recorded in
``signoff_6.rst``.

2 Runs
======

The runs are listed in the following table in the order they were made
(times UTC, 23 December; the trials A and B ran
before 05:40 in their own folders).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Run
     - Command and tree
     - Outcome
   * - A, bank trial
     - ``make bank-gds BANK_BUILD=build/flow_dev/bank`` on flow ``48d6c0e``
     - Outline 82.404 x 126.36 um, partition utilization 51.74 %, setup
       +34.3 ps at SS, hold +10.4 ps at FF, no router marker; the ECO stage
       changed nothing; root gate setup +384.4 ps, hold +392.8 ps
   * - B, top trial
     - ``make top-gds TOP_BUILD=build/flow_dev/top`` on the bank of run A
     - Die 183.384 x 255.96 um; skew across the levels 44.6 ps at SS and
       30.7 ps at FF by the flow's own extraction; flat setup +12.4 ps, hold
       +11.5 ps at FF, port-path hold +14.9 ps at SS
   * - C, bank layout checks, 05:14
     - ``signoff run signoff/dbp_bank.toml --only`` (every layout and timing
       check) on the bank of ``make bank-gds`` at 04:57 (tree of ``81c3bb1``)
     - FAIL parasitics: ``tst_scan_in[0]`` and its buffer's output net had
       no parasitics; all else passed
   * - D, bank whole, 05:30
     - ``make bank-signoff`` on the bank of ``make bank-gds`` at 05:17
       (tree of ``79ed9d0``, bench of ``25d6885`` with working-tree edits)
     - FAIL record only: die 10,413 um2 against the recorded 9,819, power
       19.30 mW against 19.76
   * - E, bank whole, 05:46
     - ``make bank-signoff SIGNOFF_FLAGS=--record`` on the same layout, tree
       of ``ba16b0b``
     - SIGNOFF PASS, figures recorded
   * - F, top whole, 05:48
     - ``make top-signoff`` on ``make top-gds`` of 05:40 (tree of
       ``ba16b0b``) with the bank of run E
     - FAIL mutants (``one_bank`` over its watchdog with no mutant on, bench
       of the working tree before ``f86b0bc``), levels (a comment edit of
       ``rtl/bank/dbp_mbist.sv`` during the run), record (die and power
       moved); 27 checks passed
   * - G, skew, 06:42
     - ``make measure-skew-ss measure-skew-ff`` on copies of runs E and F
     - FAIL at SS: 45.4 ps against 45 ps, all of it the SRAM clock pins
       (396.0 to 441.4 ps); FF not reached
   * - H, bank and top, 06:45
     - ``make bank-gds top-gds top-skew`` on ``535894a``
     - Skew 30.1 ps at SS and 24.3 ps at FF; SRAM clock pins within 26.4 ps

3 Causes and fixes
==================

Run C. The clock-tree stage buffers each input port that meets logic and
names the buffer after the port. For ``tst_scan_in[0]``, whose chain starts
at an inverter, the name kept the bit's brackets, which the extracted
parasitics read as a bus, so the timer found neither the buffer's input nor
its output net annotated. The buffer names now take underscores (commit
``79ed9d0``). Run D passed parasitics and every other check.

Run F. The mutant check runs the bench on the RTL as its own reader takes it,
first with no mutant on. The working-tree bench of that moment sent more
register reads in ``one_bank``, which with the registered AHB-Lite read took
longer than the run's 40,000-cycle watchdog. The bench of ``f86b0bc`` passes
that first run and scores 29 of 30 and 17 of 20 (``--only mutants``).

Run G. The bank's clock-tree stage put each SRAM clock buffer on the tree
level nearest the register mean, a choice in steps of 20 to 50 ps, so the
SRAM clock pins spread 45.4 ps across the block while the registers of both
levels spread 30.1 ps. The stage now trims the buffer's size as well as its
level (commit ``535894a``), and the SRAM clock pins lie within the registers'
spread.

4 Before and after
==================

The figures of each class before the closure (run 5, ``signoff_5.rst``, and
``measure_1.rst``) and after the last run of this record are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Partition utilization, routed
     - 55.5 %
     - 51.74 % (run A)
   * - Bank die
     - 77.706 x 126.36 um
     - 82.404 x 126.36 um, 10,412.6 um2
   * - Top die
     - 173.99 x 255.96 um
     - 183.384 x 255.96 um, 46,939 um2
   * - Skew across the levels, SS / FF
     - 93.0 / 49.1 ps
     - 30.1 / 24.3 ps (run H)
   * - AHB read-data registers clocked apart
     - 32, one buffer late
     - none
   * - Bank setup at SS / hold at FF, sign-off
     - +41.3 / +9.9 ps
     - +39.2 / +9.8 ps (run E)
   * - Top setup at SS / hold at FF, sign-off
     - +19.2 / +11.2 ps
     - +6.3 / +9.4 ps (run F)
   * - Post-route ECO stage
     - none
     - both levels, in every run; no change needed in runs A, B, E, F, H

5 Not checked here
==================

Idle power was not measured on these layouts; the release run measures it.
Runs A and B were not signed off, since the sign-off configurations read
``build/flow``.
