=================
Lenham-DBP plan
=================

1 Scope
=======

Lenham-DBP is the dead-block predictor of one home node of a server LLC. For
each read request it answers dead, live or no-prediction, so that the home
node can start a speculative memory read before its 12-cycle directory lookup
resolves. Fill and last-copy eviction notices from the same home node train
it. The processor has 64 home nodes on its mesh, each with one predictor.

The design has two levels. The top level ``lenham_dbp`` holds the spine
(request and notice steering, the register interface, the memory-test
controller and the test access). The partition ``dbp_bank`` is hardened once
and placed four times as ``u_bank0`` to ``u_bank3``, with no parameter
override at the top. Each bank holds five SRAM macros, 20 in all. The kit is
ASAP7 and the only clock, ``mesh_clk``, runs at 1.1 GHz (909 ps).

The planned size is 22,000 placed cells per bank and 14,000 in the top, about
102,000 in all. The requirements are those of the Lenham-DBP implementation
specification. Port and register behaviour is specified in the Lenham-DBP
interface specification.

2 Function
==========

2.1 Hash input
--------------

Each home node sees one value of ``addr[5:0]``, and ``addr[7:6]`` selects the
bank (Lenham-DBP interface specification, section 3). The hashes below take
the line address bits above the bank bits as their input::

  h[31:0] = addr[39:8]

2.2 Signature fold
------------------

The spine folds the 16-bit PC hash and ``h`` into a 12-bit signature, the same
way for requests and fills::

  sig[11:0] = pc[11:0] ^ {8'h00, pc[15:12]} ^ h[11:0] ^ h[23:12] ^ {4'h0, h[31:24]}

2.3 Sampler key
---------------

The spine computes a 25-bit sampler key from ``h`` alone::

  row [6:0] = h[6:0]   ^ h[13:7]  ^ h[20:14] ^ h[27:21] ^ {3'b000, h[31:28]}
  pos0[5:0] = h[5:0]   ^ h[16:11] ^ h[27:22]
  pos1[5:0] = h[10:5]  ^ h[21:16] ^ {2'b00, h[31:28]}
  pos2[5:0] = h[15:10] ^ h[26:21] ^ {h[0], h[31:27]}
  key[24:0] = {pos2, pos1, pos0, row}

The mask of a key is the 64-bit word with bits ``pos0``, ``pos1`` and ``pos2``
set. It has one, two or three bits set, since positions can coincide.

2.4 Table layouts
-----------------

Each bank holds three tables. Their layouts in the macros are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Table
     - Macros
     - Layout
   * - Counters
     - ``u_ctr_ram``
     - 4,096 four-bit saturating counters. Counter ``s`` is row ``s[11:4]``,
       bits ``[4*s[3:0]+3 : 4*s[3:0]]``.
   * - Fill signatures
     - ``u_sig_ram0``, ``u_sig_ram1``
     - 2,048 entries of 16 bits. Entry ``e`` is in ``u_sig_ram{e[10]}``, row
       ``e[9:2]``, lane ``e[1:0]`` at bits ``[16*lane+15 : 16*lane]``. Lane bit
       15 is the valid bit, bits 11:0 hold the fill signature and bits 14:12
       are zero.
   * - Sampler
     - ``u_blm_ram0``, ``u_blm_ram1``
     - Two generations of a blocked Bloom filter, one macro each. A key
       selects row ``key.row`` (7 bits) and its mask selects the bits.

A notice names its entry as ``entry = ntc_idx[12:2]`` (11 bits) within the
bank.

2.5 Lookup and thresholds
-------------------------

A request reads counter ``ctr = counter[sig]`` and answers:

* dead (code 2) if ``ctr >= DEAD_THR``,
* else live (code 1) if ``ctr <= LIVE_THR``,
* else no-prediction (code 0).

Dead is tested first, so it wins when the thresholds overlap. With ``ENABLE``
at 0 every request answers 0, while lookups, sampler probes and training go on
as usual. ``ENABLE``, ``DEAD_THR`` and ``LIVE_THR`` are fields of the ``CTRL``
register. Counters start at 4'd8, the no-prediction value between the reset
thresholds.

2.6 Training
------------

A fill (``ntc_evict`` = 0) writes its entry's lane as ``{valid 1, 3'b000,
sig}``, with ``sig`` folded from ``ntc_addr`` and ``ntc_pc``. It also sets the
key's mask bits in the current sampler generation with one masked write, with
no read-modify-write.

An evict (``ntc_evict`` = 1) reads the entry's lane. If the lane is valid, the
counter of the stored signature is incremented (saturating at 15) and the
valid bit is cleared. If the lane is invalid, nothing is trained and the evict
is counted in ``INVALID_EVICTS``. An evict does not touch the sampler.

A request probes both sampler generations at ``key.row``. It hits when every
mask bit is set in the current generation, or in the older one unless that
one is being cleared. A hit decrements ``counter[sig]`` (saturating at 0)
after the lookup, and the prediction uses the value before the decrement.
Section 5 gives how the decrement is applied.

2.7 Sampler generations
-----------------------

Fills go to the current generation and are counted. When a counted fill
brings the count to ``GEN_SIZE`` or more (``GEN_SIZE`` not 0), the older
generation is cleared over 128 consecutive write cycles on its own write port,
while fills still go to the current one. Fills during the clear are not
counted. The roles then swap and the count restarts at 0. While the older
generation is being cleared, its probe result is ignored. ``GEN_SIZE`` = 0
never swaps. The condition is evaluated only at a counted fill, so a write
that lowers ``GEN_SIZE`` below the count starts the clear at the next fill.
Initialisation clears both generations, makes generation 0 current and
restarts the count at 0.

At the reset value ``GEN_SIZE`` = 1024, a full generation holds 8 fills a row
on average. With at most 3 bits set per fill, at most 31% of a row's 64 bits
are set, and a key that was never filled hits that generation with a
probability of about 3% (0.31 cubed, computed here). With both generations
probed, the false-hit rate is at most about 6%.

3 Request pipeline and latency
==============================

The request path has a fixed length and is never stalled inside a bank. The
counter macro serves a request read in every cycle that has one; updates,
write-buffer drains, debug reads and initialisation take the other cycles.
All four banks have the same latency, so predictions leave in acceptance
order and the spine merges them as an OR of the four banks' valid-qualified
outputs, with no arbitration.

The table gives each clock edge after the acceptance edge 0.

.. list-table::
   :header-rows: 1
   :widths: 8 12 38 42

   * - Edge
     - Level
     - Register or event at the edge
     - Work in the cycle before the edge
   * - 0
     - top
     - Request port register (acceptance)
     - ``req_valid`` and ``req_ready`` high
   * - 1
     - top
     - Spine-side bank-port register of the selected bank
     - Signature fold, sampler key, bank steering
   * - 2
     - bank
     - Bank input register
     - Spine wire to the bank pin
   * - 3
     - bank
     - ``u_ctr_ram``, ``u_blm_ram0`` and ``u_blm_ram1`` sample the row address
     - Collar multiplexer from the bank input register to the macro pins
   * - 4
     - bank
     - Read data registers ``rd_q``
     - Macro read
   * - 5
     - bank
     - Bank output register (``prd_`` ports); decrement into the write buffer
     - Write-buffer bypass, nibble select, thresholds, sampler hit
   * - 6
     - top
     - Spine-side prediction register
     - Bank pin to the spine
   * - 7
     - top
     - Prediction port register
     - Merge of the four banks

``pred_valid`` is high in the cycle after edge 7, a latency of 7 cycles. If
the floorplan needs a repeater stage in the spine between the two pairs of
banks, it adds one register on the way up and one on the way down, to all
four banks alike, for 9 cycles. The limit is 10 cycles. Test logic adds no
stage.

The macros' kit Liberty views (typical only, taken with a 10% derate) give a
clock-to-output of 218 ps and a setup and hold of 50 ps on every input. The
path into edge 3 carries the collar multiplexer and the scan hold-off into the
macro pins, and the path into edge 5 carries the bypass, so edge 4 has the
most room.

4 Memories
==========

Each bank holds five macros, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 13 17 10 14 12 16 18

   * - Instance
     - Macro
     - Words x bits
     - Size (um)
     - Ports
     - Content
     - Update
   * - ``u_ctr_ram``
     - ``fakeram_256x64``
     - 256 x 64
     - 16.72 x 42.0
     - 1 read/write
     - 4,096 counters, 16 a row
     - Read-modify-write; write buffer; bypass
   * - ``u_sig_ram0``
     - ``fakeram_256x64``
     - 256 x 64
     - 16.72 x 42.0
     - 1 read/write
     - Entries 0 to 1,023, 4 lanes a row
     - Read-modify-write; write buffer; bypass
   * - ``u_sig_ram1``
     - ``fakeram_256x64``
     - 256 x 64
     - 16.72 x 42.0
     - 1 read/write
     - Entries 1,024 to 2,047
     - Read-modify-write; write buffer; bypass
   * - ``u_blm_ram0``
     - ``fakeregfile_128x64``
     - 128 x 64
     - 8.36 x 33.6
     - 1 read, 1 write, bit mask
     - Sampler generation 0
     - Masked write; clear by rows; same-row read and write bypassed
   * - ``u_blm_ram1``
     - ``fakeregfile_128x64``
     - 128 x 64
     - 8.36 x 33.6
     - 1 read, 1 write, bit mask
     - Sampler generation 1
     - Masked write; clear by rows; same-row read and write bypassed

The kit's pin names are used. ``fakeram_256x64`` has ``clk``, ``ce_in``,
``we_in``, ``addr_in[7:0]``, ``wd_in[63:0]`` and ``rd_out[63:0]``, with no
write mask. Read data appears after the edge that samples the address with
``ce_in`` high. A write replaces the row. The read data after a write cycle is
the old row, and the design never uses it. ``fakeregfile_128x64`` has
``rclk``, ``ren_in``, ``raddr_in[6:0]`` and ``rdata_out[63:0]`` on its read
port, and ``wclk``, ``wen_in``, ``waddr_in[6:0]``, ``wdata_in[63:0]`` and
``wmask_in[63:0]`` (1 writes the bit) on its write port. Both clocks take
``mesh_clk``. A read and a write of one row at one edge return the old row, so
the bank ORs the written bits into the probe result in that case.

Each macro sits in a wrapper module instantiated in ``dbp_bank`` under the
instance name above, holding the kit macro as ``u_macro``. The wrapper holds
the collar multiplexer on every macro input, the scan hold-off and the read
data register ``rd_q``. The collar selects the bank's memory-test engine while
the registered ``bist_mode`` is high. ``rd_q`` feeds the function and the test
comparator alike, so the read path is the same in both modes. The scan
hold-off forces every macro enable (``ce_in``, ``we_in``, ``ren_in``,
``wen_in``) to 0 while ``tst_scan_mode`` or ``tst_scan_en`` is high, so scan
never writes a macro.

5 Update ordering
=================

The single-port macros have no write mask, so every update of a counter or a
signature lane is a read-modify-write of a 64-bit row. Each bank holds
``UPD_DEPTH`` pending updates and applies notices in arrival order.
``UPD_DEPTH`` is 16, the deepest of the accepted values 4 to 16: at 8 the bank
placed at 14,719 cells against the estimate of 22,000, and the deeper queue
comes nearest the estimate without adding logic that the function does not
use.

The rules are these:

* Every read-modify-write holds its row on its macro from the read to the
  write. A later access to a row in flight takes the merged row from the
  earlier update, or waits. Two updates to different lanes or counters of one
  row therefore both survive.
* Merged rows wait in a write buffer for a free write cycle. Every read of the
  counter and signature macros, the request's lookup included, is corrected
  from the write buffer (bypass).
* A fill and a later evict of one entry retire in arrival order, so the evict
  trains the counter of the fill's signature.
* A decrement reuses its request's counter row as read at edge 4 and corrected
  at edge 5. It needs a write-buffer slot and never a macro read. If no slot
  is free at edge 5, the decrement is dropped and counted in
  ``DROPPED_DECS``. Decrements never wait and never count toward the
  starvation guard.
* An increment from an evict and a decrement to one counter may apply in
  either order, and neither is lost.
* A prediction reflects every update to its counter that was merged before
  its lookup read.

The time bound within which notices and decrements become visible is part of
the interface (Lenham-DBP interface specification, section 8).

A write-buffer entry of the counter engine is free from the cycle after its
row is written to the macro. The pipeline gives the margin that a read in
flight needs: a write lands at edge w+1, every read sampled at or before edge
w compares against the buffer in the cycle after edge w+1, and the freed slot
is reused at edge w+2 at the earliest, so the entry still holds its row when
such a read's data returns. A read sampled at edge w+2 or later finds the
written row in the macro.

Release 1.0 held a written entry for two more cycles (the age hold-off). That
hold changed only slot use: it withheld one slot for two cycles after each
write-back, which could drop a decrement (``DROPPED_DECS`` and later counter
values) and delay an increment's reservation (the timing of ``ntc_credit``),
and it kept the bank's root gate open for up to three more edges. It changed
neither the order of updates, the bypassed data nor the macro port use. It
served no function (design review DR-24) and is removed. The project's own
bench build checks the margin on every use of a counter row against a shadow
of the rows (Lenham-DBP test note, section 7.4); an engine that drops an entry
one cycle earlier, at the edge at which its write lands, fails that check.

6 Throughput and the starvation guard
=====================================

The block takes one request and one notice per cycle with addresses spread
over the banks. Each bank then sees one request and one notice every four
cycles. The following table counts the macro accesses per bank in four
cycles, for the heaviest mix, in which every notice is an evict and every
request hits the sampler.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 14 16

   * - Macro
     - Request
     - Evict
     - Decrement
     - Total
     - Capacity
   * - ``u_ctr_ram``
     - 1 read
     - 1 read, 1 write
     - 1 write
     - 4
     - 4
   * - ``u_sig_ram0`` or ``u_sig_ram1``
     - 0
     - 1 read, 1 write
     - 0
     - 2
     - 4
   * - ``u_blm_ram0/1`` read ports
     - 1 read each
     - 0
     - 0
     - 1 each
     - 4 each
   * - ``u_blm_ram0/1`` write ports
     - 0
     - 0
     - 0
     - 0
     - 4 each

A fill instead of an evict takes one read and one write of a signature macro
and one masked write of the current sampler generation, and nothing of the
counter macro.

The counter macro is the only one used to its capacity. Of its four cycles,
the request read takes one, and the evict's read and write take two. The
decrement's write takes the fourth, or is dropped when the write buffer has
no free slot. The accesses that can't be dropped thus use at most three of
every four cycles, so the pending updates drain as fast as they arrive and no
backlog builds up.

The starvation guard covers uneven traffic. Each counter-macro read that
can't be dropped counts its own wait: an increment from the cycle after the
signature engine pushes it into the counter engine's increment queue, a debug
read from the cycle after the bank takes it, every cycle, through the prepared
access register, until the cycle in which its read is issued to the macro.
Decrements and write-backs neither count nor restart a wait, and an
initialisation holds every wait at 0. A bank raises ``cfg_starve``, a
registered output, while the oldest such read has waited 16 cycles or more.
The spine, seeing any bank's starve flag, holds ``req_ready`` low for two
cycles and then ignores the flags for five more, so a window begins at most
every 8 cycles. While a bank's oldest read has waited 16 cycles, its
decrements take no free write-buffer slot and reopen no slot whose write-back
is in flight: a decrement merges into a dirty entry, or into the increment
that merges in the same cycle, or is dropped and counted in
``DROPPED_DECS``. Each two-cycle window then gives the starving bank one
write-back, which frees its slot, and one increment read.

A request stream to one bank with that bank's notice updates waiting keeps its
flag up: the guard acts every 8 cycles, the bank takes 6 requests in 8 cycles
(0.75 a cycle) and applies one increment a window. Ahead of a notice stand at
most 7 notices of the ingress queue, the bank's 16 and 4 in the counter
engine, 27 increments at 8 cycles each, so every notice is applied well inside
the 512 cycles of the interface specification (section 8.1) for any legal
traffic (measured in the own bench, ``make eco-bench`` at commit ``179a781``:
over 9,000 cycles of a request in every cycle to one bank, with evicts at
full credit, 761 requests and 119 notices were accepted per 1,000 cycles,
a notice's credit returned at most 65 cycles after its acceptance, and
every probe 512 to 533 cycles after an evict saw its increment, 1,074 of
1,074 with requests that hit the sampler and 1,076 of 1,076 with requests
that miss it). A stream without pending updates runs at one request a
cycle. ``GUARD_COUNT`` counts the guard events. The workload run with the heavy
evict-and-hit mix must leave it at 0 (measured: 0, bench ``workload``).

7 Notice credits
================

The spine holds an ingress queue of ``NTC_CREDITS`` = 8 notices. The sender
starts with no credits after reset. When the first initialisation after reset
has ended in all four banks, the predictor pulses ``ntc_credit`` eight times,
once a cycle, and never again until the next reset. After that, one credit
returns each time a notice leaves the ingress queue, dispatched to a bank or
dropped for an index mismatch.

The spine keeps ``UPD_DEPTH`` credits for each bank. The notice at the head
of the ingress queue is dispatched only when its bank has a credit, and the
bank pulses its own ``ntc_credit`` port as each update retires from its
pending queue. A same-bank burst fills that bank's queue, then the ingress
queue, and then withholds credit from the sender. Head-of-line blocking is
intended. Dispatch stops during initialisation and memory test, and held
notices go on afterwards.

8 Initialisation
================

A bank initialises when the top pulses ``cfg_init_start``. In 256 cycles it
writes every row of ``u_ctr_ram`` with 64'h8888_8888_8888_8888 (every counter
4'd8), writes every row of ``u_sig_ram0`` and ``u_sig_ram1`` with 0 (all
entries invalid), and clears the 128 rows of both sampler generations through
both write ports at once. It then raises ``cfg_init_done``, a level that
``bist_mode`` clears.

