==============================================================================
Release 1.6, fix runs: dbp_bank_1g2_r1, lenham_dbp_1g2_r1 (metal revision 1)
==============================================================================

1 Scope
=======

This record gives the runs that made and judged release 1.6's metal-only
fix on release 1.5's grade base (plan section 22): the choices that the
fix's stages made by query, every connection that they changed, the timing
read before any wire was laid, the trials that chose the bank stage, the
routed and sign-off figures before and after the fix, the wrong variants
and the four-patch bench on release 1.5's layouts.

All runs below are development runs, kept here for the history of the
fix; release 1.6's figures are those of release run 12 (commit
``d7103d4``, ``make signoff``, ``runs/signoff_12.rst``), which stand where
they differ. The layouts ran by ``make fix-layouts`` (6 threads a stage)
with the fix's stages as they stood before their committed form: the
stamps of the stages record other contents of ``flow/fix/common.tcl``,
``bank_1_rewire.tcl``, ``bank_2_route.tcl`` and ``top_2_route.tcl`` than
commit ``f70cb83`` holds. The committed stages print a note on the
prediction path's margin and check the nets rerouted beside the touched
ones (DR-R16-9, DR-R16-13), which the stages of these layouts did not.
Release run 12 ran the committed stages from a clean checkout: they made
the choices, connections and tap moves of sections 3 and 4, printed the
note (+3.2 ps) and found 0 nets rerouted beside the touched ones at both
levels, and the fixed bank's final database has the SHA-256 of the
development one (``e7f9995fb39a...``,
``build/fix_variants/identity_selftest.log``). Every figure of this record
that the release run also gives equals the release run's, but for the
times of the four-patch bench on release 1.5's layouts (section 8).
The whole runs ran by ``make fix-bank-signoff-run`` and ``make
fix-top-signoff-run`` (``-j 8``, without ``--record``, so their ``record``
check fails: ``runs/signoff.csv`` has no row for either configuration
before the release run records one); then ``make fix-variants``,
``fix-base-gatesim``, ``fix-base-identity`` and its self-test,
``fix-rev-ties-routed``, ``fix-flat``, ``fix-least``, ``fix-scan-hold``
and ``fix-metal-measure``. The bank's whole run judged its ``[frozen]``
before ``clock_tree`` was kept in the bank's configuration (12 items); the
committed configuration keeps it, and release run 12 judged 13 of 13. The
function checks (``make fix-bench``, ``fix-bench-selftest``,
``fix-mutants``, ``fix-reset-x``, ``fix-rtl-signoff``, ``fix-bank-mutants``,
``fix-top-mutants``) ran on the copy of the committed patch (test note,
section 7.11). ``make fix-own-measure`` ran in the tree of commit
``fa31ecc`` with one working change, ``scripts/measure_runs.py``: its pair
check knew one configuration a level at the grade, and stopped the first
measurement ("build/signoff/dbp_bank_1g2_r1_full/report.json is not a
sign-off report of dbp_bank at grade 1g2 (dbp_bank_1g2), but of
dbp_bank_1g2_r1"); it now names the base and the fix at each level
(commit ``164c1f9``). The measurement then passed the pair check, chains,
flush, SLVT share, utilization and channels; its log ends at the power
measurement with no verdict, so idle power, skew across the levels and the
summary come from release run 12 (``runs/measure_9.rst``). Trials A to C ran the bank's first stage by hand on the
same base database. Slacks in the flow are the stages' (global-route
estimates in the first stage, the flow's extraction in the final report);
sign-off slacks are setup at SS and hold at FF in func.

2 Base
======

The stages start from release 1.5's final databases of the grade,
``build/flow/bank_1g2/8_final.odb`` and ``build/flow/top_1g2/8_final.odb``.
``make fix-base-identity`` found their SHA-256 equal to the ones that
release 1.5's committed spare maps record (``doc/spares/``): bank
``5119cccc583f...``, top ``6f0265a8aa4a...``. Its self-test, with the fixed
bank's database (``e7f9995fb39a...``) in place of release 1.5's, failed as
it must. Release 1.5's figures (``runs/signoff_11.rst``,
``runs/lenham_dbp_1g2_base_1.rst``): bank +42.8 ps setup and +11.2 ps hold
at sign-off, +35.0 and +12.2 ps on the flow's extraction; top +11.9 and
+13.5 ps at sign-off, +18.1 and +13.2 ps in the flow. Sign-off's timing of
the bank's prediction register on release 1.5's layout, with sign-off
parasitics: ``prd_code_q[0]`` +62.8 ps, ``prd_code_q[1]`` +70.0 ps.

