====================================
Lenham-DBP interface specification
====================================

1 Top-level ports
=================

``lenham_dbp`` has one clock, one reset, three interfaces of its own and the
tile's test access. Every functional output is driven from a register. Port
delays, drivers and loads are the budgets of the Lenham-DBP plan, section 15.

1.1 Clock and reset
-------------------

The clock and reset ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Protocol and timing
   * - ``mesh_clk``
     - in
     - 1
     - Only clock; 909 ps in function and memory test, 10 ns in scan shift
   * - ``mesh_rst_n``
     - in
     - 1
     - Synchronous reset, active low, sampled at the rising edge; at least 4
       cycles low (Lenham-DBP plan, section 11)

1.2 Home-node ports (south edge)
--------------------------------

The request, prediction and notice ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Protocol and timing
   * - ``req_valid``
     - in
     - 1
     - Request valid; sampled at the rising edge
   * - ``req_ready``
     - out
     - 1
     - Registered; a request is accepted at an edge where ``req_valid`` and
       ``req_ready`` are both high
   * - ``req_addr``
     - in
     - 40
     - Line address; sampled with ``req_valid``
   * - ``req_pc``
     - in
     - 16
     - Requester PC hash; sampled with ``req_valid``
   * - ``req_tag``
     - in
     - 6
     - Returned with the prediction; sampled with ``req_valid``
   * - ``pred_valid``
     - out
     - 1
     - Registered; one cycle high per accepted request; no back-pressure
   * - ``pred_tag``
     - out
     - 6
     - Registered; the request's tag; 0 while ``pred_valid`` is low
   * - ``pred_code``
     - out
     - 2
     - Registered; 0 no-prediction, 1 live, 2 dead, 3 never driven; 0 while
       ``pred_valid`` is low
   * - ``ntc_valid``
     - in
     - 1
     - Notice valid; each cycle high is one notice and uses one credit
   * - ``ntc_evict``
     - in
     - 1
     - 0 fill, 1 last-copy eviction; sampled with ``ntc_valid``
   * - ``ntc_addr``
     - in
     - 40
     - Line address; sampled with ``ntc_valid``
   * - ``ntc_pc``
     - in
     - 16
     - PC hash of the fill; carried but unused for an eviction
   * - ``ntc_idx``
     - in
     - 13
     - Directory index; sampled with ``ntc_valid``
   * - ``ntc_credit``
     - out
     - 1
     - Registered; each one-cycle pulse returns one credit

1.3 Register port (north edge)
------------------------------

The AHB-Lite slave port is listed in the following table. Its behaviour is in
section 6.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Protocol and timing
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select from the crossbar
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address within the 4 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type; a transfer is valid when ``ahb_htrans[1]`` is 1
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - Only 3'b010 (word) is served
   * - ``ahb_hready``
     - in
     - 1
     - Previous transfer complete on the bus
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase
   * - ``ahb_hreadyout``
     - out
     - 1
     - Registered; low for wait states and the first cycle of an ERROR
   * - ``ahb_hresp``
     - out
     - 1
     - Registered; 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - Registered; read data in the last cycle of the data phase

1.4 Test access (north edge)
----------------------------

The test ports are listed in the following table. Their use is in the
Lenham-DBP test note.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Port
     - Dir
     - Width
     - Protocol and timing
   * - ``tst_scan_mode``
     - in
     - 1
     - Static test net; 1 in scan shift and capture
   * - ``tst_scan_en``
     - in
     - 1
     - Static test net; 1 in scan shift
   * - ``tst_mbist_mode``
     - in
     - 1
     - Asynchronous to ``mesh_clk``; the tile may raise or lower it at any
       time while the clock runs. A memory test runs while it is high; a
       two-flop synchroniser takes its level (section 7)
   * - ``tst_scan_in``
     - in
     - 40
     - Scan chain inputs; [7:0] top, [15:8] ``u_bank0``, [23:16]
       ``u_bank1``, [31:24] ``u_bank2``, [39:32] ``u_bank3``
   * - ``tst_scan_out``
     - out
     - 40
     - Scan chain outputs, same bit order; tied low in the RTL until the
       chains are stitched
   * - ``tst_mbist_done``
     - out
     - 1
     - Registered level; high from the end of a memory test until the pin
       falls
   * - ``tst_mbist_pass``
     - out
     - 1
     - Registered; high with ``tst_mbist_done`` when no macro failed

