==========================================================
Measurement 8: release 1.5's layouts, release run 11
==========================================================

``make grade-measure`` in the release run of commit ``19269d4``
(``runs/signoff_11.rst``), on the whole runs ``build/signoff/dbp_bank_1g2_full``
and ``build/signoff/lenham_dbp_1g2_full``, ``MEASURE_THREADS=3``, 1,632 s;
every line passed (``build/measure_1g2/summary.txt``):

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
    MEASURE clock_skew_FF 22.7 ps 41 PASS

Idle power by level: top 28.70% (1.475 of 5.141 mW), each bank 0.82%;
whole block 1.729 of 36.133 mW at TT. The spare flops are clock sinks, and
each bank's root gate stops them in idle with the rest of the bank.

Skew across the levels at SS: top registers 476.9 to 492.7 ps, bank
registers 470.2 to 502.3 ps, SRAM clock pins 465.3 to 504.2 ps (release 1.4:
33.6 ps, with the top 2.5 ps after the banks; here the banks 4.2 ps after
the top, by the trimmed tree target).

The spare checks of the same run (``make grade-spare-map grade-spare-reach
grade-spare-reach-selftest``):

::

    MEASURE spare_map_bank 0 faults 0 PASS
    MEASURE spare_map_top 0 faults 0 PASS
    MEASURE spare_reach_bank 13.29 um 15 PASS
    MEASURE spare_reach_top 17.37 um 25 PASS
    without spare_c04: MEASURE spare_reach_bank 20.66 um 15 FAIL
    grade-spare-reach-selftest: PASS (the bank passed as it is and failed without spare_c04)

Release 1.2's measurements in the same run (``build/measure_eco``) are those
of its own release run: chains 417, SLVT 1.25% and 5.02%, utilization
51.82%, channels 3.24 um, idle 4.00%, skew 37.3 ps at SS and 25.4 ps at FF
against 45 ps.