3 Bank stage: what it found
===========================

``flow/fix/bank_1_rewire.tcl`` printed the choices of the following table
(``build/flow/bank_1g2_r1/1_rewire.log``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Query
     - Found
   * - Threshold input nets (``D`` of ``cfg_dead_thr_q[3:0]``)
     - ``net2100``, ``net2153``, ``net2103``, ``net2263``
   * - Prediction register
     - ``prd_code_q[0]`` (live), ``prd_code_q[1]`` (dead) at (32.9, 65.5) um
   * - Dead compare
     - net ``_05881_`` (``AO32x1_SL`` ``_18206_``), 1 level before both
       bits: pin B of the live bit's ``AND3`` ``_18208_`` and of the dead
       bit's ``NOR2`` ``_18209_``
   * - Polarity
     - ``_05881_`` high means not dead, with the lookup enabled; no other
       net at the dead bit's boundary
   * - Cluster A (flag, select, gate)
     - ``spare_c29``, 3.9 um from the compare's cells: ``dff0`` at (32.0,
       69.5), ``sel_ao22`` (32.7, 70.3), ``sel_inv`` (33.4, 70.1),
       ``inv1`` (32.8, 70.6), ``nand2`` (32.0, 70.9) um
   * - Cluster B (zero detect)
     - ``spare_c25``, 0.2 um from the threshold registers: ``nor2`` at
       (81.0, 65.2), ``aoi21`` (81.8, 64.7), ``nand2`` (80.7, 65.2),
       ``inv3`` (81.5, 65.2) um, and its tie-high net ``spare_c25_hi``
   * - Next chain flop
     - ``u_counter_engine.wb_data_q[5][15]`` on the flag's leaf
       ``clknet_leaf_19__03655_``, 1.0 um away; the flop before it
       ``u_counter_engine.dec_data_q[15]`` (through hold buffer
       ``hold2181``); scan enable net ``scan_enable_leaf_4_9``
   * - Threshold input chains (``D`` net, then toward the port)
     - bit 0 ``net2100``, ``net1685``, ``net1684``; bit 1 ``net2153``,
       ``net1687``, ``net1686``; bit 2 ``net2103``, ``net1689``,
       ``net1688``; bit 3 ``net2263``, ``net1717``, ``net1716``

The tap search moved one tap a round, the worst setup path's bit first, as
the following table shows (flag's setup at SS and hold at FF on
global-route estimates; taps count nets from the ``D`` net toward the
port).

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 20 30

   * - Round
     - Taps (bits 0 to 3)
     - Flag setup (ps)
     - Flag hold (ps)
     - Move after the round
   * - 1
     - 0 0 0 0
     - -39.7
     - +67.8
     - bit 3 to ``net1717``
   * - 2
     - 0 0 0 1
     - -35.2
     - +55.6
     - bit 1 to ``net1687``
   * - 3
     - 0 1 0 1
     - -28.0
     - +55.6
     - bit 2 to ``net1689``
   * - 4
     - 0 1 1 1
     - -26.6
     - +53.8
     - bit 0 to ``net1685``
   * - 5
     - 1 1 1 1
     - -6.7
     - +53.8
     - bit 3 to ``net1716``
   * - 6
     - 1 1 1 2
     - -0.2
     - +35.8
     - bit 1 to ``net1686``
   * - 7
     - 1 2 1 2
     - +4.5
     - +35.8
     - bit 0 to ``net1684``
   * - 8
     - 2 2 1 2
     - +5.2
     - +35.8
     - bit 2 to ``net1688``
   * - 9
     - 2 2 2 2
     - +48.2
     - +35.8
     - none: over +30 ps

