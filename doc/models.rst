.. ============================================================================
.. models.rst : protocol and pipeline models of Lenham-DBP
.. ============================================================================

=======================================
Lenham-DBP protocol and pipeline models
=======================================

1 Scope
=======

Two Murphi models check the rules that the RTL must keep for notice
credits and for the counter read-modify-write pipeline. The credit model
(``formal/credits.m``) covers the path from the sender's credits to the
retirement of an update in a bank, with initialisation, memory test and
reset. The pipeline model (``formal/rmw.m``) covers one bank's counter
macro cycle by cycle, with its write buffer, bypass and row hold. Both are
checked with rumur 2025.02.02 from Debian's packages, and their C output is
compiled with ``cc -std=c11 -O2 -mcx16``. Each model runs at the smallest
size at which requests collide, and a model that needs more than 300 s is
cut down. The sections below state each cut.

One rule firing is one rising edge of ``mesh_clk`` in both models. The
rule's parameters are the environment in that cycle (sender, request
stream, sampler hits, engine completion, ``tst_mbist_mode``), so every
interleaving of the environment is explored. Idle fields are undefined to
keep the state count down.

2 Credit model
==============

2.1 Function
------------

The sender starts with no credit and sends one notice per credit. Each
notice passes the top's input register, the ingress queue, the spine-side
bank-port register and the bank input register, and waits in the bank's
pending queue until it retires. A notice whose index does not match its
address is dropped at the ingress head. The spine holds ``UPD_DEPTH``
credits for each bank, and a bank's ``ntc_credit`` pulse crosses two
registers back to the spine. The top runs initialisation, the credit
grant, memory-test entry and exit, and re-initialisation. Reset may
arrive in any cycle.

A message that its receiver does not expect stops the run with an error.
The receivers and the messages that they refuse are listed in the
following table.

.. list-table::
   :header-rows: 1

   * - Receiver
     - Refused message
   * - Sender
     - credit pulse while it holds every credit
   * - Ingress queue
     - notice into a full queue
   * - Spine bank credit
     - credit pulse beyond ``UPD_DEPTH``
   * - Bank pending queue
     - notice while the bank is not ready, notice into a full queue
   * - Bank control
     - ``cfg_init_start`` unless uninitialised, ``bist_start`` outside
       ``bist_mode``, ``bist_mode`` during initialisation or with an update
       in the bank
   * - Bank retirement
     - an update that is not the oldest of its bank

2.2 Properties
--------------

Every notice carries its age rank within its bank, and each retirement
moves the younger notices of that bank one rank up. The checks are listed
in the following table.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - Sender credits fit the free ingress entries
     - invariant
   * - Ingress credits are conserved (sender, input register, queue, owed
       count, credit register, ungranted credits add up to the queue depth)
     - invariant
   * - Bank credits are conserved (spine count, both port registers, pending
       queue, both credit registers add up to ``UPD_DEPTH``)
     - invariant
   * - Notices of each bank in order with none lost (ranks 0, 1, 2 ... along
       the path)
     - invariant
   * - No credit before the first initialisation
     - invariant
   * - Credits are granted after reset
     - liveness (from every state the grant can be reached)
   * - Held notices drain
     - liveness (from every state all queues can empty)
   * - No stuck state
     - deadlock detection

A second grant shows as a conservation failure, because the sum then
exceeds the queue depth. With reset allowed in any cycle the drain
property holds trivially, so it is checked again with mid-run reset off
(run ``credits_noreset``). Reset returns the model to a start state, so
both runs reach the same states.

2.3 Size and what is left out
-----------------------------

The model's sizes against the design's are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Banks
     - 4
     - 2
   * - Ingress queue (``NTC_CREDITS``)
     - 8
     - 4 (8 in run ``credits_pulse``)
   * - Bank credits (``UPD_DEPTH``)
     - 8
     - 2
   * - Wait from stopping dispatch to ``bist_mode``
     - 8 cycles
     - 8 cycles (0 in run ``credits_nowait``)
   * - Initialisation and memory-test length
     - 256 and about 5,600 cycles
     - any number of cycles of at least 1

With a queue of 8 the credit model did not finish in 300 s (6.4 million
states explored and 2.3 million still queued when the run was stopped),
so the queue is cut to 4.
The model leaves out the request path and ``req_ready``, the starvation
guard, the AHB-Lite registers and event counters, the notice contents,
the signature and sampler macros, and the overflow path of a sender that
sends without a credit. Control levels (``cfg_init_done``, ``bist_idle``,
``bist_done``) cross from bank to top through one register, and notices
and credits through two.

3 Pipeline model
================

3.1 Function
------------

