Kinghorn-RTE protocol and pipeline models
=========================================

We model-checked the retransmission rules and the read-then-write pipeline
before the RTL, with two small Murphi models in ``formal/``. The protocol model
(``rte_protocol.m``) runs the messages between the engine, the transmit
scheduler, a lossy network and the peer. The pipeline model
(``rte_pipeline.m``) runs the five stages cycle by cycle, with the connection
tables, the timer lists and the queues, and compares every written word with a
sequential reference. Both are checked with Rumur, whose generated C is built
with ``cc -O2 -mcx16 -pthread``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make -C formal model-deps``
     - installs the Debian package ``rumur``
   * - ``make -C formal model``
     - checks both models, each under a 300 s limit; a run that errs, times
       out or cannot start fails
   * - ``make -C formal model-negative``
     - checks seven broken variants, each of which must fail a named check

Generated C, binaries and logs go to ``build/formal/``. Both targets run outside
CI.

Results
-------

Rumur with 4 threads on the project machine:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - ``rte_protocol.m``
     - 3,259,560
     - 101 s
     - no error, liveness holds, all covers hit
   * - ``rte_pipeline.m``
     - 5,903,924
     - 195 s
     - no error, liveness holds, all covers hit

Compilation adds about 10 s a model. The protocol model found one counterexample
in the specification (see `Findings`_). The pipeline model found none in the
scheme of stages, stalls and bypasses.

Protocol model
--------------

The engine keeps one connection with the fields of the state word that the
rules use (``una``, ``next_off``, the bitmap, ``cwnd``, ``ssthresh``,
``ca_count``, ``rtx_mark``, ``backoff``, ``tstate``, ``open``) and applies each
send record, ACK and timer step atomically by the rules of the interface
specification. The scheduler sends a flow of PSNs within its credit, sends a PSN
again when a retransmit record asks for it, and closes the connection once the
host has seen every PSN acknowledged. The network holds packets and ACKs as
bags, so it can reorder them freely, and loses a bounded number. The peer
answers every packet with a cumulative PSN and a SACK bitmap.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - Window
     - 4 PSNs
     - 64
   * - PSN modulus
     - 16
     - 2^24
   * - Flow
     - PSN 0 to 5, then CLOSE
     - open-ended
   * - ``INIT_CWND``, ``RETRY_LIMIT``
     - 3, 1
     - 10, 6
   * - Losses over a run
     - 1 packet or ACK
     - any
   * - On the wire
     - 2 packets and 2 ACKs
     - any
   * - Send records waiting ahead of EX
     - 2
     - skid buffer and pipeline
   * - Retransmit queue
     - 2
     - 16

A window of 4 is the smallest in which a fast retransmit can be asked
(``h + 3 <= hr``), and a flow of 6 PSNs is the smallest in which the credit
counterexample below shows.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - A new PSN is never sent beyond ``una + window - 1``, and no new PSN's
       DATA record is rejected
     - assertion at the scheduler and at the engine
   * - The bitmap holds exactly the PSNs that were applied and not covered by an
       applied ACK, and the applied PSNs end at ``una + next_off``
     - invariant
   * - ``una`` never passes a PSN the peer has not received
     - invariant
   * - A connection with packets outstanding never has an idle timer
     - invariant
   * - Credit stays within 0 and the window, ``cwnd`` within 1 and the window,
       ``ca_count`` within its scaled width
     - types and assertions
   * - Unexpected messages: a retransmit record for a PSN never sent, an ACK
       that covers a PSN the engine never applied, a packet the peer should not
       have, a completion that does not follow the previous one, a completion
       after a failure
     - assertions
   * - Every run can reach its end (flow acknowledged and closed, or connection
       failed), with everything drained and the timer idle
     - liveness, and deadlock (a state other than the end with no rule enabled)
   * - A completed flow, a failure, a fast retransmit and a floored credit are
       all reached
     - covers

Left out:

- The RTT estimator, ``deadline`` and the timing wheel. A walker pop of a
  connection with packets outstanding may always find its deadline passed,
  which covers every timing the wheel allows.
- Several connections, PSN wrap beyond the flow, and CLOSE or OPEN in the middle
  of a flow.
- Completion queue back-pressure (the host takes completions at once) and the
  counters.

Pipeline model
--------------

Every rule firing is one ``core_clk`` cycle. The model holds the events in RA,
RD, EX and WB, the macro data read at the end of RA, the RD register, XR, the
WB fields carried from RD, and the write words of the three events ahead of WB.
Each cycle does, in order:

- RA reads the bank, or skips the read when the event 3 ahead (then in WB) has
  the same connection. A read that meets another connection's write in the same
  bank is an error.
- RD takes the bank data, or the event 3 ahead's write word where the read was
  skipped, and merges the EX fields of the event 2 ahead from its XR. A POP
  hands its ``link`` to the walker's chain register here.
- EX takes the EX fields of the event 1 ahead from XR (the 2:1 bypass) and
  computes the EX fields and the decisions. Filings read the target bucket and
  HEAD reads bucket W.