2 Partition ports
=================

``dbp_bank`` has every port on its spine-facing edge. Every functional port
is registered on both sides, and its budget is the split of the spine path
(Lenham-DBP plan, section 15.3). The ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Protocol and meaning
   * - ``mesh_clk``, ``mesh_rst_n``
     - in
     - 1 each
     - Clock and synchronous active-low reset
   * - ``req_valid``
     - in
     - 1
     - Request for this bank; no back-pressure
   * - ``req_sig``
     - in
     - 12
     - Signature of the request
   * - ``req_tag``
     - in
     - 6
     - Tag, returned on ``prd_tag``
   * - ``req_key``
     - in
     - 25
     - Sampler key
   * - ``prd_valid``
     - out
     - 1
     - Prediction valid, 3 cycles after ``req_valid`` is sampled
   * - ``prd_tag``
     - out
     - 6
     - Tag of the request
   * - ``prd_code``
     - out
     - 2
     - Prediction code
   * - ``ntc_valid``
     - in
     - 1
     - Notice for this bank; sent only while the spine holds a credit for it
   * - ``ntc_evict``
     - in
     - 1
     - 0 fill, 1 evict
   * - ``ntc_sig``
     - in
     - 12
     - Fill signature; carried but unused for an evict
   * - ``ntc_entry``
     - in
     - 11
     - Entry within the bank
   * - ``ntc_key``
     - in
     - 25
     - Sampler key of the fill
   * - ``ntc_credit``
     - out
     - 1
     - One pulse per retired update
   * - ``cfg_enable``, ``cfg_dead_thr``, ``cfg_live_thr``, ``cfg_gen_size``
     - in
     - 1, 4, 4, 16
     - Copies of ``CTRL`` and ``GEN_SIZE``
   * - ``cfg_init_start``
     - in
     - 1
     - Pulse; starts initialisation
   * - ``cfg_rd_valid``
     - in
     - 1
     - Pulse; starts a register read
   * - ``cfg_rd_sel``
     - in
     - 5
     - 0 to 8 event counter ``k``; 16 + ``m`` debug row of macro ``m``
   * - ``cfg_rd_row``
     - in
     - 8
     - Row of a debug read
   * - ``cfg_rd_done``
     - out
     - 1
     - Pulse; ``cfg_rd_data`` is valid
   * - ``cfg_rd_data``
     - out
     - 64
     - Debug row, or the event count in [31:0]
   * - ``cfg_init_done``
     - out
     - 1
     - Level; tables initialised; cleared by ``bist_mode``
   * - ``cfg_starve``
     - out
     - 1
     - Registered; oldest pending macro access has waited 16 cycles
   * - ``bist_mode``
     - in
     - 1
     - Registered in the top; selects the collars
   * - ``bist_start``
     - in
     - 1
     - Pulse; starts the engine
   * - ``bist_idle``
     - out
     - 1
     - Registered; no request in the pipeline, no pending update, write
       buffers drained, no debug read, not initialising
   * - ``bist_done``
     - out
     - 1
     - Engine finished
   * - ``bist_fail``
     - out
     - 5
     - {blm1, blm0, sig1, sig0, ctr}; 1 means a mismatch was seen
   * - ``pwr_wake``
     - in
     - 1
     - From a spine flop; high one edge before any change of another input
       of this bank, and in every cycle of boot, initialisation and memory
       test. Opens the bank's root clock gate for the next edge
   * - ``tst_scan_mode``, ``tst_scan_en``
     - in
     - 1 each
     - Static test nets, never registered
   * - ``tst_scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``tst_scan_out``
     - out
     - 8
     - Scan chain outputs; tied low in the RTL until the chains are stitched