Final taps, each after the first hold buffer of its input: ``net1684``,
``net1686``, ``net1688``, ``net1716``. No move was taken back; the flag's
hold never fell under the stage's 10 ps.

4 Connections changed
=====================

Bank. The 37 connections that the stage changed
(``build/flow/bank_1g2_r1/1_rewire_changes.txt``, in order; a pin that
moved twice is listed each time) are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 8 24 28

   * - Instance
     - Pin
     - Old net
     - New net
   * - ``spare_c25_nor2``
     - A
     - ``spare_c25_tie``
     - ``net2100``
   * - ``spare_c25_nor2``
     - B
     - ``spare_c25_tie``
     - ``net2153``
   * - ``spare_c25_nor2``
     - Y
     - (open)
     - ``fix_thr_zero_lo``
   * - ``spare_c25_aoi21``
     - A1
     - ``spare_c25_tie``
     - ``net2103``
   * - ``spare_c25_aoi21``
     - A2
     - ``spare_c25_tie``
     - ``spare_c25_hi``
   * - ``spare_c25_aoi21``
     - B
     - ``spare_c25_tie``
     - ``net2263``
   * - ``spare_c25_aoi21``
     - Y
     - (open)
     - ``fix_thr_zero_hi``
   * - ``spare_c25_nand2``
     - A
     - ``spare_c25_tie``
     - ``fix_thr_zero_lo``
   * - ``spare_c25_nand2``
     - B
     - ``spare_c25_tie``
     - ``fix_thr_zero_hi``
   * - ``spare_c25_nand2``
     - Y
     - (open)
     - ``fix_thr_nonzero``
   * - ``spare_c25_inv3``
     - A
     - ``spare_c25_tie``
     - ``fix_thr_nonzero``
   * - ``spare_c25_inv3``
     - Y
     - (open)
     - ``fix_dead_off_d``
   * - ``spare_c29_sel_inv``
     - A
     - ``spare_c29_tie``
     - ``scan_enable_leaf_4_9``
   * - ``spare_c29_sel_inv``
     - Y
     - (open)
     - ``fix_scan_en_n``
   * - ``spare_c29_sel_ao22``
     - A1
     - ``spare_c29_tie``
     - ``fix_dead_off_d``
   * - ``spare_c29_sel_ao22``
     - A2
     - ``spare_c29_tie``
     - ``fix_scan_en_n``
   * - ``spare_c29_sel_ao22``
     - B1
     - ``spare_c29_tie``
     - ``net2063``
   * - ``spare_c29_sel_ao22``
     - B2
     - ``spare_c29_tie``
     - ``scan_enable_leaf_4_9``
   * - ``spare_c29_sel_ao22``
     - Y
     - (open)
     - ``fix_dead_off_mux``
   * - ``spare_c29_dff0``
     - D
     - ``spare_c29_tie``
     - ``fix_dead_off_mux``
   * - ``spare_c29_dff0``
     - QN
     - (open)
     - ``fix_dead_off_q_n``
   * - ``u_counter_engine.wb_data_q[5][15]``
     - SI
     - ``net2063``
     - ``fix_dead_off_q_n``
   * - ``spare_c29_inv1``
     - A
     - ``spare_c29_tie``
     - ``_05881_``
   * - ``spare_c29_inv1``
     - Y
     - (open)
     - ``fix_dead_cmp``
   * - ``spare_c29_nand2``
     - A
     - ``spare_c29_tie``
     - ``fix_dead_cmp``
   * - ``spare_c29_nand2``
     - B
     - ``spare_c29_tie``
     - ``fix_dead_off_q_n``
   * - ``spare_c29_nand2``
     - Y
     - (open)
     - ``fix_dead_cmp_n_gated``
   * - ``_18209_``
     - B
     - ``_05881_``
     - ``fix_dead_cmp_n_gated``
   * - ``_18208_``
     - B
     - ``_05881_``
     - ``fix_dead_cmp_n_gated``
   * - ``spare_c25_aoi21``
     - B
     - ``net2263``
     - ``net1717``
   * - ``spare_c25_nor2``
     - B
     - ``net2153``
     - ``net1687``
   * - ``spare_c25_aoi21``
     - A1
     - ``net2103``
     - ``net1689``
   * - ``spare_c25_nor2``
     - A
     - ``net2100``
     - ``net1685``
   * - ``spare_c25_aoi21``
     - B
     - ``net1717``
     - ``net1716``
   * - ``spare_c25_nor2``
     - B
     - ``net1687``
     - ``net1686``
   * - ``spare_c25_nor2``
     - A
     - ``net1685``
     - ``net1684``
   * - ``spare_c25_aoi21``
     - A1
     - ``net1689``
     - ``net1688``