After reset with the synchronised ``tst_mbist_mode`` low, the top pulses
``cfg_init_start`` to all four banks. When all four report done, the eight
credits go out and ``req_ready`` rises at the edge of the first credit pulse.
After a memory test the top pulses ``cfg_init_start`` again. That
re-initialisation returns no credit. Held notices then go on and
``req_ready`` rises when all banks are initialised.

9 Modes and test inputs
=======================

The design has three modes, set by the three test inputs as the following
table shows.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 16 12 32

   * - Mode
     - ``tst_scan_mode``
     - ``tst_scan_en``
     - ``tst_mbist_mode``
     - Period
     - Operation
   * - func
     - 0
     - 0
     - 0
     - 909 ps
     - Function; scan capture also runs at this period and is timed as func
   * - shift
     - 1
     - 1
     - 0
     - 10 ns
     - Scan shift at 100 MHz; every macro enable held off
   * - mbist
     - 0
     - 0
     - 1
     - 909 ps
     - Memory test at speed

``tst_scan_mode`` and ``tst_scan_en`` are static test nets, never
registered. A registered one would be a scan flop itself and carry pattern
bits during shift. They are buffered from the north edge to every scan
multiplexer, clock-gate test enable and macro enable gate, and timed as data
in shift. ``tst_mbist_mode`` is not static: the tile raises it before or
after reset and may lower it at any step of a test, while ``mesh_clk`` runs
(Lenham-DBP test note, sections 4.2 and 4.3). It is the block's one
asynchronous input. A two-flop synchroniser at the top,
``u_mbist_ctrl.u_mbist_sync``, samples it, since the memory test starts from
its level. The constraints hold it by case analysis in shift alone; in func
and mbist they bound its path into the synchroniser's first stage to one
clock period, and sign-off's crossing check verifies the synchroniser in the
final netlist. It does not reach the banks, whose collars follow the
registered ``bist_mode``.

Scan is full scan with mux-D flops, eight chains per bank and eight in the
top's own logic, none over 500 flops. The test note gives the chains and
their port bits (Lenham-DBP test note, section 1).

10 Memory test
==============

10.1 Start and entry
--------------------

A memory test is wanted while the synchronised ``tst_mbist_mode`` is high and
no test has finished since it was last low. A pin held high through reset
therefore runs one test. On entry the top stops accepting requests
(``req_ready`` low) and dispatching notices. It waits until every bank reports
``bist_idle`` (no request in its pipeline, no pending update, write buffers
drained, no debug read, not initialising; a registered output), and for at
least 8 cycles after stopping. It then raises ``bist_mode`` to all banks, a
register that changes only while every functional macro enable is off, and
one cycle later pulses ``bist_start``.

10.2 Algorithm
--------------

Each bank's engine tests its five macros in parallel. It runs March C-
(up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0) with a solid
background (all 0 and all 1), then with a checkerboard background
(64'hAAAA_AAAA_AAAA_AAAA and 64'h5555_5555_5555_5555 alternating by row
parity). It then runs a mask test of the two 128x64 macros: over a 0
background it writes all ones with mask 64'h5555_5555_5555_5555 and reads
back expecting that mask, then does the same with 64'hAAAA_AAAA_AAAA_AAAA. The
engine raises ``bist_done`` with ``bist_fail[4:0]`` = {blm1, blm0, sig1, sig0,
ctr}, where 1 means a mismatch was seen.

10.3 Length
-----------

The following table works out the test length in cycles (computed here).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Cycles
     - Basis
   * - March C- on the 256-row macros
     - 5,120
     - 10 operations a row x 256 rows x 2 backgrounds
   * - March C- on the 128-row macros
     - 2,560
     - 10 x 128 x 2, in parallel with the above
   * - Mask test on the 128-row macros
     - 768
     - 3 passes (background, masked write, read) x 128 rows x 2 masks
   * - Longest path, March then mask test in series
     - 5,888
     - 5,120 + 768
   * - Pipeline turn-around and handshakes
     - 112 at most
     - Allowance
   * - Total
     - 5,200 to 6,000
     - Against the budget of 20,000 (30% at most)

The top collects the 20 fail bits, counts the cycles from ``bist_start`` to the
last ``bist_done`` into ``MBIST_CYCLES``, raises ``tst_mbist_done`` (a level,
until the pin falls) and drives ``tst_mbist_pass`` high if no fail bit is set.
Measured length: 5,912 cycles from the pin (``FIGURE mbist_cycles``),
5,897 in ``MBIST_CYCLES``, bench ``mbist_boot``.

10.4 Exit
---------

When the synchronised pin falls, the top lowers ``bist_mode`` and then pulses
``cfg_init_start``. The banks re-initialise (section 8). No predictions are
produced during the memory test, since no request is accepted.

11 Reset
========

The design has one reset, ``mesh_rst_n``, synchronous and active low, in the
one clock domain, at both levels. Registers are reset only where the function
needs it; data registers have no reset.

The minimum reset length is 4 rising edges of ``mesh_clk`` with
``mesh_rst_n`` low. The first cycle after reset is the first in which
``mesh_rst_n`` is high; its transfer is sampled at the first edge with
``mesh_rst_n`` high. Each bank registers its reset pin once, like every other
partition port, so the bank's logic takes reset one edge after the top's and
leaves it one edge later; the path from the top's reset port then ends at a
register beside the bank's pin. The pin also sets the bank's root gate
enable (section 12.2). A bank whose root gate is closed at the first reset
edge misses that edge, so its logic sees three of the four edges of a
minimum reset; an open bank sees four. The spine's gated register groups
with a reset value open their gates at the first reset edge and see three. The longest chains that reset must clear take
two edges after that register.
The ``tst_mbist_mode`` synchroniser is reset with the rest, both stages to 0,
and takes the pin's level at the first two edges with ``mesh_rst_n`` high,
before the first decision after reset reads it. The prediction port's tag
and code have no reset and are cleared through the valid-qualified merge in
two edges. A macro access launched at the last edge
before reset completes at the first edge in reset, and the macro enables
are reset at that edge. Three edges, the fewest that any register sees,
still exceed the longest of these chains.

A reset in mid-traffic has the following effect at each port.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port group
     - During reset and after it ends
   * - Request (``req_``)
     - ``req_ready`` is low from the first edge in reset and stays low until
       initialisation ends in all four banks, 256 cycles and a few more after
       reset. No request is accepted at an edge at which ``mesh_rst_n`` is
       low, though ``req_ready`` may still be high before the first such
       edge.
   * - Prediction (``pred_``)
     - ``pred_valid`` is low from the first edge in reset. Requests in
       flight at that edge get no prediction. ``pred_tag`` and ``pred_code``
       are 0 from the second edge in reset.
   * - Notice (``ntc_``)
     - Notices in the ingress queue and the banks' pending updates are lost,
       and a notice at an edge at which ``mesh_rst_n`` is low is ignored.
       ``ntc_credit`` is low from the first edge in reset. Credits restart
       from zero: the sender holds none after reset and gets eight once
       initialisation ends.
   * - AHB-Lite (``ahb_``)
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY from the first
       edge in reset. A transfer in flight is abandoned: a write in its data
       phase is not performed and a read in wait states ends without its
       data. No transfer is accepted in reset. A transfer whose address
       phase is in the first cycle after reset is served with its normal
       wait states, during initialisation too. Every register takes its
       reset value.
   * - Memory test (``tst_mbist_``)
     - ``tst_mbist_done`` and ``tst_mbist_pass`` are low from the first edge
       in reset. A test in progress is abandoned. With the pin high when
       reset ends, a new test runs and no initialisation precedes it.
   * - Scan (``tst_scan_``)
     - In shift the scan multiplexers select the chain, so ``mesh_rst_n``
       does not change shifted data.

The bench applies the reset at its minimum length from a random start state,
in mid-traffic, and accesses every port in the first cycle after reset ends
(result: bench ``resets`` passes, also from a random start state).

12 Clocking
===========

``mesh_clk`` is the only clock, at 909 ps in func and mbist and 10 ns in
shift. Its port and ``mesh_rst_n`` are on the south edge at the spine's
centre line. The top's
clock tree drives the spine's registers and the four banks' ``mesh_clk``
pins. Each bank has its own tree, built in the bank's flow. The top's tree
allows for the bank insertion delay that the bank's timing views give, so
that the registers on either side of each spine path are clocked near the
mean arrival from which the port budgets count.

Clock gates are instantiated through one wrapper, ``dbp_clock_gate``, at
both levels, around the kit cell ``ICGx1_ASAP7_75t_R``
(pins ``CLK``, ``ENA``, ``SE``, ``GCLK``). ``SE`` takes ``tst_scan_en``, so
every gated register shifts. Every enable comes straight from a flop, so it
settles early in the 909 ps cycle. Idle means clock running, no request or
notice, queues empty and tables initialised.

12.1 Gate tree
--------------

Groups of flops gated by their own load enables leave the register tree
running in idle: with 8 gates per bank, a bank drew 5.97 mW in idle against
7.06 mW at full load (``make measure-power``, layouts of run 3), 145
clock-tree nets toggling with no traffic. The plan therefore gates each bank
at its clock root and gates the spine's large register groups.

The gate tree of each level is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Gate
     - Clocks
     - Enable (a flop)
     - Off in idle
   * - bank ``u_root_gate``
     - every register and macro of the bank except ``root_en_q``; the
       bank's own gates below it
     - ``root_en_q`` (bank)
     - yes
   * - bank ``u_s2_gate``, ``u_s3_gate``, ``u_dec_gate``, macro read gates
     - pipeline tag and signature, decrement queue, macro read-data
       registers (below the root gate)
     - ``req_valid_q``, ``s2_valid_q``, ``look_valid``, ``read_q``
     - yes
   * - top request data gate
     - spine-side bank-port request data (4 x 43 flops)
     - ``in_valid_q``
     - yes
   * - top notice data gate
     - spine-side bank-port notice data (4 x 49 flops)
     - ``ntc_wake_q``
     - yes
   * - top ingress entry gates
     - ingress queue entries (8 x 52 flops)
     - ``push_valid`` (``in_valid_q``)
     - yes
   * - top register gates
     - writable registers (``CTRL``, ``GEN_SIZE``, ``DBG_SEL``); their bank
       copies; bank read selection
     - write strobes registered from the address phase; the same strobes one
       edge later; the read flag registered from the address phase
     - yes
   * - top memory-test gate
     - memory-test status capture and fail collection
     - controller not in function state (a flop)
     - yes
   * - top counter and capture gates
     - event counters, bank read capture, test cycle counter (as before)
     - ``gate_enable_q``, ``rd_wait_q``, ``cycles_gate_q``
     - yes

Registers that stay clocked in idle: the top's port registers (request and
notice address, PC, tag and index, about 120 flops), which take the pins on
the edge of acceptance and so cannot be woken a cycle ahead; the spine's
control state (credits, guard, ready, memory-test sequencer and pin
synchroniser, wake registers, AHB address-phase and response registers,
prediction merge),
about 250 flops; and one flop per bank, ``root_en_q``, with the buffers of the bank's tree
ahead of the root gate.

12.2 Bank root gate and wake-up
-------------------------------

Each bank's root gate is enabled by ``root_en_q``, a flop on the bank's
ungated clock. Its input is the OR of three terms:

- reset: ``mesh_rst_n`` low at the bank pin, so the gated registers see every
  reset edge but the first;
- arrival: the bank's new port ``pwr_wake``, and every valid or control pin
  of the bank's input register (``req_valid``, ``ntc_valid``,
  ``cfg_rd_valid``, ``cfg_init_start``, ``bist_mode``, ``bist_start``);
- busy: any valid, pulse or state flag of the bank away from its rest value
  (input register valids, pipeline valids, prediction output, pending-update
  queue, engines not idle, write buffers, decrement queue, initialisation,
  debug read, starvation counts, memory-test mode and the engine's accesses
  in flight, credit and read-done pulses, event pulses, ``bist_idle`` below
  its idle value).

A port pin that the spine raises at edge k is taken by the bank's input
register at edge k+1, so that gated edge needs ``root_en_q`` set at edge k,
which needs ``pwr_wake`` high before edge k. The spine therefore raises
``pwr_wake`` of a bank at edge k-1, one edge ahead of anything that it sends
to that bank:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Work
     - Spine register for the bank port
     - ``pwr_wake`` set one edge earlier from
   * - Request
     - bank-port register, edge 1 after acceptance
     - the request pins at acceptance (edge 0): ``req_valid``, ``req_ready``
       and ``req_addr[7:6]``
   * - Notice
     - bank-port register at dispatch from the ingress queue
     - ingress port register valid or ingress queue not empty (all banks)
   * - Register access
     - bank read valid, one edge after the registered address phase
     - any AHB-Lite transfer in its address phase (all banks)
   * - Initialisation, memory test
     - controller's bank control registers
     - controller's next state not the function state (all banks)

``pwr_wake`` is one flop per bank in the spine. The busy term then holds the
gate on until the bank's last pulse has been cleared: the clock runs one edge
past the cycle in which the bank's state becomes idle, and that edge clears
every one-cycle pulse (``ntc_credit``, ``cfg_rd_done``, ``prd_valid``, event
pulses). Every flag whose effect reaches a second register edge is itself in
the busy term. A gated-off bank holds ``cfg_enable``, thresholds and
generation size from its last clocked edge; they are read only while the
bank is busy, and the edge that takes a request also takes the current
values, so a write to the control register is seen as before.

In scan shift ``SE`` opens every gate. In capture the root gate follows
``root_en_q``, which is a scan flop. In memory test ``bist_mode_q`` is part of
the busy term, so the bank is clocked throughout; leaving memory test needs
the edge that clears ``bist_mode_q``, which the busy term gives.

12.3 Enable timing
------------------

``root_en_q`` is a port register of the bank: it takes ``pwr_wake``, the
valid pins and the reset pin, whose budgets count from the mean clock arrival
at the bank's registers (section 15.3). The bank's tree builder therefore
clocks it with the gated registers, not at the root: 282 ps against a
register mean of 270 ps at SS on the bank's outline run. Its path to ``ENA``
of the root gate then launches late in the tree and is captured at the
gate's own clock pin, which leads the tree by the bank's insertion delay, so
the gate's setup check sees the cycle less that delay: +384.4 ps at SS, with
+392.8 ps of hold (``scripts/gate_slack.tcl`` on the same run). Clocked at the
root, the port paths into ``root_en_q`` would have missed setup by about
150 ps. Every run reports the gated-clock setup and hold slack of every clock
gate at SS in func and mbist (``scripts/gate_slack.tcl``, the flows' post-route
repair stages), and the slack of the paths into each gate's enable flop.

12.4 Idle estimate
------------------

In run 3 a bank drew 5.97 mW in idle, almost all of it the clock tree and
3,230 flop clock pins: 1.85 uW a clock pin including its share of the tree.
With the root gate closed a bank keeps a few clock sinks running
(``root_en_q``, the gate, the buffers ahead of it) and its leakage. The top
keeps about 370 flops clocked, some 0.7 mW at the same rate. Full load was
7.06 mW per bank; the top's full-load power was not measured in run 3 and is
taken as 4 mW. The estimate for the whole block is then about 1 mW of 32 mW
in idle, 3% against the limit of 15%. Full load changes little, because at
one request and one notice a cycle spread over four banks every bank is busy
in every cycle.