3 Home mapping
==============

The processor interleaves lines over its 64 home nodes by ``addr[5:0]``, so
that bits are constant at any one home and no hash uses them. The bank is
``addr[7:6]``, for requests and notices alike. The hashes take ``addr[39:8]``
(Lenham-DBP plan, section 2).

A notice names its entry within the bank as ``ntc_idx[12:2]``. Its
``ntc_idx[1:0]`` must equal ``ntc_addr[7:6]``. A notice that breaks this is
dropped, counted in ``ERR_COUNT`` (mismatches), flagged in ``ERR.MISMATCH``,
and its credit is still returned.

4 Request and prediction
========================

4.1 Protocol
------------

In the diagrams below, cycle ``n`` is the clock period that begins at rising
edge ``n``. A value in a column holds during that cycle, and the receiver
samples it at the edge that ends the cycle.

``req_ready`` is registered and does not depend on ``req_valid``. The sender
may raise or lower ``req_valid`` in any cycle. A request counts only at an
edge where ``req_valid`` and ``req_ready`` are both high, and its fields are
sampled at that edge. Every accepted request gets exactly one prediction.

``pred_valid`` is high for one cycle per accepted request, in cycle 7 after
the acceptance edge 0, so the home node samples it at edge 8. The latency is
7 cycles for every request, or 9 if the floorplan adds the spine repeater
stage (Lenham-DBP plan, section 3). Predictions leave in acceptance order and
cannot be stalled. ``pred_tag`` returns the
request's ``req_tag``. With ``ENABLE`` at 0 every prediction carries code 0.
From release 1.2, every prediction of a bank whose ``CTRL.BANK_OFF`` bit is
set carries code 0 (section 6.4).

The following diagram shows two requests, A and B, accepted at edges 0 and 1.

=============  ====  ====  ====  =====  ====  ====  ====
Cycle          -1    0     1     2-6    7     8     9
=============  ====  ====  ====  =====  ====  ====  ====
req_valid      1     1     0     0      0     0     0
req_tag        A     B     x     x      x     x     x
req_ready      1     1     1     1      1     1     1
pred_valid     0     0     0     0      1     1     0
pred_tag       0     0     0     0      A     B     0
pred_code      0     0     0     0      cA    cB    0
=============  ====  ====  ====  =====  ====  ====  ====

4.2 When requests are not accepted
----------------------------------

``req_ready`` is low in the following cases:

* in reset, and after reset until all four banks are initialised,
* from the entry into a memory test until the banks are initialised again
  after it,
* for exactly two cycles each time the starvation guard acts.

After a guard window ``req_ready`` is not lowered by the guard for at least
two cycles. The following diagram shows one guard window.

=============  =====  ====  =====  =====  =====
Cycle          n-1    n     n+1    n+2    n+3
=============  =====  ====  =====  =====  =====
req_ready      1      0     0      1      1
=============  =====  ====  =====  =====  =====

Each guard window adds one to ``GUARD_COUNT``. A window that begins as a
memory-test stop begins is counted, though ``req_ready`` shows only the stop.

5 Notices and credits
=====================

5.1 Protocol
------------

The notice port has no ready signal. A notice is accepted at every edge where
``ntc_valid`` is high, with its fields sampled at that edge. The sender keeps
a credit count, which is 0 after reset. Each ``ntc_credit`` pulse adds one
credit, usable from the cycle after the pulse. Each notice uses one credit,
and the sender may raise ``ntc_valid`` only while it holds a credit. The
sender never holds more than ``NTC_CREDITS`` = 8 credits.