The 29 lines before the tap moves wire ten spares (``spare_c25_tiehi``
comes into use through the net ``spare_c25_hi``); the last eight are the
tap moves of section 3. The cells of the database, 183,951, were the same
before and after, none added, removed, moved or resized. The route stage
laid 27 nets (``build/flow/bank_1g2_r1/2_route_nets.txt``): the nine new
nets ``fix_*``, the compare ``_05881_``, ``scan_enable_leaf_4_9``,
``net2063``, the cluster nets ``spare_c25_tie``, ``spare_c25_hi`` and
``spare_c29_tie``, and the twelve threshold chain nets that the taps
touched. Every one is a net that the first stage touched; none lies beside
them. Detailed route took 10 s with 0 markers, 0 wiring faults and 0
unrouted nets; the finish read 0 markers and 0 antenna violations.
Sign-off's ``frozen`` figure counts 24 nets rerouted.

Top. ``flow/fix/top_1_rewire.tcl`` found every ``REVISION`` bit on its
tie-low (bits 0 to 7: ``_04956_``, ``_04992_``, ``_05008_``, ``_05021_``,
``_05033_``, ``_05048_``, ``_05061_``, ``_05072_``) and changed two
connections (``build/flow/top_1g2_r1/1_rewire_changes.txt``):
``u_regs.g_rev[0].u_rev_bit.u_tie_lo`` pin L from ``_04956_`` to
``_06921_``, and ``u_regs.g_rev[0].u_rev_bit.u_tie_hi`` pin H from
``_06921_`` to ``_04956_``. The route stage laid one net, ``_04956_``, and
none beside it; 103,354 cells before and after.

5 Timing read before wiring
===========================

The bank's first stage read the paths of the following table on
global-route estimates (``build/flow/bank_1g2_r1/1_rewire_timing.txt``;
the paths in ``1_rewire_paths.txt``). "Extracted" readings of the base are
on the routed wires' extraction; a path's reading after the change is the
extracted base plus the estimate's change.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path
     - Base (ps)
     - Fix (ps)
     - Extracted base + change (ps)
   * - Setup SS into the prediction register
     - +40.4 (extracted +47.0)
     - -3.4
     - +3.2
   * - Setup SS through the gate
     - no such path
     - -3.4
     - not read
   * - Setup SS into the threshold registers
     - +96.0 (extracted +95.2)
     - +75.7
     - not read
   * - Hold FF into the threshold registers
     - +24.2
     - +32.1
     - not read
   * - Setup SS into the flag
     - no such path
     - +48.2
     - +47.4 (with the inputs' extraction offset)
   * - Hold FF into the flag
     - no such path
     - +35.8
     - not read
   * - Setup SS from the flag
     - no such path
     - +619.2
     - not read
   * - Hold FF in shift, ``dec_data_q[15]`` to the flag
     - +24.4 (to ``wb_data_q[5][15]``)
     - +33.6
     - not read
   * - Hold FF in shift, the flag to ``wb_data_q[5][15]``
     - no such path
     - +22.3
     - not read

The worst prediction path after the change runs from
``u_counter_engine.wb_row_q[5][6]`` through the compare to
``prd_code_q[0]`` (live bit): ``_18206_`` (``AO32x1``) ends at 998.5 ps,
then ``spare_c29_inv1`` 17.4 ps, ``spare_c29_nand2`` 35.6 ps and
``_18208_`` 27.2 ps, arrival 1,078.6 ps against 1,075.3 ps required. The
flag's worst setup path runs from port ``cfg_dead_thr[3]`` (460 ps of
input delay) through the one hold buffer left before the tap (``hold1814``,
``HB3xp67``, 95.0 ps), the ``AOI21``, ``NAND2``, ``INVx3`` and the select,
arrival 1,007.4 ps against 1,055.5 ps. Both scan links hold by more than
the stage's +5 ps, so no spare buffer was due. The prediction path reads
under the grade's +10 ps on the extracted base plus the change; the
committed stage prints its note there (section 1).