Measured on the final netlists of the release run (``make signoff`` on commit ``1558a35``, ``runs/signoff_6.rst``) at TT with the workload's
activity (``make measure-power``), the whole block draws 1.288 mW of standard
cells in idle against 33.289 mW at full load, 3.87%. A bank draws 0.054 mW in
idle against 7.22 mW (0.75%); the top alone draws 1.070 mW against 4.365 mW
(24.5%), its port registers and control state being clocked in idle as
planned. The target is the whole block's.

12.5 Verification
-----------------

The bench runs traffic in bursts with idle windows between them, compares
every prediction, credit, read and notice effect with the model and checks
that the prediction latency stays 7. A bench assertion requires each bank's
root gate to be open in every cycle in which work for that bank is in
flight: a port valid high, a credit owed by the bank, a read outstanding, a
request sent in the last 5 cycles or memory test. Mutants that remove a
wake-up term must be caught.

12.6 Clock balance across the levels
------------------------------------

The spine's registers are clocked by the top's tree. Each bank's registers
and SRAM clock pins are clocked through the top's tree to the bank's
``mesh_clk`` pin and then through the bank's own tree. The spread of arrival
over these three groups is held to 45 ps, 5% of the period, at SS and at FF.
It is measured with both levels' routed netlists linked flat, each with its
extracted parasitics, clocks propagated and derates set aside (``make
top-skew``, ``scripts/measure_clock_skew.tcl``).

The tree builder balances a bank pin by the insertion that the bank's timing
view gives at that pin. The view gives its earliest and its latest clock sink
(``min_clock_tree_path``, ``max_clock_tree_path``), and the builder takes the
latest, which is an SRAM clock pin. On the layouts of the third runs that
sink lay 43 ps after the mean of the bank's registers at SS, so the spine's
registers were clocked 43 ps late on average. The spread was 93.0 ps at SS and
49.1 ps at FF (``runs/measure_1.rst``).

The top's flow therefore times the bank's routed database alone, as its view
is written (func, no driver at the clock port), at each input slew of the
view's table. A copy of the view whose two tables hold the mean arrival at
the bank's register and SRAM clock pins is given to the tree builder
(``flow/top/bank_clock.tcl``). The insertion is read again whenever the
bank's database changes, so the root clock gate of the bank and any later
change of its tree are followed. After the tree each bank pin is driven by a
leaf buffer of its own: a leaf shared by ``u_bank2`` and ``u_bank3`` gave
those two pins a 31 ps edge against 20 ps and a 3.5 ps later arrival, and the
slower edge cost another 4 ps inside the banks. The AHB read-data registers
are clocked by the tree like every other register, since the read data is
taken from registers alone.

The insertion of each level on the trial layout of section 13.3 is given in
the following table (rising edge, no derate, ps from the ``mesh_clk`` port
unless stated).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - SS
     - FF
   * - Bank insertion read by the tree builder at 20 ps slew (mean / latest
       sink in the bank's view)
     - 261.7 / 281.5
     - 139.0 / 152.9
   * - Top's registers, min to max (mean)
     - 416.6 to 431.9 (423.6)
     - 221.9 to 231.5 (227.9)
   * - Bank clock pins (top's tree)
     - 155.5 to 157.6
     - 91.3 to 93.4
   * - Bank's tree, pin to its registers (mean)
     - 249.7 to 273.1 (258.9)
     - 128.8 to 148.8 (134.7)
   * - Bank's tree, pin to its SRAM clock pins
     - 236.2 to 279.0
     - 120.0 to 146.6
   * - Banks' registers, min to max (mean)
     - 405.1 to 430.3 (415.6)
     - 220.2 to 242.0 (227.1)
   * - Spread over all sinks
     - 44.6
     - 30.7

At SS the spread is the bank's own spread from its pin, 42.5 ps between an
early and a late SRAM clock pin, and the 2.1 ps between the bank pins; the
spine's registers lie inside it. The margin to the limit at SS is 0.4 ps,
so any growth of the bank's own spread shows at the top as it stands.

13 Floorplan
============

Sections 13.1 and 13.2 give the arrangement and the estimates made before
layout; the outline of sections 13.2 and 13.3 is that of the RTL freeze. The
release run of release 1.1 (``make signoff`` on commit ``dfea657``,
``runs/signoff_7.rst``) has a bank of 82.296 x 126.36 um at 51.82% partition
utilization and a die of 183.168 x 255.96 um.

13.1 Arrangement
----------------

The die is rectangular. The top's logic is a north-south spine in the middle,
with two banks on each side, stacked: ``u_bank0`` south-west, ``u_bank1``
south-east, ``u_bank2`` north-west, ``u_bank3`` north-east. The east pair is
mirrored about the vertical axis (MY), so one abstract serves all four and
every bank pin faces the spine. The home-node ports are on the south edge
under the spine; AHB-Lite and test access are on the north edge. The request
path runs up the spine and the prediction path down it. A repeater stage, if
needed, sits between the two pairs.

13.2 Bank
---------

The bank's outline is fixed at 82.296 x 126.36 um (10,398.9 um2), in
``flow/bank/plan.tcl``. It is sized from the routed area, not from the
synthesized one: placement, the clock tree, hold padding and repair add
about 9% to the scan-swapped cell area. The figures come from one layout,
the outline run: commit ``83a8cdf``, ``make bank-gds FLOW_THREADS=8``, and
the utilization read by ``scripts/measure_utilization.tcl`` on that run's
``8_final.def``. Release 1.0 had 82.404 um (1,526 sites), the RTL-freeze
outline; without the write buffer's age hold-off and the scan enable
buffers that placement used to leave behind, the same tree with 82.404 um
routed 17,741 cells in 2,633.3 um2 and read 51.42%.

The bank's area is derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Item
     - Area (um2)
     - Basis
   * - Three 256x64 macros
     - 2,106.7
     - 3 x 16.72 x 42.0
   * - Two 128x64 macros
     - 561.8
     - 2 x 8.36 x 33.6
   * - Well taps
     - 52.3
     - 1,795 taps, 25 um apart
   * - Standard cells, routed
     - 2,667.7
     - 17,962 cells, outline run
   * - Cells, taps and macros
     - 5,388.5
     - sum of the rows above
   * - Core at 52%
     - 10,362.5
     - 5,388.5 / 0.52
   * - Core as drawn, 82.296 x 126.36 um
     - 10,398.9
     - 51.82% routed in the outline run; goal at most 10,470

The height is set by the outer macro column: three 42.0 um macros, each on
156 whole rows (42.12 um), 468 rows of 0.270 um, 126.36 um in all. The
width at exactly 52% would be 10,362.5 / 126.36 = 82.01 um. The outline
takes 82.296 um, 1,524 sites of 0.054 um. It leaves 18.9 um2 (0.18%) of
routed area before the figure passes 52.0% and 33.1 um2 (0.32%) before it
falls under 51.5%; the utilization limit is read as a ceiling, so the
routed figure is held between 51.5% and 52.0%. The routed cell area moves
with the outline by more than that: 2,633.3 um2 at 82.404 um, 2,667.7 at
82.296 um and 2,681.1 at 81.648 um on one tree (commit ``83a8cdf``, the
width changed by hand for the two trials). Every outline change therefore
needs its routed figure read again.

Five macros don't fit one column at the bank edge (3 x 42.0 + 2 x 33.6 =
193.2 um against 126.36 um), so they stand in two columns. Rows under 14 um
beside a macro get no well taps, so a channel that holds cells (collar
multiplexers and hold buffers on the macro inputs) is at least 16 um wide,
and a narrower gap holds no cells. The following table gives the columns
across the bank of ``u_bank0``, from its outer (west) edge to its spine
edge.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Column
     - Width (um)
     - Content
   * - Outer macro column
     - 16.72
     - ``u_sig_ram0``, ``u_ctr_ram``, ``u_sig_ram1`` from south to north,
       pin edges toward the spine; the counter macro in the middle, nearest
       the request pins
   * - Channel
     - 18.0
     - Collars and hold buffers of the outer column
   * - Sampler column
     - 8.36
     - ``u_blm_ram0``, ``u_blm_ram1``, 67.2 um together, centred beside
       ``u_ctr_ram``, pin edges toward the spine
   * - Logic
     - 39.216
     - Pipeline, queues, write buffers, memory-test engine and clock gates;
       bank pins on the spine edge
   * - Total
     - 82.296
     -

The macro positions in the bank's own coordinates are these (um, lower-left
corner; macros flipped so that their pin edge faces the spine). Each macro
stands on whole rows, raised onto the 0.048 um M4 track grid so that its M4
pins lie on tracks.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Instance
     - x
     - y
     - Extent in y
   * - ``u_sig_ram0``
     - 0.0
     - 0.0
     - 0.0 to 42.0
   * - ``u_ctr_ram``
     - 0.0
     - 42.144
     - 42.144 to 84.144
   * - ``u_sig_ram1``
     - 0.0
     - 84.24
     - 84.24 to 126.24
   * - ``u_blm_ram0``
     - 34.722
     - 29.472
     - 29.472 to 63.072
   * - ``u_blm_ram1``
     - 34.722
     - 63.216
     - 63.216 to 96.816

The bank has 241 pins on M4 and M6 along its 126.36 um spine edge, grouped
from south to north as ``req_``, ``prd_``, ``ntc_``, ``cfg_``, ``bist_`` and
``tst_``, with ``mesh_clk`` at mid-height (63.18 um), ``mesh_rst_n`` one pin
pitch (0.384 um) south of it and the root gate's ``pwr_wake`` one pitch
north of it. The macros block M1 to M4, so the bank routes over them on M5
and M6.

13.3 Die
--------

The die follows from the bank's outline, which the top's floorplan reads from
the bank's abstract (``flow/top/1_floorplan.tcl``). Two bank columns stand
beside the spine, flush with the die's edges, and the north pair stands on
the first 43.2 um step above the south pair: rows (0.27 um), the bank's pin
tracks on M4 and M6 (0.048 and 0.064 um) and its M6 supply straps (5.4 um),
which the spine's straps continue, all repeat on that step. At the 82.296 x
126.36 um bank of section 13.2 the die is derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Item
     - Size (um)
     - Basis
   * - Spine
     - 18.576
     - 171 north-edge pins at 0.096 um (two M5 tracks), 16.42 um, above the
       16 um that rows beside a macro need for well taps and the 7.60 um
       that the spine's cells need at 50%; a 1.08 um strip for pin access
       along each bank edge; rounded up to 8 sites (0.432 um)
   * - Width
     - 183.168
     - 82.296 + 18.576 + 82.296
   * - Stack gap
     - 3.24
     - north pair at 129.6 um, three steps of 43.2 um, above a bank of
       126.36 um; a plain channel that holds no cells
   * - Height
     - 255.96
     - 126.36 + 3.24 + 126.36
   * - Area
     - 46,884 um2
     - goal at most 47,180 um2

The stack gap is the only plain channel, within the 10 um that the
Lenham-DBP implementation specification allows (Targets). The spine holds
the top's cells and is no plain channel. The bank origins are (0.0, 0.0) for
``u_bank0``, (0.0, 129.6) for ``u_bank2``, (100.872, 0.0) for ``u_bank1`` and
(100.872, 129.6) for ``u_bank3``, the east pair mirrored. The south edge
carries the 145 home-node pins, ``mesh_clk`` and ``mesh_rst_n``, and the north
edge carries 171 pins, all on M5 under the spine.

The supply bumps of section 14.1 at a 50 um pitch fall on this die as 20 VDD
bumps (x = 25 to 175 um, y = 25 to 225 um) and 15 VSS bumps (x = 50 to
150 um, y = 50 to 250 um), each on an M9 strap of its own net.

The figures come from the release run of release 1.1 (``make signoff`` on
commit ``dfea657``, ``runs/signoff_7.rst``), whose top places 10,688
standard cells, taps and fill aside. The derivation was first made on the
trial run of the RTL of commit ``81c3bb1`` at the 82.404 um bank of release
1.0 (die 183.384 um wide); only the bank width and what follows from it
have changed.

13.4 Layers
-----------

Banks route M1 to M6 and end their supply grid on M6, with their pins on M4
and M6. The top routes signals up to M7; M5 and M7 carry the spine's
north-south runs. M8 and M9 carry power over the whole die. The macros'
rails on M4 are reached by M5 straps over the macros.

14 Power
========

14.1 Grid and static drop
-------------------------

The static drop adds across the levels, so the 3% per rail of the
specification is split. A bank may drop at most 1% inside its own grid, fed
at its M6 supply pins. The top may drop at most 2% in its grid, from its
supply sources to each bank's pins and to the spine's cells. The top's M8 and
M9 straps reach the banks' M6 grid through via stacks.

The top's supply sources are the tile's bumps, not the whole strap set. They
sit on the M9 straps at a 50 um pitch in both axes. Taking the die's
lower-left corner as origin, the VDD bumps are at (25 + 50i, 25 + 50j) um and
the VSS bumps at (50 + 50i, 50 + 50j) um, each rail's bumps offset by 25 um in
both axes from the other's. On the 183.168 x 255.96 um die this gives 20 VDD
and 15 VSS bumps, each on a strap of its own rail.

14.2 Macro power
----------------

Each 256x64 macro is taken at 3 mW and each 128x64 at 2 mW, which is 13 mW
per bank and 52 mW for the die. The kit's Liberty views of both macros charge
1.345 pJ on each clock edge, about 3 mW per clock pin at 1.1 GHz, which would
come on top of these figures (about 6 mW per 256x64 and 8 mW per 128x64). The
flow and sign-off therefore read run-time copies of the kit's views with the
power groups removed and the timing unchanged, made by a script of the
project under the build folder, so that 3 mW and 2 mW are the whole macro
power. The standard-cell power comes from the workload run on the final
netlist: 19.31 mW per bank at TT, 13.01 mW of it in the macros, and
81.04 mW for the die, 77.23 mW of it in the banks (sign-off power, release run (``make signoff`` on commit ``1558a35``, ``runs/signoff_6.rst``)).

15 Budgets
==========

15.1 Corners and clock
----------------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, both with
extracted parasitics. Cells and nets take a 5% derate early and late; the
macros have a typical view only and take 10%. The clock uncertainty is 27 ps
for setup and 8 ps for hold in every mode. The SDC is in ps and fF, and port
delays count from the mean clock arrival (``at_mean_arrival mesh_clk``).

15.2 Top-level ports
--------------------

The following table gives the budget of every top port in func and mbist.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 20 26

   * - Ports
     - Input max/min (ps)
     - Output max/min (ps)
     - Driver / load
     - Reason
   * - ``req_*`` and ``ntc_*`` inputs
     - 410 / 0
     -
     - ``BUFx4_ASAP7_75t_R``
     - Specification's figure; 472 ps remain to the first register
   * - ``mesh_rst_n``
     - 410 / 0
     -
     - ``BUFx4_ASAP7_75t_R``
     - Comes from the tile's reset controller beside the home node, so it
       takes the home-node input budget
   * - ``pred_*``, ``req_ready``, ``ntc_credit``
     -
     - 360 / 0
     - 4 fF
     - Specification's figure for the prediction port; the other two leave
       from registers too and take the same budget; 522 ps remain from the
       register
   * - ``ahb_*``
     - 500 / 0
     - 500 / 0
     - ``BUFx4_ASAP7_75t_R`` / 4 fF
     - The crossbar stop is across the tile; 382 ps remain
   * - ``tst_mbist_done``, ``tst_mbist_pass``
     -
     - 500 / 0
     - 4 fF
     - Registered levels read by the tile's test controller
   * - ``tst_scan_mode``, ``tst_scan_en``
     - Case analysis
     -
     - ``BUFx4_ASAP7_75t_R``
     - Static test nets, constant in every mode
   * - ``tst_mbist_mode``
     - Case analysis (shift); none (func, mbist)
     -
     - ``BUFx4_ASAP7_75t_R``
     - Asynchronous input in func and mbist: maximum delay of one period to
       the synchroniser's first stage, no hold check (section 9)
   * - ``tst_scan_in``, ``tst_scan_out``
     - 2000 / 0 (shift)
     - 2000 / 0 (shift)
     - ``BUFx4_ASAP7_75t_R`` / 4 fF
     - Shift at 10 ns; the tile's test access is across the tile

``BUFx4_ASAP7_75t_R`` stands for the driving buffer of the neighbouring
block's output register, and 4 fF for a short wire and the input of the
receiving buffer. In shift mode the functional ports keep their func delays,
and paths to and from them are timed at 10 ns.

15.3 Partition ports
--------------------