The predictor grants the eight credits once per reset, as eight pulses in
consecutive cycles after the first initialisation has ended in all four
banks. ``req_ready`` rises at the edge of the first credit pulse. After
that, each notice returns its credit with one pulse when it leaves the
ingress queue, dispatched to its bank or dropped for an index mismatch. A
re-initialisation after a memory test returns no credit.

The following diagram shows the grant, which starts in a cycle ``g`` after
initialisation has ended in all four banks.

=============  =====  ====  ====  =====  =====  ====
Cycle          g-1    g     g+1   ...    g+7    g+8
=============  =====  ====  ====  =====  =====  ====
ntc_credit     0      1     1     1      1      0
=============  =====  ====  ====  =====  =====  ====

The following diagram shows one notice N, sent with a credit held, and its
credit returned when N leaves the ingress queue in cycle ``d``. The delay
``d`` is at least one cycle and grows while N's bank has no free credit.

=============  ====  ====  =====  ====  =====
Cycle          -1    0     ...    d     d+1
=============  ====  ====  =====  ====  =====
ntc_valid      1     0     0      0     0
ntc_idx        N     x     x      x     x
ntc_credit     0     0     0      1     0
=============  ====  ====  =====  ====  =====

5.2 Effect of a notice
----------------------

A fill stores its signature in its entry and sets its key's bits in the
current sampler generation. An evict of a valid entry increments the counter
of the stored signature and invalidates the entry. An evict of an invalid
entry trains nothing and is counted in ``INVALID_EVICTS``. The Lenham-DBP
plan, section 2, gives the functions bit for bit.

5.3 Errors
----------

A notice whose ``ntc_idx[1:0]`` differs from ``ntc_addr[7:6]`` is dropped,
counted and flagged as a mismatch, and its credit is returned. A notice that
arrives while the ingress queue holds 8 notices breaks the credit rule. It is
dropped, counted in ``ERR_COUNT`` (overflows) and flagged in
``ERR.OVERFLOW``, and no credit is returned for it.

6 Register interface
====================

6.1 Protocol
------------

The register port is a 32-bit AHB-Lite slave on ``mesh_clk``, word access
only. A transfer is valid when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high at an edge; IDLE and BUSY transfers get a
zero-wait OKAY. A valid transfer gets a two-cycle ERROR response when
``ahb_hsize`` is not 3'b010 or the address is not in the map below; an
address whose ``ahb_haddr[1:0]`` is not 0 is not in the map. A write to a
read-only register is ignored with OKAY.

A read is decoded from its address registered at the end of the address
phase, so every read has at least one wait state, and ``ahb_hrdata`` is
loaded from registers alone. Writes have none. The map check (word size,
mapped address) takes the address phase itself, so its ERROR response starts
in the first data-phase cycle. The wait states of each transfer class are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 52 22 26

   * - Transfer
     - Wait states
     - Response
   * - Write to a mapped address with ``ahb_hsize`` 3'b010
     - 0
     - OKAY
   * - Read of ``ID``, ``CTRL``, ``GEN_SIZE``, ``STATUS``, ``ERR``,
       ``ERR_COUNT``, ``MBIST_FAIL``, ``MBIST_CYCLES``, ``DBG_SEL``,
       ``DBG_DATA_HI``, ``GUARD_COUNT``, ``REVISION`` (from release 1.5)
       and ``EVENT`` k = 9 (held in the top)
     - 1
     - OKAY
   * - Read of ``EVENT`` k = 0 to 8
     - 5
     - OKAY
   * - Read of ``DBG_DATA_LO``, ``DBG_SEL.m`` = 0 to 4
     - 9 on an idle bank, more while the bank's macro is busy, at most 300;
       a read that meets an initialisation waits for its end
     - OKAY
   * - Read of ``DBG_DATA_LO`` during a memory test (the macro's read-data
       register is returned with no macro access)
     - 5
     - OKAY
   * - Read of ``DBG_DATA_LO``, ``DBG_SEL.m`` = 5 to 7
     - 1 before the two-cycle ERROR
     - ERROR
   * - Any transfer with ``ahb_hsize`` other than 3'b010, or to an address
       not in the map
     - none before the two-cycle ERROR
     - ERROR