A read samples its row at one edge (``p1``), the row is in ``rd_q`` at
the next (``p2``), and the merge is registered at the edge after that. A
request may read in any cycle. A notice increment waits in the pending
queue, reads the macro in a cycle without a request, and merges into the
write buffer. A request that hits the sampler decrements its counter at
its own merge, from its own bypass-corrected row, and needs only a
write-buffer slot. A write-buffer entry drains to the macro in a cycle
without a read. The merge takes the row from the write buffer when the
row has an entry there, else from ``rd_q``.

A shadow copy of the counters applies every merged increment and every
accepted decrement in merge order. A dropped decrement is not applied.
The checks are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - Merge source is the merged row (every merge, increments included)
     - assertion
   * - Request read returns the merged value
     - assertion
   * - Macro and write buffer equal the shadow
     - invariant
   * - One write-buffer entry per row
     - invariant
   * - A free cycle can always move (retire a merge, issue the head
       increment or drain an entry)
     - invariant
   * - No stuck state
     - deadlock detection

The progress invariant stands in for a liveness property. Rumur's proof
of "pending updates drain" on the full state space had not finished in
300 s. Without requests each free cycle either advances the pipeline,
issues an increment or drains an entry, and each of these shortens the
pending work, so every pending update ends in a bounded number of free
cycles.

3.2 Size and what is left out
-----------------------------

The model's sizes are listed in the following table. Rows, counters and
write-buffer slots are symmetric types, which divides the state count by
up to 8.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Counter macro rows
     - 256
     - 2
   * - Counters in a row
     - 16
     - 2
   * - Counter width
     - 4 bits
     - 2 bits (initial value 2)
   * - Write-buffer entries
     - not fixed
     - 2
   * - Pending increments
     - ``UPD_DEPTH``
     - 1

With a pending queue of 2 the model did not finish in 300 s (4.8 million
states explored and 0.8 million still queued when the run was stopped),
so the queue is cut to 1. Two increments still read
back to back, because a notice can arrive at the edge its predecessor
issues. The model leaves out the signature and sampler macros, fills,
debug reads, initialisation, the starvation guard (requests may take every
cycle) and the prediction thresholds (the counter value itself is
checked).

4 Decisions
===========

The following rules were fixed while the models were written. They belong
in the specification.

Credits and mode changes:

1. The spine returns credits through one owed-credit counter, which the
   grant loads with 8 and each departure from the ingress queue raises by
   1, and ``ntc_credit`` pulses once a cycle while the counter is not zero.
2. The ingress head leaves, by dispatch or by mismatch drop, only while
   dispatch runs, so a mismatched notice waits through initialisation and
   memory test like any other.
3. The credit grant runs to its end whatever ``tst_mbist_mode`` does,
   because it only announces free ingress entries.
4. The top raises ``bist_mode`` only when every bank reports ``bist_idle``
   and at least 8 cycles after it stopped dispatch, because ``bist_idle``
   cannot see the spine-side bank-port register.
5. A bank accepts ``cfg_init_start`` only while uninitialised (after reset,
   or after ``bist_mode`` falls), and any other ``cfg_init_start`` is a
   protocol error.
6. ``bist_mode`` falling stops a running engine and leaves the bank
   uninitialised.
7. A test request withdrawn before ``bist_mode`` rises returns to function
   without re-initialisation when every bank is initialised, and starts
   initialisation otherwise (pin high through reset).
8. A test request that arrives during initialisation waits for its end,
   and the first credit grant starts before the entry.
9. Reset clears every valid bit, counter and pulse register on the notice
   path, so a reset in mid-traffic is the same as a reset from power-up.

Counter pipeline:

10. The write-buffer bypass is taken at the merge edge (edge 5), not at
    the read edge.
11. A write-buffer entry does not drain while a read of its row is sampled
    or in ``rd_q`` (the row hold).
12. The write buffer holds at most one entry per row, and a merge into a
    row that has an entry updates that entry.
13. An increment issues its read only when a write-buffer slot is free
    beyond those reserved by increments in flight, so it never waits after
    its read.
14. A decrement whose row has a write-buffer entry merges into it and is
    never dropped, otherwise it takes a free slot that no increment has
    reserved or issues for at the same edge, and is dropped when none is
    left.
15. A prediction uses the counter value at its merge edge, so it reflects
    every update merged before that edge.

In the RTL, a drain is two events one edge apart: the row's macro write at
edge w+1, and the reuse of its write-buffer slot at edge w+2 at the earliest.
A read that is sampled or in ``rd_q`` at edge w+1 was sampled at edge w or
before, and merges at edge w+2 or before against the buffer as it was before
that edge, in which the entry still holds its row. The RTL therefore keeps
rule 11 without a hold of its own (Lenham-DBP plan, section 5), and the
project's own bench build checks it on every use of a counter row
(Lenham-DBP test note, section 7.4).

5 Results
=========