Every functional bank port is registered on both sides. Each spine path runs
from a top register over the spine wire to a bank register, or back, and the
budget splits it: 500 ps outside the bank cover the top's clock-to-output and
up to about 200 um of buffered spine wire, and the bank keeps 382 ps
(909 - 500 - 27) to or from its own register. The following table gives the
bank's port budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Ports
     - Input max/min (ps)
     - Output max/min (ps)
     - Driver / load
   * - ``req_*``, ``ntc_*`` (in), ``cfg_*`` (in), ``bist_mode``, ``bist_start``,
       ``pwr_wake``, ``mesh_rst_n``
     - 500 / 0
     -
     - ``BUFx4_ASAP7_75t_R``
   * - ``prd_*``, ``ntc_credit``, ``cfg_*`` (out), ``bist_idle``,
       ``bist_done``, ``bist_fail``
     -
     - 500 / 0
     - 4 fF
   * - ``tst_scan_in``, ``tst_scan_out``
     - 2000 / 0 (shift)
     - 2000 / 0 (shift)
     -
   * - ``tst_scan_mode``, ``tst_scan_en``
     - Case analysis
     -
     -

16 Targets
==========

Checks named "sign-off" are groups of the installed sign-off command; the
others are the project's own scripts or bench figures. Results come from the
release run: one ``make signoff`` from a clean checkout of commit ``1558a35``
(``runs/signoff_6.rst``, measurements in ``runs/measure_3.rst``). The
following table lists every target of the specification, how it is
measured, and the result.

.. list-table::
   :header-rows: 1
   :widths: 24 24 36 16

   * - Target
     - Limit
     - Measured by
     - Result
   * - Clock
     - 909 ps (1.1 GHz), only clock; SS 0.63 V 100 C, hold also at FF; 5%
       OCV; 27 ps setup, 8 ps hold uncertainty
     - Sign-off timing (sdc, corners, slack) at both levels, modes func,
       shift and mbist
     - met: setup +36.0 ps (bank), +30.4 ps (top) at SS; hold +8.3 ps and +11.8 ps at FF
   * - Request and notice input delay
     - 410 ps
     - Sign-off timing (sdc) at the top
     - met: sdc check passes
   * - Prediction output delay
     - 360 ps
     - Sign-off timing (sdc) at the top
     - met: sdc check passes
   * - AHB-Lite input and output delay
     - 500 ps
     - Sign-off timing (sdc) at the top
     - met: sdc check passes
   * - Partition port budgets
     - Section 15.3
     - Sign-off timing (sdc, slack) at the bank
     - met: bank slack and sdc checks pass; flat timing across both levels +36.4 ps setup and +35.0 ps hold at SS, +11.1 ps hold at FF on the port paths
   * - Prediction latency
     - 10 cycles at most, unchanged by test logic
     - Bench ``FIGURE pred_latency_cycles`` on RTL; sign-off gatesim on the
       final netlists with scan
     - met: 7 cycles in every run, RTL and gate netlists
   * - Throughput
     - One request and one notice per cycle, spread over the banks
     - Bench ``FIGURE req_per_kcycle`` and ``FIGURE ntc_per_kcycle`` in the
       workload run, at least 1,000 each
     - met: 1,000 and 1,000
   * - Starvation guard under spread traffic
     - ``GUARD_COUNT`` = 0
     - Bench, workload run with the heavy evict-and-hit mix
     - met: 0
   * - Functional SRAM path group
     - 25 ps setup slack at least, SS, func
     - Project's script on the sign-off timing
     - met: +136.6 ps at SS (flow's final report)
   * - Memory test
     - All 20 macros at speed within 20,000 cycles; pass and fail per macro
       over AHB-Lite
     - Bench ``FIGURE mbist_cycles``, memory-test run; ``MBIST_FAIL`` read
       by the bench
     - met: 5,912 cycles; exactly the planted macro's fail bit
   * - Scan chains
     - 500 flops each at most
     - Project's script tracing chains in the netlist; scan shift
       simulation through every chain
     - met: at most 419 flops a chain at either level, 8 chains per bank and 8 in the top; flush of all 40 chains on the final netlists with 0 faults
   * - Idle standard-cell power
     - 15% of full load at most
     - Project's script, two workload windows on the final netlist
     - met: 3.87% for the whole block (1.288 mW over 33.289 mW at TT); each bank 0.75%, top alone 24.5%
   * - Partition utilization
     - 52%
     - Project's script on the bank's routed layout
     - met: 51.82% routed (82.296 x 126.36 um)
   * - Plain channels between partitions
     - 10 um at most
     - Project's script on the top's floorplan
     - met: 3.24 um
   * - SLVT share
     - 35% of cells at most
     - Project's script on the final netlists
     - met: bank 2.58%, top 5.89%
   * - Static IR drop
     - 3% per rail: 1% in the bank, 2% in the top; 3 mW per 256x64, 2 mW
       per 128x64
     - Sign-off ir at both levels
     - met: bank 0.35% against 1%, top 1.70% against 2%
   * - Cell count
     - 22,000 per bank, 14,000 in the top (planned)
     - Sign-off size; counts of the first synthesis and first placement
     - bank 15,476 synthesised and 18,048 placed; top 6,453 and 10,407
   * - Flat timing across both levels
     - No negative slack, extracted parasitics
     - Project's script
     - met: +36.0 ps setup at SS, +11.1 ps hold at FF
   * - Clock skew and insertion delay across levels
     - Port registers near the mean arrival; 45 ps across the levels (section 12.6)
     - Sign-off clocks per level; project's script across levels
     - met: 27.2 ps spread at SS, 28.4 ps at FF over top registers, bank registers and SRAM clock pins; per level the sign-off clocks check passes
   * - Known state after reset
     - No control output unknown
     - Project's four-state simulation
     - met: no unknown control output in 600 cycles (``make reset-x``)
   * - Flat sign-off of the assembled block
     - SIGNOFF PASS at every level
     - Sign-off at ``dbp_bank`` and ``lenham_dbp``
     - met: SIGNOFF PASS at both levels

17 Known risks
==============

The far pair of banks lies a bank's height from the south edge. Requests
travel up to about 280 um of spine to reach it and predictions come back the
same way. The latency plan keeps one spare edge, and a spine repeater stage
on each way is its first use (9 of 10 cycles).

The macro pins carry the collar, the read-modify-write data and the bypass
at once. The functional SRAM path group is held to 25 ps of slack in func and
timed in mbist too. Hold into the macros (50 ps, typical view) needs room for
buffers at every pin edge, which the 16 um channel provides.

Gating enables must settle early in the 909 ps cycle, so they come from flops
and the gated-clock check is read in every run.

Leaving memory test and reset both need the initialisation pass, credits are
granted once per reset, and scan shift must not write the macros.

Two read-modify-writes of one macro row in flight at once lose one unless
the row is held from read to write (section 5).

The reset input ``mesh_rst_n`` is timed as a synchronous data input in every
mode. Its budget is not among the specification's figures and is set here
(section 15.2).

18 Release 1.2: per-bank prediction disable
===========================================

18.1 Function
-------------

Release 1.2 adds ``CTRL[15:12]`` ``BANK_OFF``, one bit for each bank
(interface specification, section 6.4). While bit b is 1, every prediction
of a request steered to bank b carries code 0. The bank itself runs as
before: notices train it, credits return, and its sampler, counters, event
counters, debug reads and memory test work unchanged. Firmware sets the bit
of a bank whose macros failed the boot self-test (``MBIST_FAIL`` bits 5b to
5b+4) and may clear it later without losing the training done meanwhile.

18.2 Design
-----------

The change is asked for as an ECO of release 1.1. The frozen design's RTL
and scripts stay as they are, and the change is kept as a patch
(``eco/bank_off.patch``) that make applies to a copy of the sources. It
touches the top level alone.

The design elements of the change are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Element
     - Design
   * - ``ctrl_bank_off_q[3:0]``
     - Four registers of the write-gated register group of
       ``lenham_regs``, reset to 0 and loaded from ``HWDATA[15:12]`` in the
       data phase of a ``CTRL`` write, beside ``ENABLE`` and the thresholds
   * - Code mask
     - The spine-side code register of each bank in ``lenham_pred_merge``
       takes the bank's code ANDed with the inverted bit, one edge before
       the port register; valid and tag are unchanged
   * - Read-back
     - The ``CTRL`` read word returns the four bits at [15:12]
   * - Window
     - The mask acts 6 edges after a request is accepted, so a request
       accepted 8 or more cycles after the write's data phase always sees
       the new value; earlier ones may see either, as ``CTRL`` allows
   * - Event counters
     - The banks count their own codes, before the mask, so a bank taken
       out of prediction still reports what it would have predicted

18.3 Layout ECO
---------------

The ECO is a script on the top's routed, filled release database
(``eco/1_cells.tcl`` to ``eco/4_finish.tcl``). The bank's database, GDS,
abstract and views are read and never written. The script adds the new
registers and the mask as placed cells in free sites, moves no existing
cell, and routes only the nets that it touched.

The ECO's cells are given in the following table (``runs/lenham_dbp_eco_1.rst``
has the run).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Function
     - Cells
     - Cells and place
   * - ``BANK_OFF`` registers
     - 4
     - SDFHx1 scan flops, leaves of the register group's gated clock
       beside ``CTRL.ENABLE``, each stitched into the nearest scan chain
       ahead of a flop of the same clock
   * - Next state
     - 8
     - AO32 and NOR2 a bit, from the nets of ``ENABLE``'s own next state
   * - Code mask
     - 12
     - AND2 a code bit beside its register, one BUFx4 a bank for the run
       down the spine
   * - Read decode and read-back
     - 12
     - decode of a ``CTRL`` read beside ``read_q``, NOR2 and OR2 a bit into
       ``hrdata_q[15:12]``
   * - All
     - 36
     - within twice the patch's 27 synthesized cells (4 flops, 23 logic)

Its own sign-off configuration (``signoff/lenham_dbp_eco.toml``) includes
the same locked limits and keeps, in its ``[frozen]`` table, the release
database's ports, pin shapes, pin order, outline and the placement of
every release cell. Equivalence is proved against the patched RTL
resynthesized.

19 Speed grade 1.2 GHz: release 1.3
===================================

19.1 Scope
----------

Release 1.3 is release 1.2's function built anew for the mesh's next speed
bin: ``mesh_clk`` at 1.2 GHz (833 ps) in func and mbist, 10 ns in shift. It
drops into release 1.2's tile slot. The levels are ``dbp_bank_1g2``, placed
four times with the east pair mirrored, and ``lenham_dbp_1g2``, with the
sign-off configurations ``signoff/dbp_bank_1g2.toml`` and
``signoff/lenham_dbp_1g2.toml``. The instance, port, clock and mode names are
release 1.2's. Release 1.2 stays buildable and signed off beside the grade
with unchanged results; one ``make signoff`` builds both (section 19.6).

19.2 Function and slot
----------------------