A debug read waits for a free macro cycle of its bank, and the starvation
guard bounds that wait. A read whose address phase overlaps the data phase
of a write returns the value that the write leaves.

The following diagram shows a zero-wait write W followed by a read R of a
register-file word.

=============  =======  =======  =====  =====
Cycle          0        1        2      3
=============  =======  =======  =====  =====
ahb_htrans     NONSEQ   NONSEQ   IDLE   IDLE
ahb_haddr      W        R        x      x
ahb_hwrite     1        0        x      x
ahb_hwdata     x        dW       x      x
ahb_hreadyout  1        1        0      1
ahb_hrdata     x        x        x      dR
=============  =======  =======  =====  =====

The following diagram shows a read of a bank register whose data phase ends
in cycle k.

=============  =======  =====  =====  =====  =====
Cycle          0        1      ...    k      k+1
=============  =======  =====  =====  =====  =====
ahb_htrans     NONSEQ   IDLE   IDLE   IDLE   IDLE
ahb_haddr      EVENT    x      x      x      x
ahb_hreadyout  1        0      0      1      1
ahb_hrdata     x        x      x      d      x
=============  =======  =====  =====  =====  =====

The following diagram shows an ERROR response.

=============  =======  =====  =====
Cycle          0        1      2
=============  =======  =====  =====
ahb_htrans     NONSEQ   IDLE   IDLE
ahb_hsize      3'b000   x      x
ahb_hreadyout  1        0      1
ahb_hresp      0        1      1
=============  =======  =====  =====

6.2 Register map
----------------

The registers are listed in the following table. Bits not named read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 17 8 45 16

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] identity
     - 32'h4C44_4250
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``ENABLE``, [7:4] ``DEAD_THR``, [11:8] ``LIVE_THR``,
       [15:12] ``BANK_OFF`` (from release 1.2)
     - 0, 12, 3, 0
   * - 0x008
     - ``GEN_SIZE``
     - RW
     - [15:0] fills per generation; 0 never swaps
     - 1024
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] ``INIT_DONE``, [1] ``MBIST_RUNNING``, [2] ``MBIST_DONE``,
       [3] ``MBIST_PASS``, [4] ``CREDITS_GRANTED``
     - 0
   * - 0x010
     - ``ERR``
     - RW1C
     - [0] ``MISMATCH``, [1] ``OVERFLOW``; sticky, write 1 clears
     - 0
   * - 0x014
     - ``ERR_COUNT``
     - RO
     - [15:0] mismatches, [31:16] overflows; saturating
     - 0
   * - 0x018
     - ``MBIST_FAIL``
     - RO
     - [19:0] one bit per macro, bit 5*b + m
     - 0
   * - 0x01C
     - ``MBIST_CYCLES``
     - RO
     - [15:0] cycles of the last memory test; saturating
     - 0
   * - 0x020
     - ``DBG_SEL``
     - RW
     - [1:0] bank b, [4:2] macro m, [15:8] row, stored for every m; a read
       of m = 3 or 4 uses [14:8]
     - 0
   * - 0x024
     - ``DBG_DATA_LO``
     - RO
     - [31:0] bits 31:0 of a debug read that this read performs
     - none
   * - 0x028
     - ``DBG_DATA_HI``
     - RO
     - [31:0] bits 63:32 of the last debug read
     - none
   * - 0x030
     - ``GUARD_COUNT``
     - RO
     - [31:0] guard windows; wraps
     - 0
   * - 0x034
     - ``REVISION``
     - RO
     - [7:0] metal revision, set by the wiring of one tie cell pair per bit
       (from release 1.5)
     - 0 in release 1.5
   * - 0x100 + 0x40*b + 4*k
     - ``EVENT``
     - RO
     - [31:0] counter k of bank b, k = 0 to 9; wraps
     - 0

