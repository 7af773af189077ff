==========================================================
Measurement 9: release 1.6's layouts, release run 12
==========================================================

``make fix-own-measure`` in the release run of commit ``d7103d4``
(``runs/signoff_12.rst``), on the whole runs
``build/signoff/dbp_bank_1g2_r1_full`` and
``build/signoff/lenham_dbp_1g2_r1_full``, ``MEASURE_THREADS=3``, 1,638 s;
every line passed (``build/measure_1g2_r1/summary.txt``):

::

    MEASURE layout_pair 0 mismatches 0 PASS
    MEASURE scan_chain_flops_dbp_bank 417 flops 500 PASS
    MEASURE scan_chain_flops_lenham_dbp 417 flops 500 PASS
    MEASURE scan_flush_faults_dbp_bank 0 faults 0 PASS
    MEASURE scan_flush_faults_lenham_dbp 0 faults 0 PASS
    MEASURE slvt_share_dbp_bank 7.43 % 35 PASS
    MEASURE slvt_share_lenham_dbp 11.98 % 35 PASS
    MEASURE partition_utilization 51.87 % 52 PASS
    MEASURE partition_channel_width 3.240 um 10 PASS
    MEASURE idle_power_share_lenham_dbp 4.79 % 15 PASS
    MEASURE clock_skew_SS 38.9 ps 41 PASS
    MEASURE clock_skew_FF 22.8 ps 41 PASS

The pair check found the fixed bank's GDS (SHA-256 ``5abeded75d30...``)
read by both whole runs and the bank report read by the top's run equal to
the bank's own. Chains: the trace found ``spare_c29_dff0`` on chain 4 at
place 236, after ``u_counter_engine.dec_data_q[15]``, through the select
``spare_c29_sel_ao22`` enabled by ``scan_enable_leaf_4_9``; chain 0 of each
bank holds 416 flops and does not invert, chains 1 to 7 hold 417 and
invert; 64 spare flops in each bank, 1 on a chain, 63 with data on their
tie; none of the spine's 44 on a chain. The flush shifted 673 cycles at
10 ns through the bank's 8 chains (2,048 output bits) and the top's 40
(10,240 bits), 0 wrong, through the flag in the bank and in each of the
top's four banks (chains 12, 20, 28 and 36).

Idle power by level: top 28.70% (1.475 of 5.140 mW), each bank 0.82%;
whole block 1.729 of 36.134 mW at TT (release 1.5: 1.729 of 36.133 mW).
The flag is a clock sink below its bank's root gate and stops with it in
idle.

Skew across the levels at SS: top registers 476.9 to 492.7 ps, bank
registers 470.2 to 502.3 ps, SRAM clock pins 465.3 to 504.2 ps, as in
release 1.5; at FF top registers 249.9 to 262.8 ps, bank registers 258.0
to 272.6 ps and SRAM clock pins 253.3 to 272.1 ps, the ranges of release
1.5 to the tenth of a picosecond, read as 22.8 ps across them against
22.7 ps there. Cells by
threshold: bank 18,042 (RVT 14,102, LVT 2,600, SLVT 1,340), top 11,328
(RVT 9,219, LVT 752, SLVT 1,357); utilization from cells 2,673.0 um2, taps
52.3 um2 and macros 2,668.5 um2 on 10,398.9 um2. The fix moves no cell, so
every figure but the flush's path through the flag is release 1.5's
(``runs/measure_8.rst``).

The spare checks and mask list of the same run (``make
fix-metal-measure``, ``METAL_MODE=fix``, 176 s, ``build/measure_1g2_r1/metal``;
lines from ``build/logs/fix-checks.log``):