The bank's RTL is release 1.1's and the top's is release 1.2's patched copy
(release 1.1's sources with ``eco/bank_off.patch``). The bench, the reference
model and the patch are those of release 1.2, unchanged, so every bench run
is cycle for cycle the release's: latency 7 cycles, memory test in 5,912
cycles. The grade's design files name the same bench runs with the same
plusargs as ``designs/dbp_bank.json`` and ``designs/lenham_dbp_eco.json``.

The slot is fixed by dimensions, not by area alone (DR-SG-1). The following
table gives what the grade keeps of release 1.2's layouts; the sign-off
configurations hold it by ``[frozen]`` against release 1.2's final DEFs and by
goals on die width and height.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Bank (``dbp_bank_1g2``)
     - Top (``lenham_dbp_1g2``)
   * - Outline
     - 82.296 x 126.36 um, at most 82.30 x 126.37 um
     - 183.168 x 255.96 um, at most 183.17 x 255.97 um
   * - Ports, pin shapes, pin order
     - release 1.2's bank (the floorplan places them from ``flow/bank/plan.tcl``)
     - release 1.2's top (``flow/top/pins_release_1_2.txt``, taken from its final DEF by ``scripts/pin_table.py``)
   * - Layers
     - signals M2 to M6, pins and grid on M6
     - signals M2 to M7, supply straps on M8 and M9
   * - Supply bumps
     - none (fed from the top at its M6 pins)
     - release 1.2's 20 VDD and 15 VSS points on M9 (section 14.1)
   * - Inside
     - the grade's own synthesis, placement, tree and routes
     - the grade's own synthesis, placement, tree and routes

19.3 Budgets at 833 ps
----------------------

Uncertainty stays 27 ps for setup and 8 ps for hold, and the derates 5% (10%
on the typical-only SRAM views). Port budgets stay in picoseconds, since
flight across the tile does not shrink with the clock. One SDC per level
serves both grades: ``DBP_GRADE`` (1g1 or 1g2) selects the period and the
bank's split, set by the sign-off configurations under ``[[mode]] vars`` and by
the flow in every stage's environment.

The following table gives the top's port budgets in func and mbist and what
remains inside the top after uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - Input max (ps)
     - Output max (ps)
     - Inside at 833 ps (at 909 ps)
   * - ``req_*``, ``ntc_*``, ``mesh_rst_n``
     - 410
     -
     - 396 ps to the first register (472)
   * - ``pred_*``, ``req_ready``, ``ntc_credit``
     -
     - 360
     - 446 ps from the register (522)
   * - ``ahb_*``
     - 500
     - 500
     - 306 ps (382)
   * - ``tst_mbist_done``, ``tst_mbist_pass``
     -
     - 500
     - 306 ps (382)
   * - ``tst_scan_in``, ``tst_scan_out``
     - 2000 (shift), 500 (func, mbist)
     - 2000 (shift), 500 (func, mbist)
     - shift at 10 ns; in func and mbist the outputs carry no sampled data

Each spine path runs from a register of one level to a register of the
other, 806 ps after setup uncertainty. Release 1.2 gave 500 ps of 909 ps to
the top's side; the grade keeps that share, 460 ps of 833 ps, and leaves the
bank 346 ps (833 - 460 - 27). The bank uses at most 261 ps of its 346 ps on a
port path (the worst port slack is +85.5 ps, at ``root_en_q``, in the grade's
run 4), and the top's own check of each spine path through the bank's views,
with the flat timing of both levels, holds the sum. The scan data ports of
the bank take the same 460 ps in func and mbist.

The reset is the one bank input with no spine register: it runs from the
top's ``mesh_rst_n`` port, 410 ps after the top's clock, over the spine to
each bank, which took up to 110 ps at SS in run 4. Its outside part is
therefore 530 ps at 1g2, and the bank keeps 276 ps for it (DR-SG-4);
release 1.2 keeps the reset with the spine's 500 ps.

A scan input of the bank is reached from a top scan port on the north edge.
The shortest such run, to a north bank, took 15.5 ps at FF in the grade's
first run and the south banks' runs took 41.6 ps. The bank's SDC therefore
sets the least input delay of its scan inputs at 15 ps in the grade (0 ps in
release 1.2), in every mode; the bank pads them for hold from there and no
longer carries about 120 ps of hold buffers at SS on each scan input, which
had the south banks' scan runs miss setup by 4.0 ps at sign-off. The top's
hold check of the bank's FF view and the flat timing hold the top to the
15 ps. Release 1.4 derives these least delays instead (section 20.3).

Clock-gate enables come from flops. The bank's root gate is checked against
its own clock pin, which leads the tree by the bank's insertion: +292.2 ps
setup at SS in run 4 (+293.4 ps in run 1). The top's gates have at least
+349.8 ps (run 4) at SS.

Macro power for the static drop scales with the clock: 3.3 mW per 256x64 and
2.2 mW per 128x64 macro (3 and 2 mW times 1.2/1.1, rounded up), 14.3 mW per
bank and 57.2 mW for the die. At the first run the bank dropped 0.39% of its
1% and the top 1.93% of its 2% (1.75% at 1.1 GHz). With release 1.2's straps,
so the top's drop stayed near its limit and passed it in run 4's whole run
(2.051% on VSS). With a fourth M8 pair (section 19.4) the release run's whole
run reads 1.94% on VSS, at the clock root buffer by the south pin. Runs 5
and 7 read 1.82% and 0.76% in sign-off runs of the ``ir`` group alone, whose
activity differs from a whole run's; they are not compared with the whole
runs' figures.

Idle standard-cell power is measured as in section 12.4, at 833 ps and the
workload's activity; the limit stays 15% of full load. Skew across the
levels is held to 41 ps, 5% of 833 ps (DR-SG-3), by the same measurement as
section 12.6 with the grade's limit.

19.4 Implementation
-------------------

One set of stage scripts serves both grades. The settings in which they
differ stand in ``flow/common/grade.tcl``, by stage and each with its reason;
the 1g1 column is release 1.2's. The following table lists them.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 52

   * - Setting (stage)
     - 1g1
     - 1g2
     - Reason
   * - Scan enable pin buffer (bank, 6_global_route)
     - none
     - ``BUFx12f``
     - At 1g2 the scan enable's port net, with the 18 loads that the enable
       tree leaves on it, read 326 to 373 ps against the 320 ps slew limit on
       global-route wires (run 1); a strong buffer at the pin, after repair,
       as at the top
   * - Pin table (top, 1_floorplan)
     - none
     - release 1.2's pins
     - The tool's own pin placement follows the netlist and moved 244 of 318
       pins (run 1); the grade's pins stand where release 1.2's do
   * - Area price of repair (top, every repair)
     - default
     - 20
     - The spine rows have room (2,614 um2 free, 168% of the top's cells) and
       setup repair stopped on its area price with ends at 0 to 7 ps (run 2)
   * - Wide late nets (top, global route)
     - 0
     - 2
     - The reset's run from the south edge to the north banks and the scan
       inputs' runs to the south banks cross the die (110 and 95 ps at SS)
   * - Setup repair margin (top, 5_cts and 6_global_route)
     - 15 ps
     - 25 ps
     - Sign-off's extraction read the port paths about 6 ps worse than the
       flow (run 3)
   * - Routed repair margin (top, 7_detailed_route and 7_eco)
     - 5 ps
     - 15 ps
     - The flow read +7.1 ps where sign-off read +1.1 ps (run 3)
   * - Fourth M8 pair (top, 1_floorplan)
     - none
     - VSS at 18.75 um
     - The top's drop on VSS read 2.051% against 2% at the spine's south end
       (run 4), 31 um from the nearest VSS bump row; a VSS strap every 50 um
       at 18.75 um, with a VDD strap 25 um above it; the release run reads
       1.94%. Supply pins and bump positions are unchanged
   * - Reset budget at the bank edge (bank SDC)
     - 500 ps
     - 530 ps
     - The reset runs from the top's port with no spine register (DR-SG-4)

Two changes serve both grades. The post-route repair stages route again any
net whose wires a taken-back repair step removed (84 router markers at the
grade top's first run; no such net in release 1.2's runs). The content stamps
write their new sums to a file of the shell's own, so that the two makes of
``make signoff`` can check one stamp at once.

The grade needs no threshold-voltage setting beyond what repair chooses by
slack, no useful skew and no macro or port-register move: every class of
path closed with the release's floorplans and the settings above (section
19.5). The repair tools choose LVT and SLVT cells of the same footprints by
slack, as in release 1.2, and the SLVT share is measured at both levels.

19.5 Closure
------------

The runs are recorded in ``runs/lenham_dbp_1g2_closure_1.rst``, with the
worst paths of each level by class (bank internal, bank ports, spine,
AHB-Lite ports, SRAM pins and collars, clock-gate enables, scan and test nets)
from ``make grade-classes`` (``scripts/path_classes.tcl``). In short:

- Run 1, the release's scripts and settings at 833 ps: the bank met timing
  at its first route (+35.3 ps setup at SS, +10.9 ps hold at FF at sign-off)
  once its scan enable pin was buffered. The plan's estimate of a 38 ps
  miss came from release 1.2's layouts at the shorter period; synthesis and
  repair at 833 ps recover it. The top missed setup by 4.0 ps on 4 scan
  input runs to the south banks, and failed ``[frozen]`` on its pins.
- Run 2: pins from release 1.2 and the bank's scan input minimum. Scan runs
  met; the reset's run into the banks became the worst, at -0.1 ps in the
  flow.
- Runs 3 and 4: the top's repair prices and margins. Sign-off read +0.9 ps
  of setup at SS on the reset's run into the south banks and +11.4 ps of hold
  at FF; the static drop failed at 2.051% on VSS.
- Run 5: a fourth M8 pair. Runs 6 and 7: the reset's own budget at the bank
  edge (DR-SG-4), and higher top margins, which made the top worse and were
  taken back.
- Release run (``runs/signoff_9.rst``, commit ``f1e32d4``): SIGNOFF PASS at
  both grade levels; bank +33.8 ps setup at SS and +10.7 ps hold at FF, top
  +5.2 ps and +14.9 ps, static drop 0.43% and 1.94%; flat +22.2 ps setup and
  +7.7 ps hold.

Hold at FF (DR-SG-2): the grade swaps no flop by setting. Repair picks a
flop's threshold voltage by slack, as it did in release 1.2, and hold is
repaired and read at FF after it in every stage. In run 4 the bank has 101
LVT and 11 SLVT scan flops of 3,334 (release 1.2's rebuilt bank: 92 LVT, no
SLVT) and the top 43 LVT and 2 SLVT of 1,867 (7 and 3). One bank endpoint,
the scan input SI of a flop at +11.3 ps, and no functional endpoint lies
under 12 ps of hold at FF; at the top the least is +12.0 ps, at a bank's scan
input. The bank holds 1,102 hold buffers (release 1.2's rebuilt bank: 1,056)
and the top 1,239.

19.6 Make
---------

``make signoff`` first builds what both grades read (the macro views, the
patched copy, the bench's clock-gate model), then runs two makes side by
side, one for release 1.2 and one for the grade, first to GDS and then
through their whole sign-off runs, flat timing and measurements. Whole
sign-off runs take ``build/signoff/LOCK`` in turn. ``make handoff`` builds
both grades' views, each in its own folder with its manifest.

19.7 Risks
----------

The top's worst setup paths at SS are its scan inputs and the reset's run
into the south banks, +5.2 ps at sign-off in the release run. Launch counts from the mean arrival of the
top's registers, about 444 ps with the late derate, and capture from the
bank's clock pin, about 131 ps with the early derate; the 5% derates on both
trees cost this run about 30 ps that a shorter tree would not. Any change to
the top's tree or to the bank's insertion moves it first.

The top's static drop is 1.94% of its 2% on VSS in the release run, with
0.4 mV to the limit. Power added at the top, such as more hold or repair
buffers, moves it towards the limit; the next lever is the M9 straps' width
under the same bumps, which the slot allows (supply pins are not held by
``[frozen]``).

20 Release 1.4: the 1.2 GHz grade's revision
============================================

20.1 Scope
----------

Release 1.4 is the 1.2 GHz grade (section 19) with four review findings
fixed at their cause: the ``CTRL`` field mix (DR-25, DR-26), the bank's
optimistic scan input hold (DR-SG-5) and the untimed scan enable with a flat
shift session that was not shown to time every register (DR-SG-6). The
levels, configurations, limits and tile slot are release 1.3's:
``dbp_bank_1g2`` and ``lenham_dbp_1g2``, 833 ps in func and mbist, 10 ns in
shift, release 1.2's outline, ports, pins and pin order. Release 1.2
(1.1 GHz) is unchanged: its RTL, constraints, layouts, results and firmware
rule. Release 1.3 stays buildable from its tag.

20.2 Function: one whole CTRL word per request
----------------------------------------------

In release 1.2 ``BANK_OFF`` acts at the spine's prediction register of each
bank and reaches requests accepted from 5 cycles before the end E of the
write's data phase; ``ENABLE`` and the thresholds reach a request through the
top's and the bank's configuration registers, from E-2. Release 1.4 delays
``BANK_OFF`` by three more spine register stages per bank bit
(``bank_off_dly_q``, 12 flops with synchronous reset, in ``lenham_regs``), so
that all four fields reach a request from E-2 and every request sees the old
word or the new word, never a mix (interface specification, section 6.4).
The latency stays 7 cycles, ``req_ready`` does not depend on ``CTRL``, and a
request accepted 8 or more cycles after E sees the new word, as before. The
bank's RTL is release 1.1's.

The change ships as a second patch, ``eco/ctrl_word.patch``, that make
applies after ``eco/bank_off.patch`` to a copy of the sources
(``build/grade/tree``, ``make grade-tree``). It holds the RTL, the reference
model's whole-word window (DR-26), the bench cases of DR-R14-1 and DR-R14-4
and a probe check of the delay flops after reset; the locked bench, model
and first patch in the tree do not change. The grade's sign-off design file
names the copy's RTL, bench and model. The test note (sections 7.8 and 7.9)
gives the cases and their results.

20.3 Constraints at the grade
-----------------------------

Scan inputs. In func and mbist the tile holds ``tst_scan_en`` at 0, so no
scan multiplexer selects its scan input and no register or output depends on
``tst_scan_in``. The proof is the sign-off equivalence check of each level,
which compares the netlist with ``tst_scan_en`` and ``tst_scan_mode`` at 0
against RTL that reads no scan input (its report: "compared only with
tst_scan_en = 0, tst_scan_mode = 0"), in every run. On that proof both SDCs
at ``DBP_GRADE=1g2`` take setup, not hold, off every path from
``tst_scan_in`` in func and mbist. Hold stays timed from ``tst_scan_in`` in
every mode. The bank's timing views are written with the scan enable free
and keep the setup checks at the scan pins, which the top times in shift;
the top's own exception covers func and mbist. The top's crossing search
takes the pins as asynchronous inputs in func and mbist and ends at the
banks' pins: ``signoff/lenham_dbp_1g2.toml`` lists these crossings with the
same proof as reason.

Least delays at the bank's scan pins (DR-R14-2). Each level counts its port
budgets from a reference register near its mean clock arrival, and a hold
check launches from that register's early clock and captures with the late
clock. For a copy b and a leaf load L behind a scan pin, the top delivers
the earliest data run(b, L) after its port; the bank's own session adds its
driving cell and wire drv(L) to its SDC's -min; and the copy's lag in the
hold check's frame is

    lag(b) = late(b) - late(bank) + early(bank) - early(top),

the copy's late register clock mean in the top less the bank's own, plus the
bank's early mean, less the top's early mean. The bank's check is never
kinder than the top's run when

    -min <= run(b, L) - drv(L) - lag(b)   for every copy and load.

The lag moves with every top layout: -8.4 to -6.3 ps (late means) in
release 1.3's, -2.8 to +11.4 ps in release 1.4's first, and up to +16.9 ps
in the frame above on run 5. A copy's late mean cannot lag the top's by more
than the skew across the levels, which the own measurement holds to 41 ps;
the frame adds the derates' share, the difference of the early-to-late
spread of the top's and the bank's clocks, 8.8 ps at FF on run 3. The
bank's SDC therefore sets

    -min = min over b, L of (run - drv) - 41 ps - 8.8 ps, rounded down,

from the lower of runs 1 and 3 at FF (``scripts/scan_least_delay.tcl`` and
``.py``): 10.9 ps on ``tst_scan_in`` and 40.8 ps on ``tst_scan_en``, giving
-39 ps and -9 ps. Release 1.3's 15 ps would have failed on release 1.4's
first top layout by 15.5 ps. Every release run checks the values at FF and
SS against that layout's own runs and lags (``make grade-least``) and fails
when a margin lies below them; ``make grade-least-selftest`` refuses values
1 ps above the derived margins. The run record gives the figures
(``runs/lenham_dbp_1g2_closure_2.rst`` section 4 and the release run's
``runs/signoff_10.rst``). ``make grade-scan-hold`` reads the hold at every
copy's scan pins three ways, bank alone, top with the bank's view and flat;
the bank alone is to be the harshest.

Scan enable (DR-SG-6). At the grade ``tst_scan_en`` is data in shift: the
tester's 2,000 ps from the mean clock arrival, as for the other ports, and
the least delays above (0 ps at the top, -9 ps at the bank). Its trees to
every scan flop's ``SE`` and every clock gate's test enable are so timed for
setup at SS and hold at FF. It stays 0 by case analysis in func and mbist;
``tst_scan_mode`` stays constant in every mode, so the macro enable hold-off
stays constant in shift. Release 1.2's flow keeps its constants; the top's
SDC times the enable as data at 1g1 only when the flat session asks for it
(``DBP_SHIFT_SCAN_EN=data``).

Flat timing (DR-SG-6, DR-R14-3). Every flat session times the scan enable as
data in shift, on both products, counts the register clock pins and those
with a rising clock arrival, and stops when any register has none; the
verdict requires the count line (``make flat-clock-selftest`` shows the
session stopping on two bad inputs). Release 1.2's layouts are analysed so;
a miss would be listed in ``signoff/pending``, not fixed by layout.

20.4 Layout
-----------

Both grade levels are laid out again from synthesis with the patched top and
the new constraints, with release 1.3's stage scripts and the settings of
section 19.4. The following table gives what changed and why.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - The bank's scan enable pin buffer at 5_cts, ahead of that stage's
       repair (was 6_global_route)
     - With the enable timed, the first run stopped at 5_cts with 16 slew
       violators on the pin's net, 330 to 386 ps against 320 ps
   * - The bank pads its eight scan inputs for hold from -39 ps (was 15 ps)
       and the enable's tree from -9 ps
     - The derived least delays above
   * - The bank's timing views are written with the scan enable free
     - So that they carry the enable's hold and the scan inputs' setup
       checks at the pins for the top's shift mode
   * - The 12 delay flops at the top
     - The function of section 20.2; chains, SLVT and idle power are read
       again (section 20.5)

Every release 1.3 setting of ``flow/common/grade.tcl`` stands. The top's
repair margins, area price and wide late nets were set for the scan inputs'
and the reset's runs across the die; the scan inputs no longer bind, but the
reset's run and the AHB-Lite and request inputs do (run 2's classes), so
they stay. The fourth M8 pair stays for the static drop.

20.5 Closure
------------

The runs are recorded in ``runs/lenham_dbp_1g2_closure_2.rst``. In short:
run 1 found the bank's pin buffer at 5_cts and showed that a least delay
taken from one top layout failed on the next; run 2 set the bounded least
delays and moved the top's setup worst from the scan inputs (+5.2 ps in
release 1.3) to the reset's run into the top's registers (+14.2 ps at
sign-off); run 3 added the enable's checks to the bank's views and read
every check and measurement; the fresh review of run 3 (DR-R14-4 to
DR-R14-10) gave the hold check's frame, the views' setup checks and the
listed crossings of run 5. No threshold-voltage setting, flop swap, useful
skew or macro move was needed. The release run's figures are given in the
README and ``runs/signoff_10.rst``.

20.6 Make and CI
----------------

``make signoff`` builds the grade tree with the other shared inputs and runs,
beside release 1.2's checks, the grade's whole runs, flat timing, the least
delays at SS and FF with their self-test, the scan pin hold, the reset check
of the grade's RTL, the bench cases on release 1.2's top and every own
measurement. CI adds the grade top's lock, design, bench and coverage
checks, its mutants, the own mutants of the delay line, its own bench with
the probes, the bench cases on release 1.2's top and its reset check.

20.7 Risks
----------

The top's view of the bank reads hold at the scan pins 0.9 to 4.3 ps kinder
than flat timing on the same reference, and flat timing counts port budgets
from the mean of all registers, most of them in the banks (DR-R14-8). The
bank's own check stays the harshest of the three, by construction of its
least delays, and flat timing holds the rest. The grade bank's utilization
stands within a few um2 of the 52% ceiling after the new hold buffers.

21 Release 1.5: spare cells and a metal-programmable revision in the grade's base
==================================================================================

21.1 Scope
----------

Release 1.5 rebuilds the 1.2 GHz grade (``dbp_bank_1g2``,
``lenham_dbp_1g2``) as a base that a late fix can reach by metal alone: spare
cell clusters at both levels and a read-only ``REVISION`` register whose
bits a metal change can move from one tie to the other. The function is
release 1.4's plus that register. The levels, configurations, limits and
tile slot are release 1.4's: 833 ps in func and mbist, release 1.2's outline,
ports, pins and pin order held by ``[frozen]`` against release 1.2's final
DEFs. Release 1.2 (1.1 GHz) is unchanged. Release 1.5 ships the base alone:
its spare map and reach are measured, not tried by a fix. The first
metal-only fix on it is release 1.6 (section 21.7).

21.2 Function: the REVISION register
------------------------------------

``REVISION`` is a read-only word at 0x034 of the AHB-Lite register block:
bits [7:0] are the metal revision, 0 in release 1.5, and bits [31:8] read 0
(interface specification, section 6.2). Each bit is the output of a wrapper
module, ``lenham_rev_bit``, that holds one ``TIEHIx1_ASAP7_75t_R`` and one
``TIELOx1_ASAP7_75t_R`` side by side; its parameter wires the bit to one of
them and leaves the other's output open. Synthesis keeps both cells
(``set_dont_touch`` in the synthesis script), so no constant reaches the
read multiplexer: each bit's tie output net enters the read logic as a
signal. The top's global placement stage holds the 16 cells and their nets
as ``dont_touch`` before any step that buffers, merges or removes ties, and
places them in bit order just north of the box of the register block's
cells. A metal-only change of a bit moves its net from one tie's output to
the other's, in the metal and via layers above the cells.

The change ships as a third patch, ``eco/revision.patch``, applied by make
after ``eco/bank_off.patch`` and ``eco/ctrl_word.patch`` to the grade's copy
(``build/grade/tree``). It holds the RTL (the new wrapper and the register
block's decode and read), the reference model's register and a bench read
of ``REVISION`` after reset against the model. The locked bench, model and
earlier patches in the tree do not change. The test note gives the bench
read, the own mutants that flip a tie and the reset check.

21.3 Spare plan
---------------

Mix. Each cluster holds the cells that a small fix needs without new base
layers; every master is one that the flow may choose (no thin ``xp``
cells), in the threshold flavour that synthesis gives nine cells in ten and
the flops (RVT):

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 46

   * - Kind
     - Cell
     - Area (um2)
     - Use
   * - nand2, nor2
     - ``NAND2x1``, ``NOR2x1``
     - 0.087 each
     - a gate added to a next-state or enable term
   * - xor2
     - ``XOR2x2``
     - 0.160
     - a compare or parity bit (smaller than ``XOR2x1``)
   * - aoi21
     - ``AOI21x1``
     - 0.117
     - an and-or term with its inversion
   * - sel (``sel_ao22``, ``sel_inv``)
     - ``AO22x1`` and ``INVx1``
     - 0.175
     - a 2:1 select: the kit's libraries have no mux cell outside the barred
       thin cells (DR-R15-6)
   * - inv1, inv3
     - ``INVx1``, ``INVx3``
     - 0.044, 0.073
     - inversion at two drive strengths
   * - buf2, buf4
     - ``BUFx2``, ``BUFx4``
     - 0.073, 0.102
     - repeaters at two drive strengths
   * - tiehi, tielo
     - ``TIEHIx1``, ``TIELOx1``
     - 0.044 each
     - the tie pair; the tie-low cell holds the cluster's inputs
   * - dff0, dff1
     - ``DFFHQNx1``
     - 0.292 each
     - state bits

A cluster takes 1.589 um2. Electrically every input is tied to the
cluster's tie-low cell (net ``spare_cNN_tie``), every output is open, and
the combinational cells and the ties are ``dont_touch``. The flops take the
tie on ``D`` and stay free for the clock tree builder, since a
``dont_touch`` flop stops it; the tree stage marks them ``dont_touch`` once
the tree stands. Names: ``spare_cNN_KIND``.

Area. The spares count in the partition utilization. The plan's 2% of the
bank's standard-cell area (2,679 um2 in release 1.4) is 53.6 um2, 34
clusters; the 52% ceiling left 7.3 um2 (51.93%), so the bank recovers its
own area first (section 21.4) and the clusters are sized to what that gave
back: 32 clusters, 50.9 um2 (1.9%). The spine takes 22 clusters, 35.0 um2
(2.3% of its 1,522 um2); the top has room.

Grid. ``flow/common/spares.tcl`` places the clusters once global placement
has placed the level's cells, from the placed design and no typed
coordinate:

- a cover: the core is cut into squares of side r times the square root of
  2, with r the reach less an allowance for the cluster's own spread
  (about 1.1 um) and the moves of later stages (bank: 15 less 2 = 13 um;
  spine: 25 less 4 = 21 um, since the top's repair moves more); each square
  that holds cells gets a cluster at its cell nearest the square's centre,
  so that no cluster stands on a macro, and any cell then still farther
  than r from every cluster gets one more, at the cell nearest the mean of
  the uncovered cells within r of it;
- the points where the tree stage adds cells that global placement does not
  hold: each macro's clock pin centres, beside which 5_cts puts the macro's
  clock buffer (bank run 2 missed the reach by 0.68 um at such a buffer,
  ``runs/lenham_dbp_1g2_base_1.rst``);
- one more cluster at each module group most likely to be fixed, at the
  group's cell nearest the centre of the box of its cells: at the bank the
  read-modify-write logic (``u_counter_engine``, ``u_signature_engine``)
  and the pending-update queue (``u_notice_queue``); at the top the
  AHB-Lite register block (``u_regs``) and the request, notice and
  prediction pipelines (``u_req_path``, ``u_ntc_path``, ``u_pred_merge``).

The bank takes 29 cover clusters and 3 group clusters; the spine 18 and 4.
The own reach check (``make grade-spare-reach``) holds every standard cell
of the routed level within 15 um (bank) or 25 um (spine) of the nearest
spare of each kind, cell centre to cell centre; ``make
grade-spare-reach-selftest`` refuses a copy of the bank without the cluster
whose loss leaves the farthest cell.

Clocking (DR-R15-3). A spare flop takes its clock just below its bank's root
gate (the net of ``u_root_gate.u_icg/GCLK``) or, at the top, from the
spine's ungated clock (``mesh_clk``), never behind a register group's own
gate: a flop that a fix uses then needs only its data wired, and it runs
whenever its level's logic runs. Each bank's root gate stops it in idle with
the rest of the bank. The spare flops are sinks of the tree, so the skew
across the levels (41 ps) counts them. The spare map (``make
grade-spare-map``) records each flop's clock net and the chain of clock
cells up to the root gate or the port, and fails on any clock gate on the
way.

Scan. The spares go in after the chains are stitched: spare flops are not
in any chain, and a flop that a metal fix uses stays unscanned unless that
fix stitches it (test note, section 7.10). The chains keep release 1.4's
length (417 at the bank).

21.4 Area recovery at the bank
------------------------------

The recovery is read from the layout by source (``scripts/area_sources.tcl``
on each routed bank, standard cells without fill and taps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Source
     - Release 1.4 (um2)
     - Release 1.5 (um2)
     - What changed
   * - hold buffers
     - 82.7
     - 45.7
     - hold repair may take the kit's delay cells ``HB1xp67`` to
       ``HB4xp67`` (5_cts, 6_global_route, 7_eco): 964 cells, 587 of them
       ``BUFx2`` and 400 ``BUFx4`` at global route, became 669, most of
       them ``HB1xp67``
   * - placement's repair buffers (``rebuffer``)
     - 82.1
     - 70.8
     - timing-driven placement and setup repair give the slack beyond
       their margins for area (``set_opt_config -spend_slack 1``)
   * - clock tree
     - 36.4
     - 38.7
     - sink clusters of 40 (with 68 spare flops as sinks the builder made
       242 leaves of 12 to 15 sinks, 41.5 um2, in trial A)
   * - other repair and test cells
     - 29.2
     - 22.2
     - the same
   * - sizing and logic rebuilt
     - 10.7
     - 5.4
     - the same
   * - synthesised cells and scan multiplexers
     - 2,438.1
     - 2,439.3
     - none
   * - spares
     - 0
     - 50.9
     - 32 clusters
   * - total
     - 2,679.1
     - 2,673.0
     - utilization 51.93% and 51.87% of 52%

The figures of release 1.5 are those of run 3 (``runs/lenham_dbp_1g2_base_1.rst``);
the release run's are in the README. The scan inputs' hold padding stays
(DR-R15-2): it meets the derived -39 ps least delay. No target was relaxed.

21.5 Margins for the fixes to come
----------------------------------

Each grade level keeps at least +10 ps setup at SS and +5 ps hold at FF at
sign-off, so that a metal fix can add wire without a new base. The top's
static drop stays within its 2% share; were a layout to read above 1.9%,
the M9 straps under the same bumps would be widened in the base (DR-R15-4).
Every run reads the worst paths by class, hold at FF, the top's drop, the
bank's utilization, the chains, SLVT, idle power and the skew across levels
with the spare flops as sinks.

21.6 Make and CI
----------------

``make signoff`` builds the three patches' copy with the other shared
inputs and runs, beside release 1.2's checks, the grade's whole runs, flat
timing, the least delays with their self-test, the scan pin hold, the reset
check, the bench cases on release 1.2's top, every own measurement and the
spare map, reach and reach self-test. CI adds the grade's function checks on
the new copy, among them the bench read of ``REVISION`` and the own mutants
that flip a tie; the README gives its measured time.

21.7 A metal-only fix on this base
----------------------------------

A fix on release 1.5's base ships as release 1.2's ECO did: a patch in
``eco/`` against the grade's copy, a script on the routed database that
rewires spares and moves ties, and a configuration of its own with the
locked limits. It is judged so (DR-R15-1):

- ``[frozen]`` keeps ports, pin shapes, pin order, outline and the base
  layers against the base's final DEFs, with ``layers`` naming only metal
  and via layers (M1 to M7 at the top, M1 to M6 at the bank); logic is not
  kept, since the fix changes it;
- the sign-off equivalence check (equiv, rtl) proves the fixed netlist equal
  to the resynthesised patched RTL, as release 1.2's ECO configuration
  does, so a net on the wrong ``REVISION`` bit or a miswired spare fails;
- routing, DRC, LVS and every other check of the whole run as for the base,
  and the margins of section 21.5 from the fix's own run;
- the first such fix, release 1.6, also shows the same fix wired to the
  wrong bit failing equivalence.

A fix uses the nearest cluster's cells, a spare flop without new clock
wiring, and a tie pair of ``REVISION`` for the revision; a fix that needs a
scanned flop stitches it in the same metal change.

21.8 Risks
----------

A fix that needs more than one cluster's cells of a kind reaches the next
cluster, up to about twice the reach away. The spare flops sit in the bank's
root gate tree, so a fix that adds state to a register group behind its own
gate changes that group's enable cone instead. The bank's utilization stands
0.13 points under the ceiling with the spares.

22 Release 1.6: the first metal-only fix on the grade's base
============================================================

22.1 Scope
----------

Release 1.6 is metal revision 1 of release 1.5's 1.2 GHz grade (section
21): one change of function, made by rewiring cells that release 1.5's
routed layouts already hold, in metal and via layers alone. ``CTRL.DEAD_THR``
= 0 turns dead predictions off, and ``REVISION`` reads 1. No cell is added,
removed, resized or moved, and no base layer changes; the masks that differ
from release 1.5's are V1 to V5 and M2 to M6 at both levels (integration
note, section 12.1). The levels are ``dbp_bank_1g2_r1`` and
``lenham_dbp_1g2_r1``: the grade's locked limits, 833 ps in func and mbist,
release 1.2's tile slot. The fix's stages start from release 1.5's final
databases of the grade and write the fixed levels in folders of their own
(``build/flow/bank_1g2_r1``, ``build/flow/top_1g2_r1``), so release 1.5
stays built and judged as it is. Release 1.2 (1.1 GHz) is unchanged. The
fix is the first run of the rules of section 21.7 (DR-R15-1).

22.2 Function
-------------

Bank. Up to release 1.5 a request answers dead when its counter is at or
over ``DEAD_THR`` (section 2.5), so ``DEAD_THR`` = 0 makes every prediction
dead. From release 1.6 ``DEAD_THR`` = 0 turns dead predictions off while
live predictions go on: a counter at or under ``LIVE_THR`` answers live, one
over it no-prediction. Every other value of ``DEAD_THR`` behaves as in
release 1.5. The bank holds a flag, ``cfg_dead_off_q``, loaded with
``cfg_dead_thr == 0`` from the bank's threshold input in the same unreset
``always_ff`` and at the same edge as ``cfg_dead_thr_q``, and the dead test
reads ``!cfg_dead_off_q && (ctr_value >= cfg_dead_thr_q)``, so that a
counter that the compare calls dead reaches the live test. The flag and the
threshold take one input at one edge, so a request sees both from one
``CTRL`` word: the whole-word rule of release 1.4 (section 20.2) holds for
the new value, and a write that changes ``DEAD_THR`` to or from 0 reaches
requests from E-2, as any threshold does (DR-R16-4).

Top. ``METAL_REVISION`` is 8'h01: ``REVISION`` reads 0x0000_0001. Bit 0's
net moves from its wrapper's tie-low cell to its tie-high cell (section
21.2).

The change ships as a fourth patch, ``eco/revision_1.patch``, applied by
make (``make fix-tree``) after the three patches of release 1.5 to a copy of
the grade's copy, ``build/grade/tree_r1``, which also holds a copy of the
interface specification. It holds the RTL (the bank's flag and dead test,
the top's revision constant), the reference model (no dead code at
``DEAD_THR`` 0, judged by the whole ``CTRL`` word that a request sees;
``REVISION`` 1) and its self-test, the interface specification's ``CTRL``
and ``REVISION`` rows and field behaviour (section 6.3 of the copy), and the
bench cases of the test note, section 7.11. The committed sources, the
grade's copy and the locked bench and model do not change. Unlike release
1.5, the fix changes the bank's RTL, so both levels' design files
(``designs/dbp_bank_1g2_r1.json``, ``designs/lenham_dbp_1g2_r1.json``) name
the copy, and the bank's sign-off runs the copy's bench.

22.3 The bank's metal change
----------------------------

Three stages, ``flow/fix/bank_1_rewire.tcl``, ``bank_2_route.tcl`` and
``bank_3_finish.tcl`` (``make fix-bank-route``), run on release 1.5's
routed, filled bank. The first stage finds by query, from the database and
the cells' Liberty functions; it names only the RTL registers that it starts
from, and types no cell instance, net or coordinate of the layout:

- the prediction register ``prd_code_q[1:0]`` (bit 0 live, bit 1 dead) and
  the threshold registers ``cfg_dead_thr_q[3:0]`` by their names, and the
  threshold input nets as those registers' ``D`` nets;
- the dead compare: of the nets that both code bits' backward cones share
  and whose fan-in holds all four threshold registers, the one nearest the
  ``D`` pins. On release 1.5's bank it is ``_05881_``, the output of
  ``AO32x1`` ``_18206_``, one level before both bits (pin B of the live
  bit's ``AND3`` ``_18208_`` and of the dead bit's ``NOR2`` ``_18209_``);
- its polarity: the stage evaluates the dead bit's cone with the lookup
  enabled, for every value of the other nets at the cone's boundary, with
  the compare net at 0 and at 1. ``_05881_`` high means not dead;
- two spare clusters: A, the nearest to the compare's cells with a free
  flop, 2:1 select, ``INVx1`` and ``NAND2`` (``spare_c29``, 3.9 um); B, the
  nearest to the threshold registers, A aside, with a free ``NOR2``,
  ``AOI21``, ``NAND2`` and ``INVx3`` (``spare_c25``, 0.2 um). A spare is
  free while every input but a flop's clock is on its cluster's tie net and
  no output reaches a load.

It then wires, by changing pins' nets:

- the zero detect in cluster B: ``NOR2`` of threshold bits 0 and 1, the
  ``AOI21`` as a ``NOR2`` of bits 2 and 3 (A1 bit 2, A2 on the cluster's
  tie-high net ``spare_c25_hi``, B bit 3; so its ``TIEHIx1`` comes into
  use), a ``NAND2`` of the two and the ``INVx3``, whose output
  ``fix_dead_off_d`` runs about 45 um to cluster A;
- the flag: ``spare_c29_dff0`` (``DFFHQNx1``) takes ``fix_dead_off_d``
  through the cluster's 2:1 select (section 22.5) and gives its inverted
  output ``fix_dead_off_q_n``;
- the gate, in cluster A on the common net: not-dead' = ``NAND2``(``INV``
  (``_05881_``), flag ``QN``), and both code bits' pins that read
  ``_05881_`` move to the gated net. A set flag holds the net at not dead
  for both bits, so the dead bit falls and the live test decides
  (DR-R16-2). For the other polarity the stage builds ``INV``(``NAND2``).

Each threshold input runs from its port through three hold buffers to its
register. A zero detect on the registers' ``D`` nets starts behind that
padding, 187 ps of it at SS, and reads -39.7 ps of setup at SS into the flag
(trial A: development trials of the bank stage before commit ``f70cb83``,
same base database, global-route estimates;
``runs/lenham_dbp_1g2_r1_fix_1.rst``, section 6). The stage therefore moves
the tap of the worst setup path's bit one net toward its port at a time,
reads again, takes a move back where the flag's hold at FF falls under
10 ps, and stops at +30 ps. On release 1.5's bank nine rounds read the
flag's setup at -39.7, -35.2, -28.0, -26.6, -6.7, -0.2, +4.5, +5.2 and
+48.2 ps and its hold from +67.8 to +35.8 ps; every tap ends after the first
hold buffer of its input (release run 12, commit ``d7103d4``, ``make
signoff``, ``build/flow/bank_1g2_r1/1_rewire.log``; the development runs of
``runs/lenham_dbp_1g2_r1_fix_1.rst`` read the same).

Timing is read before any wire is laid, on global-route estimates, with
each reading of the base taken also on the routed wires' extraction so
that a path's reading after the change is the extracted base plus the
estimate's change. The stage fails where the prediction path (extracted
base plus change), the flag's setup or hold or the threshold registers'
setup reads negative, and where a new scan link holds under +5 ps (a spare
buffer would then be due, which the stage does not script). It prints a
note where the prediction path reads under the grade's +10 ps on the flow's
extraction (DR-R16-9); sign-off judges it.

