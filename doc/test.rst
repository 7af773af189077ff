======================
Lenham-DBP test note
======================

1 Scan
======

1.1 Chains
----------

The block has full scan with mux-D flops, stitched by location after
placement. Each bank has eight chains and the top's own logic has eight, 40 in
all. Each bank's chains run straight to the north edge through the spine, and
no chain crosses a bank edge twice. The chains map to the top's ports as the
following table shows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - ``tst_scan_in`` / ``tst_scan_out`` bits
     - Bank port bits
   * - Top's own logic
     - [7:0]
     -
   * - ``u_bank0``
     - [15:8]
     - [7:0]
   * - ``u_bank1``
     - [23:16]
     - [7:0]
   * - ``u_bank2``
     - [31:24]
     - [7:0]
   * - ``u_bank3``
     - [39:32]
     - [7:0]

No chain holds more than 500 flops, and the stitching aims at 450 at most.
Eight chains at 450 flops hold 3,600 flops per level. The chain lengths,
their flop order and their polarity come with the stitched netlist (not yet
built). The kit's scan flop has only an inverted output, so a chain may
invert the data that it carries.

1.2 Shift and capture
---------------------

The chains shift at 100 MHz (10 ns on ``mesh_clk``), so a chain of 500 flops
loads in 5.0 us. ``tst_scan_mode`` and ``tst_scan_en`` are static test nets,
never registered. The tester holds them at 1 and 1 for shift; for capture it
holds ``tst_scan_mode`` at 1 and ``tst_scan_en`` at 0, and pulses
``mesh_clk`` at the functional period of 909 ps. ``tst_mbist_mode`` stays 0
throughout scan.

Every clock gate takes ``tst_scan_en`` on its test enable, so every gated
register shifts. While ``tst_scan_mode`` or ``tst_scan_en`` is high, every
macro enable is forced off. The macros are neither read nor written in scan
and keep their content, so the pattern generator treats their read data as
unknown. ``mesh_rst_n`` is synchronous, so in shift the scan multiplexers hide
it, and in capture it is an ordinary input under the pattern's control.

A scan shift simulation through every chain of the final netlists checks the
chain map (result: not yet run).

2 Memory test access
====================

2.1 Sequence
------------

The memory test checks all 20 macros at speed with ``mesh_clk`` at 909 ps and
``tst_scan_mode`` and ``tst_scan_en`` at 0. The tile runs it as the following
table shows.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Step
     - Tile action
     - Block response
   * - 1
     - Raise ``tst_mbist_mode``, before or after reset
     - The top samples the pin through a two-flop synchroniser, stops
       accepting requests and dispatching notices, waits for every bank to
       be idle, and starts the four engines
   * - 2
     - Wait for ``tst_mbist_done``
     - ``tst_mbist_done`` rises when the last bank finishes, and
       ``tst_mbist_pass`` rises with it if no macro failed
   * - 3
     - Optionally read ``MBIST_FAIL``, ``MBIST_CYCLES`` and ``STATUS`` over
       AHB-Lite
     - One fail bit per macro, the test's length in cycles, and running,
       done and pass flags
   * - 4
     - Lower ``tst_mbist_mode``
     - ``tst_mbist_done`` and ``tst_mbist_pass`` fall, the banks
       re-initialise in 256 cycles, held notices go on and ``req_ready``
       rises

A pin held high through reset runs one test after reset, with no
initialisation before it. A second test needs the pin to fall and rise
again. Requests are not accepted during the test. Notices sent with credits
already held wait in the ingress queue. Register accesses are served
throughout.

2.2 Results
-----------

``MBIST_FAIL`` bit 5*b + m is set when macro m of bank b showed a mismatch,
with m = 0 ``u_ctr_ram``, 1 ``u_sig_ram0``, 2 ``u_sig_ram1``, 3
``u_blm_ram0`` and 4 ``u_blm_ram1``. ``MBIST_CYCLES`` counts from the engines'
start to the last bank's end. The test is planned at 5,200 to 6,000 cycles
against the 20,000-cycle boot self-test budget (Lenham-DBP plan, section
10.3). The memory-test run of the bench measures it as ``FIGURE
mbist_cycles`` (not yet run). Entry adds the synchroniser's two cycles and
the drain of any traffic in flight, at least 8 cycles.

3 Timing by mode
================

Each mode is timed by case analysis on the three static test nets, at SS for
setup and at SS and FF for hold, with extracted parasitics. The following
table gives what each mode times. The port budgets are those of the
Lenham-DBP plan, section 15.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 56

   * - Mode
     - ``tst_scan_mode`` / ``tst_scan_en`` / ``tst_mbist_mode``
     - Period
     - Paths timed
   * - func
     - 0 / 0 / 0
     - 909 ps
     - Every functional path, scan capture included. The collars are
       selected by the registered ``bist_mode``, not by a test net, so both
       collar inputs are timed in func too.
   * - shift
     - 1 / 1 / 0
     - 10 ns
     - Scan paths from ``tst_scan_in`` through every chain to
       ``tst_scan_out``. The functional ports keep their func delays and are
       timed at 10 ns. Hold is the binding check, with the same 8 ps
       uncertainty as in func.
   * - mbist
     - 0 / 0 / 1
     - 909 ps
     - Engine to macro pins through the collars, and ``rd_q`` to the
       comparators, with the functional paths alongside.

The gated-clock checks of the clock gates are read in every mode.