- WB takes the WB fields from the write history of the events 1, 2 and 3 ahead,
  newest first, else from RD, and writes the word, the wheel, the start queue
  and the output queues. The same event is then applied to the reference, and
  the written word and all queue and wheel writes must equal the reference's.
- IN picks the slot's event, applies the queue credit (counting every event in
  flight that may write the queue) and the bank-port rule.

The state word is cut down to fields that keep each stage's dependences:

.. list-table::
   :header-rows: 1

   * - Model field
     - Stands for
     - Written in
   * - ``open``
     - ``open``
     - EX
   * - ``out`` (0 or 1)
     - ``una``, ``next_off`` and the bitmap (bitmap empty or not)
     - EX
   * - ``tstate``
     - ``tstate``
     - EX
   * - ``backoff`` (0 or 1)
     - ``backoff`` (``deadline`` is a free choice at EX)
     - EX
   * - ``link``
     - ``link``
     - WB
   * - ``cwnd`` (1 or 2)
     - ``cwnd``, ``ssthresh``, ``ca_count``, ``rtx_mark``
     - WB

The sources are a send source (DATA, OPEN), an ACK source (an ACK that
acknowledges a packet, which grows ``cwnd`` in WB, and an ACK that asks a fast
retransmit, which cuts it), and the timer slot with HEAD, POP and FILE under the
priority of the specification. A source may offer a record in any of its slots,
and a held record waits for the next frame. The output queues drain at any
time, and ``now`` reaches W at any time.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - Connections
     - 2, both in bank 0 (ids 0 and 8 at ``NUM_BANKS`` = 8)
     - 2,048
   * - Wheel
     - one level of 2 buckets
     - 256 fine and 64 coarse buckets
   * - Start queue, filing priority from
     - 2, 2
     - 16, 8
   * - Output queues
     - one count of 2 for both
     - 16 each
   * - ``RETRY_LIMIT``
     - 1
     - 6

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - Data and order: the written word, and the start-queue, wheel and output
       writes of every event equal those of the reference, which applies the
       events in admission order
     - assertion at WB, invariant on the tables
   * - Ownership: EX computes only EX fields from EX fields, and WB only WB
       fields from WB fields and XR, so each field has one writing stage and EX
       never reads a WB field
     - by the model's types
   * - One bank access a cycle, one wheel access a cycle, no queue overflow
     - assertions
   * - No timer list contains a cycle
     - invariant
   * - A filed connection is on exactly one bucket list or in the walker's chain
       (or is a POP in EX or WB), and no other connection is on any
     - invariants
   * - A queued connection is in the start queue once (or is a FILE in flight),
       and the start queue holds no other
     - invariants
   * - Intake and walker can always catch up: no pending record, start queue
       empty, chain empty
     - liveness (deadlock)
   * - Timeout, DATA and ACK of one connection in consecutive slots; DATA
       records in consecutive frames on an idle connection; a bank-port bubble;
       a chain of two
     - covers

Fields that no rule reads in the present state are undefined (``backoff`` with
nothing outstanding, ``cwnd`` while closed, ``link`` off the lists). The same
holds for pipeline copies that a forward will replace and for history entries
that no event in flight can take. Stale copies would otherwise multiply the
states. A stage that wrongly takes such a copy reads an undefined value, which
Rumur reports as an error.

Left out:

- A connection in the second bank. It meets no rule of the scheme (forwarding
  is per connection, the port rule per bank) and only adds interleavings. With
  it, the model ran past 16 million states in 300 s without finishing.
- CLOSE records (failure closes a connection), debug reads, the coarse wheel and
  its cascade, the time base and lateness, separate retransmit and completion
  queues, and the values of the record fields.

Findings
--------

Credit read as a count (counterexample)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit is computed from the state after the event, but a send record that
the scheduler issued before the ACK can still be waiting at the send port or in
intake when the ACK is applied (a bank bubble does this). The credit then counts
window room that the waiting packets already hold. A scheduler that reads the
credit as the number of new PSNs it may send from the record's arrival on sends
beyond ``una + 63``. Those DATA records are rejected and their packets are on
the wire with no bitmap bit, which is the failure that the window cap was meant
to prevent.

The model's trace, at a window of 4 and ``INIT_CWND`` = 3:

#. OPEN at PSN 0. DATA 0 and DATA 1 are applied.
#. The scheduler sends PSN 2. Its DATA record waits.
#. ACK with cum 1 is applied: ``una`` = 1, ``next_off`` = 1, ``cwnd`` = 4,
   credit-only record with credit ``min(4 - 1, 4 - 1)`` = 3.
#. DATA 2 is applied. The scheduler sends PSN 3, 4 and 5. PSN 5 is ``una + 4``.

