==========================================================
Measurement 7: release 1.4's layouts, release run 10
==========================================================

``make grade-measure`` in the release run of commit ``e4b9fe5``
(``runs/signoff_10.rst``), on the whole runs ``build/signoff/dbp_bank_1g2_full``
and ``build/signoff/lenham_dbp_1g2_full``, ``MEASURE_THREADS=3``; every line
passed (``build/measure_1g2/summary.txt``):

::

    MEASURE layout_pair 0 mismatches 0 PASS
    MEASURE scan_chain_flops_dbp_bank 417 flops 500 PASS
    MEASURE scan_chain_flops_lenham_dbp 417 flops 500 PASS
    MEASURE scan_flush_faults_dbp_bank 0 faults 0 PASS
    MEASURE scan_flush_faults_lenham_dbp 0 faults 0 PASS
    MEASURE slvt_share_dbp_bank 1.84 % 35 PASS
    MEASURE slvt_share_lenham_dbp 10.07 % 35 PASS
    MEASURE partition_utilization 51.93 % 52 PASS
    MEASURE partition_channel_width 3.240 um 10 PASS
    MEASURE idle_power_share_lenham_dbp 4.11 % 15 PASS
    MEASURE clock_skew_SS 33.6 ps 41 PASS
    MEASURE clock_skew_FF 30.1 ps 41 PASS

Idle power by level: top 26.16% (1.295 of 4.949 mW), each bank 0.55%
(0.042 of 7.67 mW), the whole block 4.11% (1.465 of 35.634 mW at TT). The
12 delay flops of release 1.4 sit in the top's chains (at most 417 flops a
chain, as in release 1.3). Release 1.3's measurement (``runs/measure_6.rst``)
read SLVT 2.55% and 11.81%, utilization 51.77%, idle 4.47% and skew 38.2 and
22.1 ps.

Release 1.2's measurement in the same run (``make eco-measure``) gave the
figures of ``runs/measure_5.rst`` unchanged.