The second stage lays the touched nets in M2 to M6 with their pins on M1,
the layers of release 1.5's routing, keeps every other wire, cures antenna
faults by metal bridges alone, and fails on a router marker, a wiring
fault, an unrouted net or a net rerouted beside the touched ones
(DR-R16-13). The third checks every cell against the cells that the first
recorded, none added, removed, moved or resized, and writes the final
database, DEF and netlist; views, GDS and pictures follow by the release's
own rules (``make fix-bank-gds``), with the flow's placement and routing
rules left out of the fixed level's folder.

22.4 The top's metal change
---------------------------

``flow/fix/top_1_rewire.tcl`` to ``top_3_finish.tcl`` (``make
fix-top-route``) read the metal revision from the copy's
``METAL_REVISION`` and, for each ``REVISION`` bit, find the wrapper's tie
whose net has loads. A bit whose value differs has its net moved to the
other tie; the tie that it leaves takes the other tie's former net, which
has no load, so no tie output is left without a net. Revision 1 moves bit
0's net ``_04956_`` from ``u_regs.g_rev[0].u_rev_bit.u_tie_lo/L`` to
``u_tie_hi/H``; the tie-low takes ``_06921_``. Two connections change and
one net is routed again, in M2 to M7. The top reads the fixed bank's views.