Macro numbers m are 0 ``u_ctr_ram``, 1 ``u_sig_ram0``, 2 ``u_sig_ram1``, 3
``u_blm_ram0`` and 4 ``u_blm_ram1``. The values 5 to 7 are reserved and are
not used for a debug read.

6.3 Field behaviour
-------------------

``STATUS.INIT_DONE`` is high while all four banks are initialised.
``MBIST_RUNNING`` is high from the entry into a memory test until
``tst_mbist_done`` rises, or, when the pin falls first, until the engines
end, at once if they had not started. ``MBIST_DONE`` and ``MBIST_PASS`` read
``tst_mbist_done`` and ``tst_mbist_pass``. ``CREDITS_GRANTED`` is set when the
grant of the eight initial credits starts and stays set until reset.

``ERR`` flags are set by the error and cleared by writing 1. A flag that is
set and cleared in the same cycle stays set. ``ERR_COUNT`` halves saturate at
16'hFFFF.

``MBIST_FAIL`` and ``MBIST_CYCLES`` hold the result of the last memory test
until the next one starts. ``MBIST_CYCLES`` counts the cycles from the
engines' start to the last bank's end. Only a reset clears the event counters
and ``GUARD_COUNT``; they count on through a memory test.

A new value of ``CTRL`` or ``GEN_SIZE`` applies to every request accepted 8
or more cycles after the end of the write's data phase. Requests in flight
at the write may see the old or the new value. A fill accepted 8 or more
cycles after the end of the data phase is counted against the new
``GEN_SIZE``; an earlier one against either.

``BANK_OFF`` applies under the same rule (section 6.4).

A read of ``DBG_DATA_LO`` reads row ``DBG_SEL.row`` of macro
``DBG_SEL.m`` in bank ``DBG_SEL.b``, waits for the bank's answer and returns
bits 31:0. ``DBG_DATA_HI`` then returns bits 63:32 of that row with no wait.
It holds no defined value before the first debug read after reset. The row
is the 64-bit macro row in the layout of the Lenham-DBP plan, section 2.4.

The event counters of bank b are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - k
     - Name
     - Counts
   * - 0
     - ``REQUESTS``
     - Requests accepted for bank b
   * - 1
     - ``DEAD``
     - Predictions of bank b with code 2
   * - 2
     - ``LIVE``
     - Predictions of bank b with code 1
   * - 3
     - ``NOPRED``
     - Predictions of bank b with code 0
   * - 4
     - ``SAMPLER_HITS``
     - Requests of bank b that hit the sampler
   * - 5
     - ``FILLS``
     - Fills applied by bank b
   * - 6
     - ``EVICTS``
     - Evicts applied by bank b, valid and invalid
   * - 7
     - ``INVALID_EVICTS``
     - Evicts of bank b that found their entry invalid
   * - 8
     - ``DROPPED_DECS``
     - Decrements of bank b dropped for want of a write-buffer slot
   * - 9
     - ``CREDIT_WITHHELD_CYCLES``
     - Cycles in which the ingress head waits for a credit of bank b (held
       in the top)

6.4 Per-bank prediction disable
-------------------------------

``CTRL.BANK_OFF`` exists from release 1.2. Bit b is bank b, the bank that
``addr[7:6]`` = b selects. While bit b is 1, every prediction for a request
to bank b carries code 0 (no-prediction). Its tag, its order and its latency
of 7 cycles are unchanged, and ``req_ready`` does not depend on the field.
With ``ENABLE`` at 0 every bank answers code 0 whatever ``BANK_OFF`` holds.
A reset sets the field to 0.