::

    summary: 32 clusters, 448 cells, 50.86 um2
    summary: 10 used, 438 unused (SPARE_USED=report)
    MEASURE spare_map_bank 0 faults 0 PASS
    summary: 22 clusters, 308 cells, 34.96 um2
    summary: 0 used, 308 unused (SPARE_USED=report)
    MEASURE spare_map_top 0 faults 0 PASS
    INFO worst cell cfg_dead_thr_q\[1\]$_DFF_P_ at (81.51, 64.40) um, kind inv3, 17.01 um to spare_c26
    REPORT spare_reach_bank_unused 17.01 um 15 (beyond the limit; not judged)
    INFO worst cell _08269_ at (87.26, 33.07) um, kind sel, 17.37 um to spare_c01
    REPORT spare_reach_top_unused 17.37 um 25 (within the limit; not judged)
    metal-spare-agree: bank: 10 used spares in the map and in the DEF: PASS
    metal-spare-agree: top: 0 used spares in the map and in the DEF: PASS
    INFO wrote build/measure_1g2_r1/metal/dbp_bank_spares.png: 843 x 1439 pixels at 0.1 um, 448 spares in 32 clusters, 10 used, 438 unused
    INFO wrote build/measure_1g2_r1/metal/lenham_dbp_spares.png: 1481 x 2324 pixels at 0.125 um, 308 spares in 22 clusters, 0 used, 308 unused
    INFO differing layers: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6; outside the allowed list: none; 15.9 s
    MEASURE mask_list_bank 0 layers 0 PASS
    INFO differing layers: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6; outside the allowed list: none; 27.7 s
    MEASURE mask_list_top 0 layers 0 PASS
    metal-measure: PASS

The used spares are the ten of ``spare_c25`` and ``spare_c29`` that the
integration note, section 12.3, lists. M1 differs in hierarchy only, its
geometry and texts equal, at both levels; the shapes removed and added on
each differing layer are those of the integration note's table, section
12.1 (``mask_list_bank.txt``, ``mask_list_top.txt``). The pictures and maps
were copied to ``doc/figures/dbp_bank_1g2_r1_spares.png``,
``lenham_dbp_1g2_r1_spares.png`` and ``doc/spares/revision_1/``.

The self-tests of the same checks (``make metal-selftest``, on edited
copies of release 1.5's bank) refused every bad input and passed every good
one (``build/logs/fix-checks.log``):

::

    SELFTEST loose: FAIL as wanted (MEASURE scan_chain_flops_dbp_bank - flops 500 FAIL (1 spare flops with data off their tie on no chain: spare_c00_dff0 (D on _09521_)))
    SELFTEST stitched: PASS as wanted (MEASURE scan_chain_flops_dbp_bank 418 flops 500 PASS)
    SELFTEST flush_without_spare: FAIL as wanted (MEASURE scan_flush_faults_dbp_bank 123 faults 0 FAIL)
    metal-chains-selftest: PASS (7 inputs judged; longest chain 417 as it is, 418 stitched)
    SELFTEST map_used_as_base: FAIL as wanted (MEASURE spare_map_bank 5 faults 0 FAIL)
    SELFTEST reach_all_judged: FAIL as wanted (MEASURE spare_reach_bank_unused 20.66 um 15 FAIL)
    metal-spare-selftest: PASS (10 inputs judged; picture of the copy in build/fix_measure/selftest/spares/picture_used.png)
    SELFTEST moved: FAIL as wanted (    7/0   Gate                            4     0.0209        0     0.0000    0/0      NO)
    SELFTEST active: FAIL as wanted (INFO differing layers: Active; outside the allowed list: Active; 9.8 s)
    SELFTEST metal: PASS as wanted (INFO differing layers: M4; outside the allowed list: none; 9.1 s)
    metal-mask-selftest: PASS (4 inputs judged)
    metal-selftest: PASS

The chain self-test's selects with their enable or hold inverter on
``tst_scan_mode`` failed as wanted, and the flush of the stitched copy
passed with 0 faults.

Release 1.2's and release 1.5's measurements in the same run
(``build/measure_eco``, ``build/measure_1g2``) are those of their own
release runs (``runs/measure_5.rst``, ``runs/measure_8.rst``).