22.5 Scan stitch
----------------

The flag is a plain ``DFFHQNx1`` with no scan input. Section 21.3 leaves a
spare flop that a fix uses unscanned unless the fix stitches it; release
1.6 stitches it in the same metal change (DR-R16-3). The stage takes as the
next chain flop the nearest scan flop on the flag's own clock leaf whose
scan enable is a net of the ``tst_scan_en`` tree:
``u_counter_engine.wb_data_q[5][15]`` on ``clknet_leaf_19__03655_``, 1.0 um
away. The net that fed its scan input (from
``u_counter_engine.dec_data_q[15]`` through hold buffer ``hold2181``) goes
to B1 of cluster A's select (``sel_ao22``), its scan enable net
``scan_enable_leaf_4_9`` to B2 and to the select's inverter (``sel_inv``),
whose output is A2; A1 takes the zero detect. The select drives the flag's
``D`` (the chain when the scan enable is 1, the zero detect when it is 0),
and the flag's ``QN`` drives the next flop's scan input. Chain 4 of each
bank grows from 416 to 417 flops and now inverts; the longest chain stays
417.

Hold reading. A metal-only fix can add no delay cell to a new link, so each
must hold as wired. With the next flop on the flag's own leaf, the stage reads
both links at FF in shift on estimated wires before wiring: into the flag
+33.6 ps, out of it +22.3 ps, against +24.4 ps on the base's link between
the same two flops (DR-R16-5). Neither is under the +5 ps under which a
spare buffer would be due. In func and mbist ``tst_scan_en`` is 0 and the
select passes the zero detect; the equivalence check compares at that value
and pairs ``cfg_dead_off_q`` with ``spare_c29_dff0``.

22.6 Judgement
--------------

The configurations ``signoff/dbp_bank_1g2_r1.toml`` and
``signoff/lenham_dbp_1g2_r1.toml`` include the grade's locked limits and
every setting of the grade's configurations that still applies, with:

- the four-patch RTL of the copy as the design, that RTL resynthesised by
  the release's recipe (``make fix-synth``) as the equivalence reference,
  and the fixed layout's final DEF and GDS;
- ``[frozen]`` against release 1.5's final DEF of the level, keeping
  ``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers`` and
  ``clock_tree``, with ``layers`` naming V6, M7, V7, M8, V8, M9 and V9 at
  the bank and V7, M8, V8, M9 and V9 at the top. The sign-off command's
  ``[frozen]`` layers are the layers kept unchanged, so the configurations
  name the layers above the fix's metal, and the fix's own M1 to M6 (V1 to
  V5) at the bank and M1 to M7 (V1 to V6) at the top are the ones left free.
  Section 21.7's wording, ``layers`` naming only M1 to M6 or M1 to M7, reads
  against the command; this section replaces it (DR-R16-13). Logic is not
  kept, since the fix changes it;
- goals of the fix: cells added, removed, resized and moved, 0 each;
- ``equiv`` and ``rtl``, which prove the fixed netlist equal to the
  resynthesised four-patch RTL and to that RTL, so that a wire on the wrong
  ``REVISION`` bit or a miswired spare fails (section 22.7);
- every other check of the whole run as for the base, the top's ``levels``
  reading the fixed bank's whole run, and the margins of section 21.5 from
  the fix's own runs.

The project's own checks run on the fixed levels as on the base: flat
timing, the least delays (their self-test runs on the base's layouts in
the same ``make signoff``), the scan pin hold, the chain
trace and flush through the flag, the spare map with each spare marked used
or unused, the reach over the unused spares (reported, not judged), the
agreement of the map and the DEF on the used spares, the mask list against
release 1.5's GDS, and ``REVISION``'s ties in the routed top. The test note
(section 7.11) gives the function checks.

22.7 Wrong variants and the base identity
-----------------------------------------

Three wrong variants, each a copy of a fixed layout rewired as a faulty fix
would be (``flow/fix/variant.tcl``, ``make fix-variants``), must each be
refused by the check that it is built for, whose log must hold the
expected line; a crash, a missing file or another failure is not that
refusal (DR-R16-8):

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Variant
     - Change
     - Refused by
   * - ``rev_bit1``
     - Top: ``REVISION`` bit 1 moved to its tie-high instead of bit 0
     - equivalence: ``u_regs.hrdata_q[0]`` and ``[1]`` differ
   * - ``wrong_bit``
     - Bank: the zero detect's bit-0 input on bit 1's tap
     - equivalence: ``prd_code_q[0]`` and ``[1]`` differ
   * - ``unstitched``
     - Bank: the flag left out of its chain, the chain closed round it and
       the select's scan input back on its tie
     - the chain trace: a spare flop with data off its tie on no chain

``make fix-base-gatesim`` runs the four-patch bench by the sign-off
command's gate-level runs on release 1.5's final netlists of both levels and
requires each to fail in the run that holds the new cases (the bank's
``DEAD_THR`` cases, the top's ``REVISION`` read).

Base identity. A fix's metal fits the masks of one base. ``make
fix-base-identity`` compares the SHA-256 of each start database with the one
that release 1.5's committed spare map records (``doc/spares/``, generated
from release 1.5's release run) and fails on any difference, so that a
rebuilt base that differs by a byte is not taken for release 1.5's
(DR-R16-11); its self-test gives it the fixed bank's database in place of
release 1.5's and must see it fail.

22.8 Budgets that moved
-----------------------

The budgets that the fix moves are given in the following table. Release
1.5's figures are those of its release run (``runs/signoff_11.rst``,
``runs/lenham_dbp_1g2_base_1.rst``), which release run 12 read again;
release 1.6's are those of release run 12 (commit ``d7103d4``, ``make
signoff``, ``runs/signoff_12.rst``, ``runs/measure_9.rst``); the readings
on estimates are the first stage's (``1_rewire_timing.txt``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Budget
     - Release 1.5
     - Release 1.6
     - Limit or margin
   * - Chain 4 of each bank (top chains 12, 20, 28, 36)
     - 416 flops, not inverting
     - 417 flops, inverting
     - 500 flops; longest chain 417 at both
   * - Setup into ``prd_code_q[0]``, ``[1]`` at SS, sign-off
     - +62.8 and +70.0 ps
     - +22.3 and +25.5 ps
     - +10 ps for fixes (section 21.5)
   * - Bank's worst setup at SS, sign-off / flow's extraction
     - +42.8 / +35.0 ps
     - +22.3 / +4.4 ps
     - +10 ps at sign-off
   * - Setup into ``cfg_dead_thr_q`` at SS, estimates
     - +96.0 ps
     - +75.7 ps
     - 0
   * - Hold into ``cfg_dead_thr_q`` at FF, estimates
     - +24.2 ps
     - +32.1 ps
     - +5 ps
   * - Flag ``cfg_dead_off_q``, estimates
     - none
     - setup +48.2 ps at SS, hold +35.8 ps at FF
     - 0; +10 ps hold held by the stage
   * - Top's worst setup at SS, sign-off
     - +11.9 ps
     - +12.3 ps
     - +10 ps
   * - Spares used, bank / spine
     - 0 of 448 / 0 of 308
     - 10 of 448 / 0 of 308
     - none
   * - Reach over the unused spares, bank / spine
     - 13.29 / 17.37 um
     - 17.01 / 17.37 um (reported)
     - 15 / 25 um for the base's cover

The gate adds two cells to the bank's prediction path and takes about
40 ps from it at sign-off; the grade's +10 ps for fixes holds there, and
the flow's extraction reads the bank at +4.4 ps (DR-R16-9). The reach over
the unused spares passes 15 um at the threshold registers, whose nearest
unused ``INVx3`` is now in ``spare_c26`` (DR-R16-14).

22.9 Make and CI
----------------

``make signoff`` builds release 1.6 after the grade's layouts (``make
grade-fix-layouts``: ``fix-layouts`` after ``grade-layouts``) and runs
``make fix-checks`` in a third make beside the checks of releases 1.2 and
1.5: the base identity and its self-test, the reset check of the
four-patch RTL, the wrong variants, the four-patch bench on release 1.5's
layouts, ``REVISION``'s ties in the routed top, the two whole runs with
``--record``, flat timing, the least delays, the scan pin hold, the own
measurements, and the fix's spare checks and mask list with their
self-tests (``tools/fix.mk``, ``tools/fix_measure.mk``). ``make handoff``
builds release 1.6's views of the grade; ``make grade-handoff`` still builds
release 1.5's. CI adds the copy (``fix-tree``), its own bench
(``fix-bench``), the bench cases on release 1.5's RTL
(``fix-bench-selftest``), the reset check (``fix-reset-x``), the own mutants
(``fix-mutants``), the lock, design, bench and coverage checks of both
levels (``fix-rtl-signoff``) and the sign-off mutants of both levels
(``fix-bank-mutants``, ``fix-top-mutants``).

22.10 Risks
-----------

- The prediction path keeps +22.3 ps at sign-off and +4.4 ps on the flow's
  extraction after the fix. A later fix that adds a cell there needs the
  margin that sign-off gives, not the flow's reading.
- The spare mix holds one 2:1 select a cluster and plain ``DFFHQNx1`` flops
  without enable, reset or scan, clocked on the bank root gate's leaves
  only, all RVT. A fix that needs a flop with an enable, a reset or a
  gated-stage clock as well as a scan select takes cells from more than one
  cluster, or cannot be made from spares (DR-R16-10). Cluster A's select is
  now used, so a second stitched flop near the prediction register takes
  another cluster's.
- After the fix the bank's reach over unused spares is 17.01 um at the
  threshold registers, beyond the 15 um of the base's cover; a second fix
  there reaches farther.
- Release 1.5's test patterns do not fit revision 1: chain 4 of each bank
  holds 417 flops and inverts. Capture through the zero detect and the gate
  is not simulated by the project's checks (DR-R16-15).

23 Release 1.7: the 1.1 GHz product in the wide tile slot
=========================================================

23.1 Scope
----------

Release 1.7 is a derivative of the product with another outline. The next
tile gives the predictor a slot at most 270.0 um wide and 180.0 um tall, at
most 47,180 um2. Release 1.2's die, 183.168 x 255.96 um, does not fit it,
and the bank's outer column of three 256x64 macros (126 um) does not fit in
half of 180 um. The levels are ``dbp_bank_wide`` (four copies, ``u_bank0``
to ``u_bank3``) and ``lenham_dbp_wide``, with the locked limits of the
specification at 909 ps and, at the top, the slot as goals. Clock
``mesh_clk``, modes ``func``, ``shift`` and ``mbist``, port names, pin sides
and pin order, test access, instance names, bench figures and the one
mirrored bank abstract are release 1.2's. Releases 1.2, 1.5 and 1.6 stay as
they are and rebuild from the same scripts.

23.2 Function
-------------

The derivative takes release 1.6's function from the same sources and
patches: per-bank disable, one whole ``CTRL`` word per request,
``REVISION``, and ``DEAD_THR`` = 0 turning dead predictions off (section
22.2). Latency stays 7 cycles. ``REVISION`` reads 0: the derivative is a new
base at metal revision 0 (DR-R17-1). The revision is one setting per
product, read by the RTL, the model, the model's self-test and the tie
check: ``WIDE_METAL_REVISION`` = 00 for the derivative and
``FIX_METAL_REVISION`` = 01 for release 1.6 (``tools/wide_fn.mk``,
``tools/fix_fn.mk``), written by make into each copy's packages
``lenham_rev_pkg`` and ``dbp_model_rev_pkg``. The derivative's bench
compares ``REVISION`` with a written 0 (``+revision=00000000``), a read
that refuses release 1.6's RTL; the test note's sections 7.12 and 7.13
give the checks.

23.3 Bank outline and area
--------------------------

Height binds. Two banks stack in the 180 um slot on the step where the
bank's rows (0.27 um), its pin tracks (M4 0.048 um, M6 0.064 um) and its M6
straps (5.4 um) repeat, 43.2 um: two steps, 86.4 um (320 rows), a bank. The
width follows from the partition's 10,600 um2 bound: 2,271 sites of
0.054 um, 122.634 um, for 10,595.6 um2. The following table gives the area
that the bank must hold at 52%, from release 1.2's and the grade's routed
banks (DR-R17-5).

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Area (um2)
     - Source
   * - Standard cells and taps, routed
     - about 2,720
     - release 1.2's routed bank
   * - Spare clusters
     - about 51
     - the grade's base (section 21.3)
   * - Hold padding of the scan inputs under the grade's least delays
     - about 17
     - the grade's bank (section 20.3)
   * - Macros: three 256x64 (16.72 x 42.0 um), two 128x64 (8.36 x 33.6 um)
     - 2,668.5
     - the kit's LEFs
   * - Sum
     - about 5,456
     -
   * - 52% of 10,595.6 um2
     - 5,509.7
     - about 54 um2 left

A bank of 121 x 86.4 um would have put the same sum at 52.1%. The bank's
rows stop one row under its north edge (section 23.6), which leaves 33.1 um2
of the outline without rows; utilization stays measured over the die, as
in release 1.2.

23.4 Macro arrangement
----------------------

The macros keep the orientation MY: the kit's pin edge (west, M4) faces
east, towards the logic and the spine edge. An MX or R180 macro would put
its M4 pins half a track off the grid at every whole-track y, so it could
stand only at a y 0.024 um past a multiple of 0.048 um (DR-R17-3). Each
macro stands on whole rows, raised onto the M4 track grid.

Columns run west to east. The first stands flush with the west edge; each
next one stands one 18 um channel, macro edge to macro edge, in front of the
pin edge of the one before, so that the rows inside the 1 um tap halos stay
16 um long and get taps (DR-R17-4). A column stands centred on the bank's
height where both gaps to the core edge either hold no row once the halo is
cut away (under 1.27 um) or are channels of at least 16 um; else it stands
flush with the south edge. Gaps under 16 um beside a macro take a placement
blockage and hold no cells.

The arrangement follows the data flow. The counter macro and both sampler
macros serve one request in the same cycle and stand in the two columns
nearest the spine edge, where requests enter and predictions leave; the
two signature macros serve notices only and stand in the outer column.
Within those two columns the macros stand by the column rule above, not by
their pins' distance from the request pins: the centred counter's address
pins stand 35 to 49 um north of the request pins (12.9 to 25.4 um), and
the layouts keep the margin that section 23.11 gives. Two arrangements were placed and compared
(``runs/dbp_bank_wide_floorplan_1.rst``):

- ``wide_a``: signature macros, then the counter, then both samplers;
- ``wide_b``: signature macros, then both samplers, then the counter.

The two signature macros, 84.24 um stacked, stand centred in the outer
column, 1.10 um from the south edge and 1.20 um from the north. ``wide_b``
is the derivative's: at global route it kept more setup slack and more on
the SRAM path group, with fewer congested gcell edges, for 4% more wire
(``runs/dbp_bank_wide_floorplan_1.rst``).

23.5 Pins
---------