6 Trials of the bank stage
==========================

Development trials of the bank stage before commit ``f70cb83``, same base
database, global-route estimates, gave the following table.

.. list-table::
   :header-rows: 1
   :widths: 9 46 45

   * - Trial
     - Change
     - Outcome
   * - A
     - Flag in the cluster nearest the prediction register, the gate as
       ``INV`` and ``NAND2`` on the common net, the zero detect's taps on
       the threshold registers' ``D`` nets
     - prediction path -3.4 ps; flag input -39.7 ps, behind 187 ps of the
       inputs' hold padding at SS before the zero detect
   * - B
     - The gate as one ``AO22`` (not dead or flag) from ``spare_c29``, the
       flag in ``spare_c07`` (5.7 um)
     - prediction path -4.3 ps (``AO22x1``, RVT, 55 ps with two loads);
       flag input +46.5 ps with the taps after the first hold buffer
   * - C
     - The dead bit forced through its enable pin (``NAND2`` of
       ``spare_c07`` on ``_18209_`` pin A), the live bit by ``INV`` and
       ``NAND2``
     - prediction path -0.8 ps, on the live bit through its compare pin
       (+50.6 ps on the base)

The committed stage keeps trial A's gate on the common net and moves the
taps by the search of section 3: prediction path -3.4 ps on estimates and
+22.3 ps at sign-off.

7 Routed and sign-off figures
=============================

The figures before and after the fix are given in the following table.
Release 1.5's are those of its release run; release 1.6's those of the
fixed levels' final reports (``build/flow/bank_1g2_r1/8_final_report.txt``,
``build/flow/top_1g2_r1/reports/8_final.txt``) and development whole runs.
Release run 12 read the same figures (``runs/signoff_12.rst``, section 4).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Bank, 1.5
     - Bank, 1.6
     - Top, 1.5
     - Top, 1.6
   * - Setup at SS, flow's extraction
     - +35.0 ps
     - +4.4 ps
     - +18.1 ps
     - +18.1 ps
   * - Hold at FF, flow's extraction
     - +12.2 ps
     - +12.2 ps
     - +13.2 ps
     - +13.2 ps
   * - Setup at SS, sign-off
     - +42.8 ps
     - +22.3 ps
     - +11.9 ps
     - +12.3 ps
   * - Hold at FF, sign-off
     - +11.2 ps
     - +11.2 ps
     - +13.5 ps
     - +13.5 ps
   * - ``prd_code_q[0]``, ``[1]`` setup at SS, sign-off
     - +62.8, +70.0 ps
     - +22.3, +25.5 ps
     - n/a
     - n/a
   * - Power at TT, sign-off
     - 21.06 mW
     - 21.062 mW
     - 88.77 mW
     - 88.773 mW
   * - Cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
     - n/a
     - 0, 0, 0, 0
   * - Synthesised cells (sign-off size; release 1.6: the four-patch RTL)
     - 15,670
     - 15,579
     - 6,576
     - 6,496