Bank b goes on working while its bit is set. Its notices are accepted,
applied and credited as before, its sampler and counters train, and its
event counters, debug reads and memory test work as before. Event counters
k = 1 to 3 (``DEAD``, ``LIVE``, ``NOPRED``) count the bank's own prediction,
before the mask, and not the code at the port. When the bit is cleared, the
bank predicts from the counters that it kept training.

A new value applies to every request accepted 8 or more cycles after the
end of the write's data phase, in every release. A request in flight at that
edge, or accepted fewer than 8 cycles after it, may see the old or the new
value. A request whose prediction has left by that edge sees the old value.
Within that window the releases differ in how the fields of one ``CTRL``
write take effect. Release 1.3, the first 1.2 GHz grade, carries release
1.2's RTL and rule; release 1.4 is the 1.2 GHz grade's revision. The window
of each release is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Release
     - Window
     - A request accepted within it
   * - 1.2, 1.3
     - Field by field
     - Sees each field old or new on its own. ``BANK_OFF`` reaches it from
       5 cycles before the end of the data phase, ``ENABLE`` and the
       thresholds from 2 cycles before, so a request accepted 5 to 3
       cycles before sees the new ``BANK_OFF`` with the old ``ENABLE`` and
       thresholds. Firmware keeps the rule below.
   * - 1.4
     - Whole word
     - Sees the old word or the new word as a whole: ``BANK_OFF``,
       ``ENABLE``, ``DEAD_THR`` and ``LIVE_THR`` together. Its code is one
       that the old word gives or one that the new word gives, never one
       that only a mix of their fields gives. All four fields reach it from
       2 cycles before the end of the data phase.

Release 1.2 applies the field at the spine's prediction register of each
bank, while ``ENABLE`` and the thresholds reach the banks through the top's
and the bank's configuration registers. A write that clears a ``BANK_OFF``
bit and in the same word clears ``ENABLE`` or changes a threshold can so give
a request the bank's own code, which neither the old nor the new word gives.
In releases 1.2 and 1.3, firmware must not combine a write that clears a
``BANK_OFF`` bit with a change of ``ENABLE`` or of a threshold: it writes the
two changes as two ``CTRL`` writes, the second 8 or more cycles after the
first.

Release 1.4 takes the field through three more spine registers per bank bit
before the prediction register, so that it meets a request in the cycle in
which ``ENABLE`` and the thresholds meet it in the bank. The latency of 7
cycles and ``req_ready`` are unchanged, and so is the rule for requests
accepted 8 or more cycles after the write. Any ``CTRL`` write may change any
fields together; firmware written for release 1.2's rule works unchanged.
The bench run ``bank_off_window`` prints the boundary for every bank and both
directions; in release 1.4 it also checks every request of its mixed writes
against the two whole words (Lenham-DBP test note, section 7.8).

Firmware takes a bank whose macros failed the memory test out of prediction
as follows:

1. Run the boot memory test (Lenham-DBP test note, section 2) and read
   ``MBIST_FAIL`` when it has finished.
2. For each bank b, set ``BANK_OFF`` bit b when any of ``MBIST_FAIL`` bits
   5*b to 5*b + 4 is 1.
3. Write ``CTRL`` with ``ENABLE``, the thresholds and ``BANK_OFF`` in one
   word. This first write sets bits only, which the field-by-field window
   allows. In releases 1.2 and 1.3 a later change of the field is a read,
   modify and write of ``CTRL`` that changes no other field when it clears a
   bit; in release 1.4 a later write may change any fields together.

The ``MBIST_FAIL`` bits of each bank are listed in the following table. Bit
5*b + m is macro m of bank b, in the macro order of section 6.2.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bank
     - ``MBIST_FAIL`` bits
     - Macros, bit 5*b + m
   * - 0
     - 4:0
     - 0 ``u_ctr_ram``, 1 ``u_sig_ram0``, 2 ``u_sig_ram1``, 3 ``u_blm_ram0``,
       4 ``u_blm_ram1``
   * - 1
     - 9:5
     - 5 ``u_ctr_ram`` to 9 ``u_blm_ram1``, same order
   * - 2
     - 14:10
     - 10 ``u_ctr_ram`` to 14 ``u_blm_ram1``, same order
   * - 3
     - 19:15
     - 15 ``u_ctr_ram`` to 19 ``u_blm_ram1``, same order