The bank's 241 signal pins stand on the spine edge, on M4 and M6 in turn, in
release 1.2's grouping (``req_``, ``prd_``, ``ntc_``, ``cfg_``, ``bist_``,
``tst_`` from south to north) with ``mesh_clk`` at mid-height, 43.2 um, and
``mesh_rst_n`` and ``pwr_wake`` beside it. The groups split at the clock as
in release 1.2: 105 pins south, 135 north. The north side must hold 135
pitches in the 43.2 um above the middle, at most 0.320 um; the pitch is the
largest whole number of M4 tracks under that, 6 tracks, 0.288 um (4.5 M6
tracks; an M6 pin lands on every ninth M6 track). The north run ends at
82.08 um, 4.32 um under the bank's north edge, and the south run starts at
12.96 um. Release 1.2 and the grade keep 0.384 um.

The top's 318 signal pins keep release 1.2's sides and order: the same
table, taken from release 1.2's final DEF, with every pin at its distance
from the west bank's spine edge and from its own die edge. The banks are
40.338 um wider than release 1.2's, so the pins move 40.32 um east (840 M5
pitches, the nearest whole number) and the north pins follow the north edge
down by 83.16 um.

23.6 Top floorplan
------------------

The spine stands between the two bank columns, the banks flush with the
die's edges and the east pair mirrored (MY). The spine keeps release 1.2's
18.576 um: 171 north-edge pins at 0.096 um need 16.42 um, plus 1.08 um of
pin-access strip along each bank edge, rounded up to eight sites; the top's
cells at 50% need 11.35 um over the 172.8 um spine. The die is 263.844 x
172.8 um, 45,592 um2, within the slot's 270.0 x 180.0 um and 47,180 um2.
The north pair stands at 86.4 um, on the bank step, so the stack gap is
0 um and holds no cells. The abutting banks would put both banks' edge
rails, and their M1-M2 via arrays, on one line at 86.4 um, where the two
arrays' cuts interleave under the deck's 27 nm V1 spacing: the first top
run found 964 V1.S.1 markers there in the windows that the deck ran. The
bank's rows therefore stop one row under its north edge at wide
(``bank_north_cut_rows``), and the south bank's last rail lies 0.27 um
under the north bank's first, as inside a bank.

23.7 Budgets
------------

The constraints are the grade's set (section 20.3) at 909 ps: the scan
enable timed as data in shift, setup taken off the scan inputs in func and
mbist on the equivalence proof, and the bank's scan-input least delays
derived from the top's shortest run (DR-R14-2). The derivative's layouts
are new, so the grade's set applies; release 1.2 keeps its constants only
because its layouts are frozen.

The spine is 83 um shorter than release 1.2's, so the top's run from a
spine register to a bank pin is at most about 90 um, against about 200 um
that release 1.2's 500 ps covered. Every bank port is registered beside its
pin, so the bank's own side of a spine path does not grow with the wider
bank. The partition's port budgets are split again for these distances:
the top's share shrinks to 460 ps, the grade's share, which covered a
256 um die at 833 ps, and the bank keeps the 40 ps freed. Neither side comes
near its share (section 23.11). The following table gives the bank's
budgets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Release 1.2 (ps)
     - Wide (ps)
     - Bank keeps at 909 ps (ps)
   * - Spine inputs and outputs (``req_``, ``ntc_``, ``cfg_``, ``bist_``,
       ``prd_``, ``pwr_wake``)
     - 500
     - 460
     - 422 (909 - 460 - 27)
   * - ``mesh_rst_n``: the top's port at 410 ps and up to about 90 ps of
       spine at SS
     - 500
     - 500
     - 382
   * - ``tst_scan_in``, ``tst_scan_out``, shift
     - 2000
     - 2000
     -
   * - ``tst_scan_in`` least delay
     - 0
     - -39
     - derived, checked on the layouts (``make wide-least``)
   * - ``tst_scan_en`` in shift, max / least
     - constant
     - 2000 / -9
     - derived, checked on the layouts

The top's own port budgets are the specification's (410, 360 and 500 ps).
Skew across the levels is held to 45 ps, 5% of 909 ps.

23.8 Power
----------

The bank's grid ends on M6 as release 1.2's (M1 and M2 rails, M5 and M6
straps at 5.4 um); the top's runs M7 to M9. On the 172.8 um die release
1.2's bump pattern holds 15 VDD bumps instead of 20 for the same current,
about 33% more a bump, which would take release 1.2's 1.54% on VDD to about
2.05% against the top grid's 2% (DR-R17-2). The derivative's top grid
therefore starts from the grade's: M9 straps of 2.4 um under the bumps and
the fourth M8 pair (VSS at 18.75 um, VDD 25 um above it, every 50 um).
Static drop is held to 1% in a bank and 2% in the top grid, with the macro
power of the limits, 3 and 2 mW.

The supply bumps stand at release 1.2's pitch and pattern on the new die:
50 um apart in both axes, from the die's lower-left corner. The following
table gives them; the top's sign-off configuration takes them as its supply
sources on the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Rail
     - Bumps
     - x (um)
     - y (um)
   * - VDD
     - 15
     - 25, 75, 125, 175, 225
     - 25, 75, 125
   * - VSS
     - 15
     - 50, 100, 150, 200, 250
     - 50, 100, 150

23.9 Flow
---------

The same stages build the derivative, given its plan by query and settings;
no stage is copied. ``DBP_GRADE`` = ``wide`` selects the derivative's column
of the stage settings (``flow/common/grade.tcl``): the bank's outline, its
macro arrangement, its pin pitch, the top's pin table frame, and the grade's
values wherever their reason is the grade's constraint set or its base for
metal fixes (spares, delay cells for hold repair, tree leaf loading, slack
for area, the scan enable's pin buffers, the routed repair margins, the M9
width and the fourth M8 pair). The bank's floorplan places its columns from
the arrangement that ``flow/bank/plan.tcl`` names; the top's floorplan sizes
the die from the bank's abstract. Release 1.2's and the grade's first
stages write byte-equal databases from the changed scripts.

The floorplan check (``make bank-check``) holds the macro columns to the
plan and the data-flow rule, every macro pin on an M4 track, an 18 um
channel in front of every pin edge, no cell in a narrower gap, and a tap in
every row with no row under 14 um beside a macro. It refuses a copy of the
placed bank with the counter macro raised 0.024 um off the M4 grid.

The base for metal fixes is release 1.5's (section 21): spare clusters of
the same mix at both levels, every cell within 15 um (bank) and 25 um
(spine) of each kind, clocked below the bank's root gate or on the spine's
ungated branch; ``REVISION``'s 16 tie wrappers beside the AHB-Lite block;
at sign-off at least +10 ps setup at SS and +5 ps hold at FF at both levels.

23.10 Judgement, make and CI
----------------------------

Whole runs with ``--record`` judge ``dbp_bank_wide`` and ``lenham_dbp_wide``
(``signoff/dbp_bank_wide.toml``, ``signoff/lenham_dbp_wide.toml``, with the
locked limits); the top takes the derivative bank's views and its whole
run's report. Flat timing across the levels, with extracted parasitics, in
every mode; the bank's scan least delays derived again on the layouts under
the 45 ps skew bound; the scan pins' hold bank alone, in the top's view and
flat; every own measurement (chains and their flush, skew, idle power,
SLVT, utilization with spares, channels, the functional SRAM path group on
the whole run's extraction), the reset check, the spare map and reach, the
pictures with the spares marked and ``REVISION``'s ties run in ``make
signoff`` (``make wide-layouts wide-checks``). ``make handoff`` builds the
derivative's views in ``build/handoff_wide``. CI runs the derivative's
function checks and the wide bank through placement with its equivalence
proof, floorplan check and early run.

The flow's reading and sign-off's differ as release 1.6's bank showed
(``runs/dbp_bank_1g2_r1_extraction_1.rst``): the flow's extraction gives
about 8.6% more capacitance and its timer takes a gate's inputs on one net
as switching together, so the flow's setup at the bank is the lower bound,
and sign-off's hold is at most about 4 ps worse than the flow's. The wide
bank keeps the stages' margins (15 ps on estimated wires, 5 ps routed, 10 ps
hold): its flow reads +48.2 ps and sign-off +62.3 ps in the development
runs, and the hold margin leaves more than +5 ps at sign-off.

23.11 Budgets that moved
------------------------

The following table gives the budgets that the derivative moved and what
release run 13 read (``runs/signoff_13.rst``; measurements from ``make
wide-measure``).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Budget
     - Planned
     - Read
   * - Bank area and utilization
     - 10,595.6 um2, at most 52% with spares
     - 50.92% routed, spares and taps included; 462 spare cells in 33
       clusters, 52.44 um2
   * - Bank pin pitch on the spine edge
     - 0.288 um, 241 pins from 12.94 to 82.09 um
     - as planned; the bank's port paths pass sign-off with the 460 ps
       split
   * - Bank clock tree over 122.6 x 86.4 um
     - skew within the bank's tree bound; 45 ps across the levels
     - 26.5 ps across the levels at SS, 24.4 ps at FF
   * - Top static drop, 15 VDD and 15 VSS bumps
     - 2%
     - 1.505% on VDD, 1.692% on VSS
   * - Bank static drop
     - 1%
     - 0.362% on VDD, 0.351% on VSS
   * - Setup and hold for metal fixes
     - +10 ps at SS, +5 ps at FF at both levels
     - bank +62.3 / +11.1 ps, top +38.0 / +12.6 ps; flat +31.3 / +11.1 ps
   * - Functional SRAM path group
     - at least 25 ps
     - +154.7 ps at SS on the whole run's extraction
   * - Scan least delays at the bank's scan pins
     - -39 ps and -9 ps in the SDC
     - derived on the layouts at FF: -2.6 ps and +32.6 ps, above both
   * - Run time of ``make signoff``, nine configurations
     - well inside a session
     - 144 min 35 s for nine configurations (release run 12: 143 min 13 s for seven), one target
   * - CI
     - 20 minutes
     - 14 min 49 s at commit ``2717bd6``, one measurement running beside it (20 min 57 s at ``6b4f4ab`` under load, before the derivative's longest jobs were started first)

23.12 Risks
-----------

- The top's drc runs on a fifth of the die's windows. The abutment line at
  86.4 um is clean by construction: no rail or V1 cut of a south bank lies
  above 86.139 um.
- The tree trims the banks' insertion by the grade's offsets (17 ps at SS,
  8 ps at FF); a new top placement can move the skew across the levels.
- The spine holds 10 spare clusters, enough for its 25 um cover and fewer
  than the grade's 22: a fix at the top has fewer spares to choose from.
- The centred counter's address pins stand 35 to 49 um from the request
  pins; a later tightening of the request path would move the counter's
  column flush south.

24 Release 1.8: the engines' mend in every product
==================================================

24.1 Scope
----------

Release 1.8 mends two faults of the bank's engines and restores one
sign-off check, in every product that is still handed off, in one layout
round. It adds no feature. The products keep their clocks, outlines, pins,
bumps, register values and functions:

.. list-table::
   :header-rows: 1
   :widths: 16 12 30 18 24

   * - Product
     - Clock
     - Levels
     - ``REVISION``
     - Function of
   * - 1.1 GHz, release 1.2's slot
     - 909 ps
     - ``dbp_bank``, ``lenham_dbp``
     - no register
     - release 1.2
   * - 1.2 GHz grade
     - 833 ps
     - ``dbp_bank_1g2``, ``lenham_dbp_1g2``
     - 0x0000_0001
     - release 1.6
   * - Wide tile slot
     - 909 ps
     - ``dbp_bank_wide``, ``lenham_dbp_wide``
     - 0x0000_0000
     - release 1.7

The mend is a fifth patch, ``eco/engines.patch``, which make applies to the
copy ``build/eco/tree`` right after ``eco/bank_off.patch``, so that every
product's copy carries it: release 1.2's copy, the grade's four-patch copy
at metal revision 01 and the wide copy at 00. The committed RTL, bench and
earlier patches are left as they are. Every level is laid out anew by its
flow from its copy. Release 1.2's layout ECO (``eco/*.tcl``,
``lenham_dbp_eco``) and release 1.6's metal fix (``flow/fix/``, the
``_r1`` configurations) are outside the build; they run at commit
``d11832f``. The grade keeps ``REVISION`` 1, so that software that reads
it finds release 1.6's ``DEAD_THR`` = 0 rule.

24.2 Function: debug reads and initialisation
---------------------------------------------

The counter and signature engines each hold a debug read as pending from
``dbg_start`` until their row read is picked, and as in flight from the
pick until ``dbg_done``. An initialisation that begins while a debug read is
in flight overwrites the prepared access and empties the read return
pipeline, so the engine makes that read pending again, and issues it after
the initialisation. The read returns the row as the macro then holds it,
and the AHB-Lite transfer completes within the 300 wait states of the
interface specification (section 6.1), whatever the cycle after reset or
after the memory-test pin falls in which it is sampled (section 11). The
sampler engine's debug read is not cancelled by an initialisation.

24.3 Function: notice updates under a request stream to one bank
----------------------------------------------------------------

The counter engine counts the starvation guard's wait by read and holds
decrements off the free write-buffer slots while the oldest read has waited
16 cycles, as section 6 states. The spine's guard is that of every
release. Latency stays 7 cycles; spread traffic takes 1,000 requests and
1,000 notices per 1,000 cycles with ``GUARD_COUNT`` at 0; a request stream
to one bank with that bank's updates waiting runs at 0.75 requests a cycle,
and every notice is applied within the 512 cycles of the interface
specification (section 8.1).

24.4 Constraints: the memory-test pin
-------------------------------------

``tst_mbist_mode`` is the block's one asynchronous input (section 9). In
func and mbist the SDC gives it no case analysis: it bounds the pin's path
into the first stage of ``u_mbist_ctrl.u_mbist_sync`` to one period,
without clock latency, and takes it out of hold; shift keeps case analysis
at 0. Every top-level configuration lists the pin as a synchroniser
crossing into that stage, which sign-off verifies in the final netlist.

24.5 Layout
-----------

Each product's stages, settings and floorplan are those of its release; the
bank's scan enable pin of the 1.1 GHz product takes the strong buffer that
the grade and the wide bank have (``flow/common/grade.tcl``, row
``bank_scan_en_port_buffer``), since the bank of the round read up to
325.1 ps against the 320 ps slew limit at global route without it. The
grade's levels hold release 1.2's slot against the 1.1 GHz product's new
final DEFs. Figures are in section 24.7.

24.6 Judgement, make and CI
---------------------------

``make signoff`` lays out the three products side by side, then runs their
checks side by side: six whole runs with ``--record``, flat timing, the
least delays and scan pin hold (grade and wide), reset checks on each
copy, every own measurement, the spare map and reach (grade and wide),
``REVISION``'s ties (01 and 00), and for each product the bench tests of the
mend on its copy with the engines put back as the committed RTL has them,
which must end in BENCH FAIL (``make engines-selftest``,
``grade-engines-selftest``, ``wide-engines-selftest``). ``make handoff``
builds the three products' views in ``build/handoff``,
``build/handoff_1g2`` and ``build/handoff_wide``. CI runs the function
checks of the three copies and the three self-tests of the mend.

24.7 Budgets that moved
-----------------------

The figures are those of release run 14 (``runs/signoff_14.rst``), against
release runs 12 and 13 for the releases each product replaces.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Budget
     - Before (release it replaces)
     - Release 1.8
   * - 1.1 GHz bank setup / hold at sign-off
     - +38.0 / +10.9 ps (release 1.2)
     - +28.5 / +4.7 ps; the hold end is the ``bist_mode`` port's path
   * - 1.1 GHz top setup / hold at sign-off
     - +32.7 / +13.8 ps (release 1.2's ECO)
     - +26.2 / +15.9 ps
   * - Grade bank and top setup / hold
     - +22.3 / +11.2 and +12.3 / +13.5 ps (release 1.6)
     - +45.9 / +10.2 and +25.5 / +7.6 ps
   * - Wide bank and top setup / hold
     - +62.3 / +11.1 and +38.0 / +12.6 ps (release 1.7)
     - +59.7 / +11.4 and +41.7 / +10.8 ps
   * - Wide skew across the levels at SS (45 ps)
     - 26.5 ps
     - 41.2 ps
   * - Bank cells, synthesised (22,000 planned)
     - 15,552 (1.1 GHz), 15,579 (grade), 15,453 (wide)
     - 15,621, 15,754, 15,561
   * - Scan chains (500 flops)
     - at most 417
     - at most 421
   * - One-bank request stream with updates waiting
     - slightly below one a cycle (stated; notices late)
     - 0.76 a cycle measured, every notice within 512 cycles

24.8 Risks
----------

- The read-modify-write model (``formal/rmw.m``) keeps the release rule for
  decrements and does not hold the starvation hold's drops; a drop leaves
  every row as it was, which the model's properties allow, and the bench's
  counter sums check it.
- Under a one-bank request stream with notice updates waiting, the guard
  acts every 8 cycles and the stream runs at 0.75 requests a cycle.