All runs were made with ``make -f formal/formal.mk model`` from the
repository root, 2 threads, rumur 2025.02.02 and GCC 12.4, on the
project's 15-core machine. The target derives each variant from its
model by changing the constants named in the table, and fails when a
passing run finds an error, when a variant finds no error or breaks
another property, or when a run exceeds 300 s. The figures are listed in
the following table.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
     - States
     - Rules fired
     - Time (s)
   * - ``credits``
     - none
     - pass
     - 421,234
     - 4,497,228
     - 60
   * - ``credits_noreset``
     - ``MID_RUN_RESET`` false
     - pass
     - 421,234
     - 3,654,760
     - 76
   * - ``rmw``
     - none
     - pass
     - 2,611,659
     - 52,667,027
     - 233
   * - ``credits_pulse``
     - ``CREDIT_MERGE`` false, queue 8
     - breaks "ingress credits are conserved"
     - 506
     - 1,239
     - 0
   * - ``credits_nowait``
     - ``STOP_WAIT`` 0
     - breaks "bist mode with updates in the bank"
     - 8,066
     - 23,990
     - 1
   * - ``rmw_nohold``
     - ``ROW_HOLD`` false
     - breaks "merge source is not the merged row"
     - 1,023
     - 3,319
     - 0

Peak memory was 162,028 KB (``rmw``). The passing runs give the same
state and rule counts on every run. A failing run stops at the first
error that either thread finds, so its counts vary from run to run. Every reached-situation (cover) line
was hit in the passing runs, among them a full ingress queue, a head
waiting for its bank credit, a notice held through a memory test, a test
with the pin high through reset, two reads of one row in flight, a drain
held by a read in flight, a full write buffer and a decrement that finds
no slot.

6 Counterexamples
=================

6.1 Lost decrement without the row hold
---------------------------------------

Run ``rmw_nohold`` finds a trace of five edges, such as the one in the
following table (counter row 1 holds 2 and 2 at the start).

.. list-table::
   :header-rows: 1

   * - Edge
     - Read sampled
     - Merge
     - Write buffer after the edge
     - Macro row 1 after the edge
   * - 1
     - request A, row 1 counter 1
     -
     - empty
     - 2, 2
   * - 2
     - request B, row 0
     -
     - empty
     - 2, 2
   * - 3
     - request C, row 1 counter 1 (reads 2, 2)
     - A hits the sampler, counter 1 from 2 to 1
     - row 1: 2, 1
     - 2, 2
   * - 4
     - none (the entry of row 1 drains)
     - B
     - empty
     - 2, 1
   * - 5
     -
     - C takes 2, 2 from ``rd_q``
     -
     -

Request C predicts from a count that misses A's decrement, and a hit of C
would write the row back without it. With the row hold the drain at
edge 4 is refused, because C's read of row 1 is in flight, and C takes
row 1 from the write buffer at edge 5. The bench covers it with a run
(``+test=same_row``) that sends sampler hits to one counter row at
one-cycle spacing with idle cycles between them, so that an entry is free
to drain while a read of its row is in flight, and compares every
prediction and a debug read of the row with the reference model.

6.2 Credit lost to a pulse collision
------------------------------------

Run ``credits_pulse`` replaces the owed-credit counter by a grant counter
whose pulse is ORed with a one-cycle departure pulse, at the full queue
of 8. The grant pulses run for 8 cycles after the banks finish
initialising. The sender spends its first credit at once, and the notice
leaves the ingress queue while grant pulses are still running. The two
pulses fall in one cycle and return one credit, so the sender is left
with 7 credits for 8 free entries. With a queue of 4 the grant ends
before the first notice can leave, which is why this run uses 8. The
bench covers it with a run (``+test=credit_grant``) whose sender sends on
every credit from the first pulse on and checks, once traffic has
drained, that it holds exactly 8 credits.

6.3 Notice caught by memory-test entry
--------------------------------------

Run ``credits_nowait`` raises ``bist_mode`` as soon as every bank reports
``bist_idle``. The top dispatches a notice to bank 0 at the edge at which
it stops dispatch, and bank 0's registered ``bist_idle`` still shows the
cycle before. The top raises ``bist_mode`` at the next edge while the
notice sits in the bank input register, and the bank takes the update
into its pending queue in ``bist_mode``. The 8-cycle wait removes it. The
bench covers it with a run (``+test=mbist_entry``) that raises
``tst_mbist_mode`` while notices to every bank are being dispatched, and
checks that each notice is applied after the test and that the counters
and signatures match the reference model.

7 Risks
=======

The starvation guard gives each bank two cycles without a request read.
With the row hold, an entry whose row was read in the two cycles before
that window cannot drain in its first cycle, and the second cycle can
drain it but leaves no cycle for the waiting increment to read. A request
stream that keeps the write buffer full and reads its rows just before
each window can then hold an increment back at every guard event. The
models do not check this, because the pipeline model has no guard. The
guard window must cover the two pinned edges and one read, or the
write-buffer size must exceed the number of rows that two reads can pin.