We read the credit as a limit: the scheduler may send new PSNs below ``una +
next_off + credit`` of the event. That limit is never beyond ``una + 64`` of any
later state, and the model passes with it. The scheduler cannot form it from
the record as specified, because the record carries neither ``next_off`` nor,
for a fast retransmit, ``una``. The specification should either carry the limit
PSN (its low 8 bits are enough, because the limit is never more than 64 from the
scheduler's next PSN)
or define the credit relative to a PSN the record carries. ``make -C formal
model-negative`` keeps the count reading as a variant that must fail.

Other results
~~~~~~~~~~~~~

- ``ca_count`` can stay at or above ``cwnd`` after an ACK, because one ``cwnd``
  is subtracted per ACK (reached in the model). The rules do not bound it by
  ``cwnd``, and we did not establish that it stays below 128 at a window of 64.
  The specification should state the bound or saturate the field.
- An ACK that only adds SACK bits produces no record, so credit that SACKs free
  reaches the scheduler only with the next cumulative advance, fast retransmit
  or timeout. The model's flows still complete.
- OPEN produces no record. The model's scheduler starts from ``INIT_CWND`` new
  PSNs, and the specification should say so.
- ``backoff`` saturates at 7, so ``RETRY_LIMIT`` = 7 never fails a connection.
- In the pipeline, the read skip for the event 3 ahead already brings its whole
  write word into RD. The WB forward from the event 3 ahead is therefore never
  needed: with it removed the model passes with the same 5,903,924 states. The
  WB mux can take two history registers and RD.

Decisions in the models
~~~~~~~~~~~~~~~~~~~~~~~

- A DATA record is applied before the ACK of its packet can arrive (the packet
  enters the network when its record is applied). An ACK that overtakes its
  DATA record is rejected (``adv > next_off``) and its SACK information is lost.
  At the design's latencies the ACK cannot overtake unless the scheduler
  transmits while ``send_ready`` is low. The specification should require the
  scheduler to hold a packet until its record is accepted.
- Forwarding sources are chosen by position. A bubble occupies its position, and
  a HEAD matches no connection.
- A timer-slot candidate that meets the bank-port rule makes the slot a bubble.
  Intake does not fall back to a lower priority in that frame.
- FILE takes its entry off the start queue at intake. A POP's ``link`` reaches
  the chain register at the end of its RD, a HEAD's bucket head at the end of its
  WB. W advances in the cycle in which the chain is empty after bucket W was
  taken.
- The scheduler stops on a failure completion and sends CLOSE once the host has
  every PSN acknowledged.

Negative runs
-------------

Each variant clears one switch of a model and must fail the named check. Every
one fails within a second, after a few hundred to a few tens of thousands of
states (the count varies from run to run with the threads).

.. list-table::
   :header-rows: 1

   * - Model
     - Cleared
     - Failed check
   * - protocol
     - ``CREDIT_AS_LIMIT`` (credit read as a count)
     - new PSN beyond ``una + window - 1``
   * - protocol
     - ``CREDIT_WINDOW_CAP`` (credit from ``cwnd`` alone)
     - credit reaches beyond ``una + window``
   * - pipeline
     - ``BYPASS_EX_1`` (EX bypass of the event 1 ahead)
     - written word differs from the reference
   * - pipeline
     - ``MERGE_RD_2`` (RD merge of the event 2 ahead)
     - written word differs from the reference
   * - pipeline
     - ``FORWARD_WB_1`` (WB forward of the event 1 ahead)
     - written word differs from the reference
   * - pipeline
     - ``FORWARD_WB_2`` (WB forward of the event 2 ahead)
     - written word differs from the reference
   * - pipeline
     - ``BANK_BUBBLE`` (bank-port rule)
     - read and write of two connections in one bank in one cycle

Bench test cases
----------------

``credit_send_waiting``
   ``NUM_BANKS`` = 8, ``INIT_CWND`` = 64. OPEN connection 8. OPEN connection 0 at
   PSN 0, then DATA 0 to 61 for connection 0. In frame f the send slot carries
   DATA 0 for connection 8. In frame f + 1 the send slot offers DATA 62 for
   connection 0, which waits one frame for the bank-port rule, and the ACK slot
   takes connection 0's ACK with cum 1 and no SACK bits. Expected by the present
   rules: a credit-only record for connection 0 with PSN 1 and credit 3, then
   DATA 62 applied. DATA 63, 64 and 65 follow. DATA 65 is ``una + 64`` and must
   be rejected and counted in ``SEND_REJECTED``, with no change to the bitmap.
   The test records the hazard until the specification settles the credit's
   meaning.

``ca_count_above_cwnd``
   OPEN at PSN 0 with ``INIT_CWND`` = 10, DATA 0 to 9. ACK with cum 0 and SACK
   bits 0 to 8 (PSN 1 to 9): a fast retransmit of PSN 0, recovery with
   ``ssthresh`` = ``cwnd`` = 2. DATA 0 again, then ACK with cum 10: ``ca_count``
   = 10 - 2 = 8 with ``cwnd`` = 3. A debug read must show ``ca_count`` = 8 and
   ``cwnd`` = 3, and the next ACKs must follow the model's values.