The whole runs passed every check but ``record`` at the bank, and every
check but ``levels`` (the bank's run said FAIL for its ``record``) and
``record`` at the top. ``equiv`` and ``rtl`` passed 6 of 6 at both levels,
``cfg_dead_off_q`` paired with ``spare_c29_dff0``; ``frozen`` 12 of 12 at
the bank and 11 of 11 at the top (``clock_tree`` among them); ``gatesim``
24 of 24 at both; mutants 29 of 30 and 20 of 20 at the bank (survivor 3),
29 of 30 and 18 of 20 at the top (survivors 22, 100 and 108). The own
measurement read utilization 51.87%, SLVT share 7.43% (bank) and 11.98%
(top) and channels 3.24 um.

Checks on the fixed levels: flat timing +11.6 ps setup at SS and +11.2 ps
hold at FF, 15,535 of 15,535 clock pins rising (release 1.5: +11.4 and
+11.2 ps); least delays at FF ``tst_scan_in`` -1.5 ps and ``tst_scan_en``
29.5 ps against the SDC's -39 and -9 ps, at SS 0.3 and 61.2 ps, all PASS;
scan pin hold worst 19.2 ps in the bank, 60.7 ps at the top and 63.4 ps
flat, 204 of 204 figures; chains of at most 417 flops at both levels, the
flag on chain 4 at place 236, flush 0 faults through it; spare map 0 faults
at both levels (10 of 448 used in the bank, 0 of 308 in the spine), the
map and the DEF naming the same used spares; reach over the unused spares
17.01 um in the bank (worst cell ``cfg_dead_thr_q[1]`` to an ``INVx3`` in
``spare_c26``; reported, not judged, against 15 um) and 17.37 um of 25 um
in the spine; mask list: V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6 differ
at both levels, M1 in hierarchy only, nothing outside the allowed layers;
``REVISION``'s 16 tie cells in the routed top, bit 0 on its tie-high, and
the check's bad input refused on bits 0 and 7.

8 Variants and the four-patch bench on release 1.5's layouts
============================================================

``make fix-variants`` (about 2 min) wrote the three variants on copies of
the fixed layouts and judged each by its check, as the following table
shows.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Variant
     - Connections changed
     - Refusal
   * - ``rev_bit1``
     - 4: bit 0's net back on its tie-low, bit 1's ``_04992_`` on its
       tie-high
     - equivalence: "2 of 1879 registers' next states differ from the
       synthesised netlist: u_regs.hrdata_q[0], u_regs.hrdata_q[1]"
   * - ``wrong_bit``
     - 1: ``spare_c25_nor2`` pin A from ``net1684`` to ``net1686``
     - equivalence: "2 of 3335 registers' next states differ from the
       synthesised netlist: prd_code_q[0], prd_code_q[1]";
       ``cfg_dead_off_q`` has no partner
   * - ``unstitched``
     - 2: ``wb_data_q[5][15]`` pin SI back on ``net2063``, the select's B1
       back on ``spare_c29_tie``
     - chain trace: "1 spare flops with data off their tie on no chain:
       spare_c29_dff0 (D on fix_dead_off_mux)"

The correct fix passes the same equivalence check in its whole runs and
the same trace (longest chain 417).

``make fix-base-gatesim`` ran the sign-off command's gate-level runs of
each fix configuration on release 1.5's final DEF. Bank: FAIL, 23 of 24
items, 436 s; the failing item ``final/test=thresholds,then=dead_off,
bank_off_window`` fails from seed1, seed2, seed3 and ones ("ERROR cycle
1827: bank 1 sig 0x0f1 code 2, counter 0..0 and BANK_OFF allow codes 0010
(accepted cycle 1820)"). Top: FAIL, 23 of 24 items, 186 s; the failing
item ``final/test=protocol,then=bank_off_regs`` ("ERROR cycle 315:
REVISION after reset read 0x00000000, expected 0x00000001"). Both are the
refusals that the target requires. Release run 12 gave the same refusals
in 310 s (bank) and 164 s (top) (``build/fix_variants/base_gatesim/bank.log``,
``top.log``).
