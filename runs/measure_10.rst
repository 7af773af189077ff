==========================================================
Measurement 10: release 1.7's layouts, release run 13
==========================================================

``make wide-measure`` in the release run of commit ``6b4f4ab``
(``runs/signoff_13.rst``), on the whole runs
``build/signoff/dbp_bank_wide_full`` and
``build/signoff/lenham_dbp_wide_full`` (both SIGNOFF PASS),
``MEASURE_THREADS=3``, 1,505 s; every line passed
(``build/measure_wide/summary.txt``):

::

    MEASURE layout_pair 0 mismatches 0 PASS
    MEASURE scan_chain_flops_dbp_bank 417 flops 500 PASS
    MEASURE scan_chain_flops_lenham_dbp 417 flops 500 PASS
    MEASURE scan_flush_faults_dbp_bank 0 faults 0 PASS
    MEASURE scan_flush_faults_lenham_dbp 0 faults 0 PASS
    MEASURE slvt_share_dbp_bank 3.28 % 35 PASS
    MEASURE slvt_share_lenham_dbp 1.22 % 35 PASS
    MEASURE partition_utilization 50.92 % 52 PASS
    MEASURE partition_channel_width 0.000 um 10 PASS
    MEASURE idle_power_share_lenham_dbp 3.97 % 15 PASS
    MEASURE clock_skew_SS 26.5 ps 45 PASS
    MEASURE clock_skew_FF 24.4 ps 45 PASS
    MEASURE sram_path_setup_SS 154.7 ps 25 PASS

Channels: the banks abut at 86.4 um, so no plain channel stands between
them; the 18.576 um spine between the bank columns holds the top's logic
and is not counted as a channel. Idle power by level: top 26.77% (1.105 of
4.129 mW), each bank 0.70% (0.051 of about 7.19 mW); whole block 1.307 of
32.891 mW at TT, workload activity. The SRAM path group is the bank's
functional paths into and out of its five macros, worst setup at SS in
func on the whole run's extraction; the bank flow's final report reads
+145.6 ps on its own extraction.

The other checks of release 1.7 in the same run (``build/logs/wide-checks.log``):

::

    MEASURE flat_setup_SS 31.3 ps 0 PASS (worst of all modes, in func)
    MEASURE flat_hold_FF 11.1 ps 0 PASS (worst of all modes, in func)
    MEASURE flat_period 909.0 ps 909 PASS (grade wide; shift at 10 ns)
    MEASURE flat_clock_pins 15523 pins all PASS
    least: tst_scan_in -2.6 ps at u_bank2/tst_scan_in[7] -> hold2445/A, SDC -39 ps PASS (FF)
    least: tst_scan_en 32.6 ps at u_bank2/tst_scan_en -> tst_scan_en_buffer1835/A, SDC -9 ps PASS (FF)
    least: tst_scan_in 11.2 ps, tst_scan_en 79.2 ps, PASS (SS)
    wide-least-selftest: PASS (-1.6 and 33.6 ps refused at FF)
    scan_pin_hold: PASS (every figure read)
    MEASURE spare_map_bank 0 faults 0 PASS
    MEASURE spare_map_top 0 faults 0 PASS
    MEASURE spare_reach_bank 13.23 um 15 PASS
    MEASURE spare_reach_top 18.63 um 25 PASS
    wide-spare-reach-selftest: PASS (the bank passed as it is and failed without spare_c02)
    measure-sram-selftest: PASS (2 bad inputs refused, the limit itself accepted)
    rev-ties: 16 of 16 tie cells, 8 of 8 bits read from their tie; PASS (metal revision 0x00)
    wide-bench-selftest: the REVISION read against the written 0x00000000 refused release 1.6's RTL (BENCH FAIL)
    RESET X PASS

Flat timing by mode at SS and FF: func and mbist +31.3 ps setup at SS
(port paths), +11.1 ps hold at FF (register paths; port paths +23.2 ps);
shift +7,091.6 ps setup at SS with the scan enable as data. Spares: 462
cells in 33 clusters (52.44 um2) in each bank, 140 in 10 in the spine
(15.89 um2), every one unused; the worst cell of the bank stands 13.23 um
from its nearest spare of a kind (``_23059_``, 13.23 um from
``spare_c30``), the spine's 18.63 um (``input810``). Every figure here
equals the development runs' of the same layouts
(``runs/dbp_bank_wide_floorplan_1.rst``).