7 Memory test at the ports
==========================

A memory test runs while ``tst_mbist_mode`` is high and no test has finished
since the pin was last low. During the test no request is accepted and no
notice is dispatched. ``tst_mbist_done`` rises at the end and
``tst_mbist_pass`` rises with it when no macro failed. When the pin falls,
``tst_mbist_done`` falls, the banks re-initialise, held notices go on and
``req_ready`` rises. The Lenham-DBP test note, section 2, gives the sequence.

8 Ordering and visibility
=========================

8.1 Visibility bound
--------------------

While the sender honours its credits, every notice is fully applied
(signature, counter and sampler) by 512 cycles after its acceptance. A
decrement that is not dropped is applied by 512 cycles after its request's
acceptance. A request accepted 512 or more cycles after a notice sees that
notice's effect. The bound does not count the cycles in which dispatch is
stopped for a memory test and the initialisation after it. A notice held
through them is applied within 512 cycles of dispatch resuming.

8.2 Requests that meet
----------------------

The following table gives the outcome wherever two operations meet on one
address or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - An evict's increment and a sampler hit's decrement of one counter
     - Order free. Neither is lost, and the counter ends at the value of one
       of the two orders, which differ only at saturation. A decrement
       dropped for want of a slot is counted in ``DROPPED_DECS``, so the
       counter lies between the value with every hit's decrement and the
       value without the dropped ones.
   * - A fill and a later evict of one entry
     - Ordered. The evict reads the fill's signature, trains that counter and
       invalidates the entry.
   * - An evict and a later fill of one entry
     - Ordered. The entry ends valid with the fill's signature.
   * - Two fills of one entry
     - Ordered. The later signature stays.
   * - Two notices to one macro row (different lanes of a signature row, or
       different counters of a counter row)
     - Both kept.
   * - A request and a notice to one counter
     - The prediction reflects every update merged before its lookup read.
       A request accepted 512 or more cycles after the notice sees it; one
       accepted earlier may see the counter before or after it.
   * - Two requests to one counter, the earlier one hitting the sampler
     - The later prediction may see the counter before or after the
       decrement, unless the requests are 512 or more cycles apart.
   * - A probe and a fill of one sampler row at one edge
     - Bypassed. The probe sees the fill's bits.
   * - A probe while the older generation is being cleared
     - Only the current generation can hit.
   * - A fill during a generation clear
     - Written to the current generation and not counted toward
       ``GEN_SIZE``.
   * - A debug read and a pending update of the read row
     - The debug read returns the row with every update merged so far, the
       write buffers included. A notice accepted 512 or more cycles before
       the read is included.
   * - An AHB-Lite access during a memory test or initialisation
     - Served as at any other time. An ``EVENT`` read returns the count. A
       debug read completes and returns the row as the macro holds it, which
       the test or the initialisation may be writing.
   * - Notices sent during a memory test
     - Held in the ingress queue. No credit returns during the test. They
       are dispatched in order after re-initialisation.
   * - Requests during initialisation or a memory test
     - Not accepted; ``req_ready`` is low.
   * - A notice failing the index check
     - Dropped, counted, flagged; its credit is returned.
   * - A notice sent with no credit while the ingress queue is full
     - Dropped, counted, flagged; no credit is returned.
   * - A write to ``CTRL`` or ``GEN_SIZE`` with requests in flight
     - Requests accepted 8 or more cycles after the write see the new value.
   * - A write of 1 to an ``ERR`` flag in the cycle that sets it
     - The flag stays set.
   * - A reset during traffic
     - As given in the Lenham-DBP plan, section 11.
