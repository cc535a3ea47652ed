Kinghorn-RTE design specification
=================================

Kinghorn-RTE is the reliable-transport engine of one 200 Gb/s port of the
offload NIC. It keeps acknowledgment and retransmission state for 2,048
connections. The transmit scheduler reports each packet it sends, and the
receive parser hands over each acknowledgment. The engine answers with
retransmit requests and send credit toward the scheduler and with completions
toward the host queues. A two-level timing wheel times out connections whose
packets stay unacknowledged. The NIC carries two copies, one per port, and each
runs on the clock of its port.

What is seen at the ports and registers is specified in the Kinghorn-RTE
interface specification and is not repeated here. This document describes how
the block is built and derives its sizes and margins.

Frame
-----

A minimum packet of 84 bytes (672 bits) lasts 3.36 ns at 200 Gb/s. We divide
that time into three ``core_clk`` cycles of 1.12 ns (893 MHz), which form one
frame:

- slot 0 takes a send record,
- slot 1 takes an ACK,
- slot 2 takes a timer step (a walker step, a filing from the start queue, or a
  debug read).

At line rate the engine applies one send record and one ACK a frame, and the
wheel gets one step a frame. A slot whose source has nothing waiting is a
bubble. Slots are not lent to another source, because the bank rule below
relies on each slot keeping its source.

Connection state is kept in SRAM and all events pass through one shared
pipeline. The alternative, dedicated logic for each connection, is weighed in
"PSi: a silicon compiler for very fast protocol processing", section 4.4. At
2,048 connections of 192 bits each, memory with a shared pipeline is by far the
smaller choice.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Work
   * - ``rte_ack_in``
     - skid buffer of two entries with registered ``ready`` at the west edge,
       ACK decode
   * - ``rte_send_in``
     - skid buffer of two entries with registered ``ready`` at the east edge,
       send record decode
   * - ``rte_intake``
     - slot pick, bank and row, id range check, compare with the three events
       ahead, queue credit check
   * - ``rte_bank`` (x ``NUM_BANKS``)
     - one 256x128 state macro and one 256x64 bitmap macro on a shared address,
       chip enable and write enable
   * - ``rte_merge``
     - ack advance, bitmap shift and SACK merge, DATA window rules (EX)
   * - ``rte_estimator``
     - RTT sample, ``srtt``, ``rttvar``, ``rto_base``, backoff and deadline (EX)
   * - WB stage
     - popcount, ``cwnd``, ``ssthresh`` and ``ca_count`` rules, hole pick,
       ``rtx_mark``, credit, output records, timer link, write word
   * - ``rte_wheel``
     - time base, walker, start queue (16 entries), fine and coarse wheel macros
   * - ``rte_rtx_out``, ``rte_cpl_out``
     - output queues of 16 entries with registered ``valid`` and data at the
       pins
   * - ``rte_host``
     - AHB-Lite slave on ``fab_clk``, fabric side of the crossing
   * - ``rte_regs``
     - configuration, counters and debug result, core side of the crossing
   * - Wrappers
     - ``rte_sram_256x128``, ``rte_sram_256x64``, ``rte_sram_256x32``,
       ``rte_sram_64x28``, ``rte_clock_gate``, ``rte_sync``,
       ``rte_reset_sync``

ACKs enter at the west edge and send records at the east edge. Intake, the bank
mux, the forwarding network, merge and estimator sit in the middle of the logic
band, under the bank macros. The retransmit queue and ``send_time`` leave at the
east edge, next to the wheel. Completions and the AHB port leave at the south
edge.

Intake computes bank = id mod ``NUM_BANKS`` and row = id div ``NUM_BANKS``.
At ``NUM_BANKS`` = 8 these are plain bit fields of the id. At 6 or 7 they need a
constant divider, which fits in the IN stage. Ids at or above the capacity are
dropped at intake and counted.

Pipeline
--------

An event takes five stages. Cycle numbers count from intake.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Cycle
     - Stage
     - Work
   * - 0
     - IN
     - slot pick, bank and row, hazard compare, queue credit check, into IR
   * - 1
     - RA
     - IR drives the bank address and chip enable, the macros sample at the end
       of the cycle
   * - 2
     - RD
     - macro read data (218 ps after the clock), bank mux, bypass of the events
       two and three ahead, into RD (192 bits)
   * - 3
     - EX
     - 2:1 bypass of the event one ahead (registered select), ack advance,
       bitmap shift and merge, send update, timer decision, estimator, into XR
   * - 4
     - WB
     - late fields (in-flight count, ``cwnd`` and ``ssthresh`` rules, hole pick,
       timer link from the wheel), write word, macro write at the end of the
       cycle, records into the output queues

Banks
~~~~~

An event reads its bank at the end of cycle 1 and writes it at the end of cycle
4. The distance is three cycles, one frame. A write therefore meets only the
read of the same slot one frame later, and a bank never sees more than one
access in a cycle:

- If the later event is on the same connection, it skips the read and takes
  the forwarded write word.
- If it is on another connection of the same bank, its slot becomes a bubble
  and it waits one frame.

The macros are single-port, which is all the kit offers. With 8 banks and
connections spread over them, an event meets the same bank as the event three
cycles ahead one time in eight.

Forwarding
~~~~~~~~~~

Events of one connection can sit in consecutive cycles, and each must see the
result of the one before. Intake compares the id with the three events ahead
and registers the selects. No compare then sits in a data path. A forward
always carries the write word of the older event.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Newest writer
     - Taken in
     - Source
   * - Event one ahead
     - EX (EX fields), WB (WB fields)
     - XR, and the WB output register
   * - Event two ahead
     - RD
     - write word being formed in WB in the same cycle
   * - Event three ahead
     - RD
     - register holding the last write word
   * - Four or more ahead
     - RA
     - macro (already written)

Each state field has exactly one writing stage, given in the "Connection
state" table of the interface specification. EX writes the window, the RTT
estimates and the timer fields. WB writes ``cwnd``, ``ssthresh``,
``ca_count``, ``rtx_mark`` and ``link``. This gives two one-cycle loops:

- EX to XR to EX, for the ack advance and the bitmap shift and merge. This is
  the loop that the requirements fix at one cycle.
- WB to the WB output register to WB, for the WB fields. WB takes them from the
  WB output of the event ahead when it is on the same connection, else from RD.

EX never reads a WB field. If both stages wrote ``cwnd``, a timeout, a DATA
record and an ACK on one connection in three consecutive slots would lose one
of the two updates. The rules of the interface specification are split so that
any step that needs ``inflight``, ``cwnd`` or ``rtx_mark`` falls in WB.

Timer slot events
~~~~~~~~~~~~~~~~~

The timer slot carries four kinds of event:

- HEAD reads and clears a bucket head. It reads the wheel macro in EX and writes
  zero in WB, with no bank access.
- POP takes the connection at the walker's chain head through the bank like any
  event. Its ``link`` is taken from RD and becomes the next chain head in time
  for the next timer slot. EX decides idle, timeout or filing again and the
  target bucket, which is read in EX and written in WB.
- FILE takes the head of the start queue and files it, the same way.
- DEBUG reads a connection and hands the write word and bitmap to ``rte_regs``,
  writing them back unchanged.

Timer events are three cycles apart. The wheel reads (EX) and writes (WB) of
two timer events therefore fall in different cycles.

ACK to retransmit request
~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements allow 11 cycles from an accepted ACK to its retransmit request
with no contention. We count the cycles after the edge that accepts the ACK.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Skid buffer to intake, decode
     - 1
   * - Wait for slot 1 of the frame
     - 0 to 2
   * - IN, RA, RD, EX, WB (WB writes the retransmit queue)
     - 5
   * - Queue to output register
     - 1
   * - Output register, ``rtx_valid`` high
     - 1
   * - Total
     - at most 10

This leaves one cycle to the requirement. The testbench reports the largest
figure over ACKs that met no contention.

Memories
--------

Eighteen macros at ``NUM_BANKS`` = 8:

.. list-table::
   :header-rows: 1
   :widths: 30 8 22 18 22

   * - Use
     - Count
     - Macro
     - Size (um)
     - Area (um²)
   * - Connection state (128-bit word)
     - 8
     - ``fakeram_256x128``
     - 16.72 x 84
     - 8 x 1,404.5
   * - Outstanding-packet bitmap
     - 8
     - ``fakeram_256x64``
     - 16.72 x 42
     - 8 x 702.2
   * - Fine wheel, 256 buckets
     - 1
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 351.1
   * - Coarse wheel, 64 buckets
     - 1
     - ``fakeram7_64x28``
     - 14.63 x 6
     - 87.8
   * - Total
     - 18
     -
     -
     - 17,292.7

Why 256x128 and 256x64 in each bank:

- A connection needs 123 bits of state and a 64-bit bitmap, 192 bits with
  padding. At 256 rows a bank holds 256 connections, and 8 banks hold the
  2,048 of the requirements.
- The kit has no 192-bit macro. One ``fakeram7_256x256`` per bank would leave 64
  bits a row unused, take 2,793 um² against 2,106.7 um² for the pair (5,490 um²
  more over 8 banks), and be 33.25 um wide. Eight such columns would not fit the
  row described under `Floorplan`_.
- The state word and the bitmap are read and written together. The two
  macros share address, chip enable and write enable and behave as one 192-bit
  memory.

The fine wheel holds a 12-bit head (valid and id) per bucket. The 256x32 is
the smallest 256-row macro in the kit. The coarse wheel uses the 64x28 that the
requirements name, with 12 of its 28 bits in use.

All four are single-port with one access a cycle and no write mask. A write
stores a whole word. Their pins sit on the left edge on M4, with read data at
the bottom and the clock and control pins at the top. M1 to M4 are blocked over
them. Their Liberty is typical only, and the constraints derate the macros by
10% in place of the 5% used for cells.

Each macro sits in its wrapper (``rte_sram_*``) with a clock gate enabled by
the access. The kit's behavioural model of ``fakeram_*`` ORs a write into
the stored word, and ``fakeram7_64x28`` ships only a stub. We therefore write
models of all four. Synthesis treats the macros as black boxes from their
Liberty.

After ``core_rst_n`` an initialisation sweep writes zero to all rows of all
macros (rows 0 to 255, and 0 to 63 of the coarse wheel), all macros in
parallel, in 256 cycles. No port is ready until it ends.

Timing wheel
------------

The time base is a 32-bit phase accumulator that adds ``TIME_INC`` every cycle.
Its reset value, 38,482,907, is 2^32 x 1.12 / 125 rounded. A carry then comes
each 125 ns and advances ``send_time``. A fine bucket is 1 us (8 units). The
fine wheel spans 256 us and the coarse wheel 64 x 256 us = 16.384 ms, which
matches the 14-bit deadline in microseconds.

Each bucket holds the head of a singly linked list. The ``link`` and ``tstate``
of a connection sit in its state word. Filing prepends. It reads the bucket
head, writes the connection's ``link`` along with the state write, and writes
the bucket head. Only the timer slot files.

Three rules keep the wheel cheap and safe:

- Deadlines count from the wheel time ``W``, not from the time base and not
  from the walker's bucket ``B``. ``W`` follows ``now`` one tick (1 us) at a
  time but stays within 32 us of ``B``, and ticks beyond that are dropped. A
  deadline is then at most 8,191 + 32 buckets from ``B``, well inside the
  14-bit wheel, however long the walker was held. Deadlines counted from ``B``
  would be early after a hold: the walker then runs through empty buckets at
  two timer slots each, and a connection that sent during the hold would time
  out, and back off, within microseconds.
- No connection is filed more than ``G = min(F, 8160)`` ahead of ``B``, with
  the floor ``F = max(min(RTO_MIN, RTO_MAX), 1)``. Every deadline that a later
  event sets lies at least ``F`` ahead, so a connection never sits in a bucket
  beyond its deadline, even when its RTO falls after filing (an RTO of
  1,000 us filed, then 20 us after a few ACKs). Longer deadlines are reached
  by filing again.
- Every RTO, backoff included, is at most ``RTO_MAX`` (8,191 us), so a
  deadline is always less than half the 14-bit wheel ahead of ``W``. The
  signed compare decides whether it has passed, which needs every deadline
  that has passed to lie less than half the wheel behind ``W`` when it is
  popped. A timer that a write lowering ``F`` leaves in its bucket is popped
  at most ``G`` after its filing, when ``W`` is at most 32 us past ``B``, and
  its deadline lies at least 1 us after its filing, so it lies at most
  ``G + 31`` us behind ``W``: within the 8,192 us half wheel for ``G`` up to
  8,161 us, hence the limit of 8,160. Releases 1.0 to 1.4 file up to ``F``
  ahead, and a fall of ``F`` from 8,191 us to 20 with a lag of about 21 us or
  more at the walk (to 1: about 2 us) leaves the deadline more than half the
  wheel behind; it then reads as ahead, is filed again and fires about
  8,191 us late. A filing distance above 8,160 us costs one more pop of a
  connection whose RTO is that long, well inside the budget below.

An ACK only moves the deadline, and the walk files again any connection whose
deadline has moved. A timer therefore fires at bucket resolution, at most one
bucket after its deadline plus the walker's lag. That retransmission timers
need no finer resolution is argued in the "A General-Purpose Protocol Processor"
thesis, section 4.2.

The floor costs nothing in the budget below, which already allows each
connection one pop per minimum RTO.

Timer-slot budget
~~~~~~~~~~~~~~~~~

One timer slot a frame gives 1 us / 3.36 ns = 297.6 timer steps a microsecond.

An active connection costs at most two timer steps per minimum RTO: one filing
from the start queue and one pop when its bucket is walked. A pop that files
the connection again does so within the same step. For 2,048 connections that is
2 x 2,048 = 4,096 steps per minimum RTO.

We allow 80% of the timer slots for these steps. The other 20% cover bank
bubbles (one step in eight for ids spread over the banks), bucket head
reads (one a microsecond, 0.3% of the slots), cascades and debug reads. The
minimum RTO must then satisfy

  RTO_MIN >= 4,096 / (0.8 x 297.6 per us) = 4,096 / 238.1 per us = 17.2 us.

We set the floor at 20 us, and ``RTO_MIN`` stores any smaller value as 20. At
20 us there are 20 x 297.6 = 5,952 timer slots per minimum RTO, of which the
4,096 steps use 68.8%.

The filing floor files every connection within the minimum RTO, so each costs
at most one pop per minimum RTO however long its RTO, which the budget above
already counts. The coarse wheel serves only a floor of 256 us or more (both
``RTO_MIN`` and ``RTO_MAX`` set that high). A connection there costs three
steps (filing, cascade, pop) per floor, less than 0.3 steps per 20 us.

Walker lateness
~~~~~~~~~~~~~~~

The lag is ``W - B``. The interface specification bounds it at 16 us with the
output queues accepting, a minimum RTO of 20 us and all 2,048 connections
active. The bound follows from the slot budget.

The largest backlog is the whole budget falling due at once. All 2,048
connections sit in one fine bucket, and each popped connection needs at most
one more step before the walker catches up (a filing after it goes idle and
restarts, or a second pop after a short move of its deadline). After a timeout,
a filing or a fresh move, a deadline lies about ``RTO_MIN`` = 20 us ahead of
``B``, beyond the lag, so no connection needs a third step.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Timer slots during the catch-up
     - Slots
   * - Pops of the full bucket
     - 2,048
   * - One more step for each popped connection
     - 2,048
   * - Head reads, one per fine bucket walked (16) and one cascade, each
       with the slot in which the walker waits for the bucket word
     - 34
   * - Bank waits, one in eight of the 4,096 pops and further steps
     - 512
   * - Debug reads (ranked below the walker, so none while it lags)
     - 0
   * - Total
     - 4,642

At 297.6 slots a microsecond, 4,642 slots take 15.6 us, within the 16 us
bound (4,762 slots). A timer then fires at most 17 us after its deadline, the
lag plus one bucket. Note that 16 us is 80% of the 20 us minimum RTO, the same
share as in the budget above. The slot after a head read was counted as a
step in release 1.0's table (4,627 slots); the timer-slot trace shows it
idle unless a filing takes it.

The waits count assumes that consecutive timer steps fall in random banks.
The order of the bucket's list decides that, as derived below.

With an output queue full, the walker holds (its slot serves a filing or a debug
read instead) and the lag grows to 32 us, after which ticks are dropped. Timers
then fire late, never early. The 32 us limit lies above the 28 us that any
order can take, so ticks are dropped only when the walker is held or
overloaded beyond the budget.

Lateness by list order
~~~~~~~~~~~~~~~~~~~~~~

A pop or a filing waits a frame when the step one frame ahead is on another
connection of the same bank. In the catch-up, the walker pops freely until
the start queue holds 8 entries, and from then on pops and filings take turns,
because the queue refills by one restart a pop. The filed connection trails the
last pop by some distance ``D`` in list positions, set by the queue's 8 entries
and the time from a pop to its restart. A step after a wait has no step ahead
of it, so it never waits twice in a row. Each wait therefore needs its own
pop or filing in the frame before, and a catch-up of ``N`` connections takes at
most ``2 x 2N`` slots plus the 34 of the head reads, whatever the order. Per
order:

- Random. The step ahead is in a random bank, so one step in ``NUM_BANKS``
  waits.
- Id order (consecutive ids, so consecutive banks). A filing waits only if
  ``D`` is a multiple of ``NUM_BANKS`` and a pop only if ``D + 1`` is. A wait
  leaves the slot free, the start queue is back at 8 by the next slot and files
  twice in a row, which shortens ``D`` by one. ``D`` thus leaves both waiting
  values after at most two waits and stays put, and the catch-up runs without
  waits.
- Pairs (every bank, but neighbours two by two in one bank). The free pops
  at the start leave ``D`` on a value at which the pop that opens a pair
  meets a filing of its own bank (eight banks), or the queue holds only 7
  after a pair's first pop so that the second pop follows and meets it (six
  banks). Either way every pair waits once, and a wait here does not make
  the queue file twice, so ``D`` stays put.
- Grouped by bank (each bank's connections together). Every pop waits for the
  pop before it. In the next frame the queue files, from the same bank, without
  waiting, since the frame ahead is empty. The pop then waits for that filing.
  Each connection takes four frames, the bound for any order.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Order
     - Slots, 2,048
     - Lag, 2,048
     - Slots, 1,536
     - Lag, 1,536
   * - Id order
     - 4,130
     - 13.9 us
     - 3,106
     - 10.4 us
   * - Random
     - 4,642
     - 15.6 us
     - 3,618
     - 12.2 us
   * - Pairs
     - 5,154
     - 17.3 us
     - 3,874
     - 13.0 us
   * - Grouped by bank, and any order
     - 8,226
     - 27.6 us
     - 6,178
     - 20.8 us

The 16 us bound (4,762 slots) holds with at most 632 waits at 2,048
connections and 1,656 at 1,536, that is one step in 6.5 or one in 1.9. The
pairs order waits on one step in four, so at eight banks it misses the 16 us
although its list holds every bank. The
interface specification states it as one step in seven or one in two, and
gives the bound for any order, 28 us and 21 us, rounded up from the last row.
The lag that ``LAG_MAX`` reads is at most the catch-up's length rounded up.
The timer-slot trace and the measured figures are in the walker's catch-up
record (``runs/release_1.4.rst``).

Clocks and clock gating
-----------------------

``core_clk`` (1.12 ns) enters at the south edge, and its root sits under the
logic band. ``fab_clk`` (2.5 ns, asynchronous to ``core_clk``) also enters at
the south edge, toward the east. It clocks only ``rte_host``, which holds the
fabric side of the crossing.

The idle target pushes gating toward the root. All clock gates are
``rte_clock_gate`` instances (an ICG cell with ``scan_en`` on its test enable):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Gate
     - Enable
     - Placement
   * - Event pipeline (IN to WB registers, merge, estimator, WB)
     - any event in flight, reset, sweep
     - near the root
   * - Output queues (control and storage)
     - queue not empty, a write, reset
     - near the root
   * - Start queue
     - queue not empty, a write, reset
     - near the root
   * - Registers (access, counters, debug result)
     - an AHB access, a count, a debug read, reset
     - near the root
   * - Skid-buffer data
     - the port's ``valid``, reset
     - at the port edge
   * - Each macro (18)
     - the macro's chip enable, sweep
     - in the channel beside the macro's clock pin

Always clocked are the time base, the walker, the skid-buffer control, the
synchronisers and the reset synchronisers. At idle (no events, wheel ticking)
only these run, plus the event pipeline for about six cycles a microsecond while
the walker reads the next bucket head.

Each enable includes the reset and the sweep. The registers reset
synchronously, and a closed gate would leave them unreset.

The skid-buffer data registers (384 flops) have a separate gate. Left on the
always-clocked tree, they would be more than three times the rest of it. Their
gate is driven from the port's ``valid`` and must sit at the edge, within the
port budget.

Skew must stay within 80 ps over all ``core_clk`` sinks, macro clock pins
included. The coarse gates sit within a few microns of the root. The gated
branches then start at the same point and the tree builder balances the leaves
below them. The macro gates are leaf gates, and the clock reaches them through
the channels. The clock pins sit up to 84 um above the band (see `Floorplan`_),
so clock buffers must be placed in the channel rows beside them. Clock nets use
M4 to M7. Skew is measured over all sinks by a script of the project.

Resets
------

Each clock domain has a reset, and a reset of one domain alone is
specified in the "Resets" section of the interface specification. In the
design:

- ``rte_reset_sync`` asserts asynchronously and releases after two edges of its
  clock. It is the only place with an asynchronous reset, because the ASAP7
  scan flops have none. All other registers reset synchronously.
- The synchroniser's output passes two more flops without reset before it is
  distributed. An assertion reaches the synchroniser at any point of the cycle,
  and would otherwise reach the synchronous resets unclocked: some flops of a
  word would clear and others not, and the edge that closes the clock gates
  could leave gated flops unreset. Both edges of the distributed reset are
  therefore clocked, and the domain is reset from the third edge after its pin
  falls and leaves reset on the fourth after it rises. The enable of every
  clock gate whose registers have a reset includes the distributed reset. The handshake outputs are masked by the
  synchroniser's own level from the moment the pin falls.
- ``scan_mode`` takes the synchronisers' outputs from the reset pins. The
  tester then controls reset during shift and capture.
- After the core release, the sweep runs for 256 cycles with all core-side
  ``ready`` and ``valid`` low. It then sets the core-ready level, which reaches
  ``STATUS`` bit 0 through a synchroniser.
- A core reset drops the queues and all events in flight and keeps the AHB
  port answering. Core-domain accesses then end with ERROR.
- A fabric reset leaves the core, its configuration and its counters running.

AHB crossing
------------

``rte_host`` serves ``ID`` and ``STATUS`` on the fabric side and passes all
other accesses to ``rte_regs`` over a four-phase request and acknowledge pair:

1. The fabric side raises ``req`` with address and write data held.
2. The core side synchronises ``req``, performs the access, drives read data
   and error, and raises ``ack``.
3. The fabric side synchronises ``ack``, completes the AHB data phase and drops
   ``req``.
4. The core side sees ``req`` low and drops ``ack``.

Address, write data and read data are held stable while the level that
qualifies them stands. The fabric side's address, write flag and write data
registers have no reset and load only as a request starts, once ``ack`` and
busy are both seen low. A fabric reset under a standing request drops ``req``
but leaves the payload as it was, because the core may take it up to two core
cycles after ``req`` falls. A write cut by a fabric reset therefore takes effect
whole or not at all. The address phase is held in separate registers until the
request starts. Only the request, the acknowledge and two status levels pass
through ``rte_sync``:

- The fabric side watches a synchronised core-ready level. It answers ERROR
  without a request while the core is in reset or sweeping, and abandons a
  waiting request with ERROR if core-ready falls.
- If the fabric resets while ``req`` stands, the core sees ``req`` fall before
  its ``ack``. It abandons the access and drives a synchronised busy level
  until it is idle. After ``fab_rst_n`` rises, the fabric side starts no
  request until ``ack`` and busy are both low, holding the transfer with wait
  states.

All paths between the domains are held to 1.12 ns by ``set_max_delay``, with no
hold check. We estimate a core-domain access at about seven ``fab_clk`` cycles
(two synchroniser stages each way plus the access), and a following one waits
about four more while the pair returns to zero. The number of wait states is not
part of the interface.

Scan
----

Scan is mux-D full scan of the functional flops, in 8 chains:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Contents
   * - 0 to 6
     - ``core_clk``
     - all core flops, balanced to within one flop
   * - 7
     - ``fab_clk``
     - ``rte_host`` and the fabric-side synchronisers

- The flops are swapped for scan flops after the floorplan and stitched by
  location after the first global placement. The ASAP7 scan flops have only an
  inverted output, and the chains invert along their length.
- Each chain stays in one clock domain and needs no lock-up latch. No chain
  ends on a synchroniser's first stage.
- ``scan_en`` opens all clock gates through their test enable and gets a
  buffer tree. ``scan_mode`` bypasses the reset synchronisers.
- Shift runs at 100 MHz on both clocks (mode ``shift``).
- The macros are outside the chains.

Floorplan
---------

This is the first version. It is redesigned from the first placement and
frozen at RTL freeze.

Outline
~~~~~~~

The die is a 1.5:1 rectangle with the core inset by 2.16 um. Utilisation is
(cells + taps + macros) / core area, counted on the floorplan with the
synthesised netlist, and starts at 52%. The core area is therefore

  core area = (cells + taps + 17,292.7 um²) / 0.52.

The first synthesis of the full design at ``NUM_BANKS`` = 8 gave 18,293 cells
(4,575 registers, 2,126 um² of cells) against a first estimate of about
50,000 instances. That estimate is corrected: the planned size is the frozen
design's 18,432 cells after synthesis (as sign-off counts them), and the
locked limits set the ceiling at twice that, 37,000 cells. The design was
neither padded nor cut to meet either figure; 8 banks stay, the largest
count allowed.
At 52% the outline is a core of 239.652 x 159.57 um in a die of
243.972 x 163.89 um (52.2% on the floorplan). This outline was frozen with the
RTL (``floorplan(core_size)`` in the block's setup file). The fixes of the
second review after the freeze (reset assertion stages, wheel time, filing
floor, crossing payload) brought synthesis to 18,450 cells and 4,620 registers.
The outline stayed as frozen, at 52.2% on the floorplan. The row fits in that
width because the built floorplan abuts the back-to-back columns of each pair
and gives the wheel column its channel on the east edge.

North row
~~~~~~~~~

The north of the core holds one row of macro columns. Each bank column is its
state macro with its bitmap macro stacked above, 126 um tall with left edges
aligned:

- The state macro sits at the bottom, unflipped (or mirrored about the vertical
  axis in the left column of a pair). Its read data, the widest bus, then faces
  the logic band.
- The bitmap macro above it is flipped about the horizontal axis (about both
  axes in the left column of a pair). Its clock, address and control pins then
  meet those of the state macro at 84 um, and one group of buffers in the
  channel serves both.
- Columns are mirrored in pairs. The two columns of a pair face one shared
  pin channel.
- The wheel macros stack in a ninth column at the east end, the fine wheel at
  the bottom, beside the wheel logic.

A channel is either at least 18 um wide and placeable with taps, or routing-only
under a placement blockage. Rows narrower than 14 um beside a macro get no taps,
and a narrower channel cannot hold cells. Pin channels must be placeable, because
the clock and hold buffers of the macros sit in them.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Row width
     - um
   * - 8 bank columns of 16.72
     - 133.76
   * - Wheel column (the wider of 8.36 and 14.63)
     - 14.63
   * - 5 pin channels of 18 (4 shared by pairs, 1 for the wheel)
     - 90.00
   * - 3 back-to-back gaps between pairs, two 1 um halos each
     - 6.00
   * - Halos at the two core edges
     - 2.00
   * - Total core width needed
     - 246.39

A 1.5:1 die with a 2.16 um inset has a core 246.39 um wide when the die is
250.71 um wide. The core is then 162.82 um tall and 40,117 um² in area, and at
52% it holds 17,292.7 um² of macros with 3,568 um² of cells and taps. This is
about 0.07 um² for each of the 50,000 instances first estimated. If the
first synthesis gives less cell area, the outline at 52% is narrower than the
row. We then make the wheel channel routing-only, which saves 10 um. The wheel
clock pins sit within 48 um of the band, and their buffers can stand in it.

The buses leave the macro pins on M4 and run down on M5 and M7, in the channels
and over the macros, which block only M1 to M4.

Logic band
~~~~~~~~~~

Below the row, a logic band spans the full width. With the column height of
126 um and a halo above and below, the band is the core height less 128 um,
about 35 um at the smallest outline above. From west to east:

- ACK skid buffers at the west end, next to the ACK pins.
- Intake, the bank mux, forwarding, merge, estimator and WB in the middle.
- Send skid buffers, ``send_time``, the retransmit queue and the wheel logic at
  the east end.
- Completion queue and AHB logic at the south edge, toward the east.

The 8:1 bank mux is built as a tree along the row. The 2:1 stage of each pair
sits at the foot of its shared channel, the next stage between two pairs, and
the last stage in the middle. No cross-section of the band then carries more
than two 192-bit read buses, where a central mux would draw four from each
side. The write word is one 192-bit bus broadcast along the row, since only
the addressed bank's write enable is raised.

Pins
~~~~

Pins are placed by query of the port names:

.. list-table::
   :header-rows: 1
   :widths: 15 60 10 15

   * - Edge
     - Ports
     - Count
     - Layer
   * - West
     - ``ack_*``
     - 130
     - M4
   * - East
     - ``send_*`` (with ``send_time``), ``rtx_*``
     - 156
     - M4
   * - South
     - ``cpl_*``, ``ahb_*``, clocks, resets, ``scan_*``
     - 181
     - M5

On the west and east edges the pins stay within the band's span. At four M4
tracks apart (0.192 um) the ACK pins take 25 um and the east pins 30 um.

Power grid
~~~~~~~~~~

- Cell rails on M1 and M2.
- Straps on M5 over the whole core. They run denser over the macros to reach
  the macros' M4 supply stripes, and climb to M8 through M6 and M7 at their
  crossings.
- Main grid on M8 and M9, with the supply pins on M9.
- Signals on M1 to M7 only.

The requirements give SRAM power estimates for IR analysis of 3 mW per
256x128, 2 mW per 256x64 and 1 mW per wheel macro, 42 mW in all. Static IR
drop must stay within 3% per rail. The integration notes share that limit out
between the block and the chip.

Timing budgets
--------------

All figures are at SS, 0.63 V, 100 C, with 35 ps setup uncertainty. The figures
for logic and wire are estimates for placement to confirm.

RD stage
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - RD path, farthest bank
     - ps
   * - Macro clock to read data
     - 218
   * - 10% derate on the typical-only macro model
     - 22
   * - Wire from the farthest column, about 250 um on M5 to M7 with repeaters
     - 130
   * - 8:1 bank mux (three 2:1 levels)
     - 75
   * - Bypass of the events two and three ahead
     - 35
   * - Flop setup
     - 30
   * - Setup uncertainty
     - 35
   * - Total
     - 545

RD uses about 0.55 ns of the 1.12 ns cycle. The remaining 0.57 ns covers the
skew between the gated macro clocks and the RD flops and the 5% derates on
cells and wires.

EX loop
~~~~~~~

The loop runs from XR through the 2:1 bypass, the 24-bit subtract and compare
(``adv`` against ``next_off``), the 64-bit shift by up to 64, the SACK merge and
the empty test, back to XR. The estimator runs in parallel, with its update of
``srtt`` and ``rttvar`` and ``rto_base`` for the new deadline.

- The shift takes only the low 7 bits of ``adv``, which settle early. The full
  24-bit compare runs beside the shift and selects the result at the end.
- The RTT sample depends only on the ACK and ``t_acc``. It is computed before
  EX and stays out of the loop.

The cycle less uncertainty, setup and clock-to-output leaves about 1.0 ns. We
aim for logic and wire of at most 0.9 ns at SS after placement, keeping about
0.1 ns for the clock tree and routing. A miss is fixed in the RTL first.

WB stage
~~~~~~~~

WB runs the popcount of 64 bits, the ``cwnd`` and ``ssthresh`` rules that use
it, the hole pick and the credit, then the write word to the write pins of the
farthest bank. Its other path runs from macro to macro. The wheel macro's read
data becomes the ``link`` bits of the state write in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wheel read data to the state macro's write data
     - ps
   * - Wheel macro clock to read data, with 10% derate
     - 240
   * - Wire from the east end to the farthest column, about 250 um
     - 130
   * - Write word mux
     - 30
   * - Macro setup (50 ps), with 10% derate
     - 55
   * - Setup uncertainty
     - 35
   * - Total
     - 490

We aim for the main WB path (popcount to write pins) at about 0.7 ns.

Ports
~~~~~

Data inputs land on a flop at their edge, and outputs leave a flop.
The time left inside the block is the cycle less the external delay and the
35 ps uncertainty, measured from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - External (ps)
     - Left inside (ps)
     - First or last flop
   * - ``ack_valid``, ``ack_data`` in
     - 560
     - 525
     - skid buffer at the west edge
   * - ``ack_ready`` out
     - 560
     - 525
     - registered ``ready`` at the west edge
   * - ``send_valid``, ``send_data`` in
     - 450
     - 635
     - skid buffer at the east edge
   * - ``send_ready``, ``send_time`` out
     - 450
     - 635
     - flops at the east edge
   * - ``rtx_ready`` in, ``rtx_valid``, ``rtx_data`` out
     - 450
     - 635
     - output register at the east edge
   * - ``cpl_ready`` in, ``cpl_valid``, ``cpl_data`` out
     - 500
     - 585
     - output register at the south edge
   * - ``ahb_*`` (2.5 ns cycle)
     - 1,250
     - 1,215
     - ``rte_host``

The ACK input leaves about 500 ps from pin to flop after setup, as the parser is
across the die. The ACK skid buffers therefore sit at the west edge, and the
decode follows the flop.

Power
-----

The requirements limit idle standard-cell power to 15% of full load. Idle means
no events with the wheel ticking. The design meets it by gating, as described
under `Clocks and clock gating`_.

We estimate about 4,700 flops from the field widths of the interface
specification. The output queues hold 2,048 of them, and the skid buffers,
pipeline registers, counters and debug result most of the rest. The
always-clocked core set is about 110 flops (time base 56, walker about 43, skid
control, synchronisers), plus the fabric side at 400 MHz.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Idle budget, part of full-load standard-cell power
     - Share (%)
   * - Always-clocked registers, core and fabric
     - 3
   * - Clock trunk from the root to the coarse gates, and the gates
     - 2
   * - Walker head reads, one a microsecond
     - 1
   * - Leakage
     - 9
   * - Total
     - 15

Leakage is the same at idle and under load and takes the largest share.
Synthesis maps to RVT and LVT only, and flops and clock cells are RVT. SLVT
enters only where repair after placement needs it, and the requirements cap it
at 35% of cells. That cap is a ceiling, not a target. The flow reports the
SLVT share at each stage.

Full-load and idle power come from the power analysis with the activity of two
testbench runs: the sustained workload, and a run with no events and the wheel
ticking. A script of the project compares the two. Macro power is left out of
the ratio, as the requirement concerns standard cells.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Value
   * - Core clock, frame
     - 1.12 ns, 3 cycles (3.36 ns)
   * - Timer steps
     - 297.6 a microsecond
   * - Minimum RTO
     - 20 us (the budget needs 17.2 us)
   * - Walker lag, timer lateness
     - 16 us (15.5 us derived), 17 us
   * - ACK to retransmit request
     - at most 10 cycles (requirement 11)
   * - Macros
     - 18, 17,292.7 um²
   * - North row width
     - 246.39 um
   * - Die size and cell count
     - 243.972 x 163.89 um (frozen with the RTL); 18,432 cells after synthesis as sign-off counts them (planned size; ceiling 37,000)
   * - Starting utilisation, outline
     - 52%, 1.5:1
   * - RD stage
     - about 0.55 ns of 1.12 ns
   * - EX loop target after placement
     - 0.9 ns
   * - Core skew
     - at most 80 ps
   * - Static IR drop
     - 3% per rail, shared with the chip
   * - Idle standard-cell power
     - at most 15% of full load
   * - SLVT share
     - at most 35% of cells
   * - Setup margins, placement and tree
     - 99 ps and 67 ps, from the measured spread (``flow.rst``)
   * - Hold margins, ports and after the tree
     - 25 ps at the ports (constraints), 21 ps inside

The 1.00 ns speed grade
-----------------------

Release 1.2 is release 1.1's function laid out anew for ``core_clk`` at
1.00 ns (level ``kinghorn_rte_1ghz``, block folder
``flow/blocks/kinghorn_rte_1ghz``, constraints
``constraints/kinghorn_rte_1ghz.sdc``). An 84-byte packet then fits three
1.00 ns slots, 224 Gb/s. The layout drops in for release 1.0's: the same
outline, ports, pin shapes, pin order and power feed points, so that the
chip's floorplan and bumps stay as they are. The pins are placed from a list
that ``scripts/pins_from_def.py`` wrote from r25's DEF, and
``make check-pins`` compares each layout with r25's. The RTL and bench are
release 1.1's, from the patch that make applies to copies. The port budgets
stay absolute, since the parser and the scheduler are no nearer at 1 GHz: the
ACK input path inside the block falls from 560 to 440 ps before uncertainty.

Everything below was derived from r25 read at 1.00 ns, then measured on the
runs of this level (G1-A to G1-G in ``runs/speed_grade_1ghz.rst``).
``scripts/path_classes.tcl`` (``make path-classes``) gives the budget of the
worst path of each class; it reads the clock from the built tree, so it runs
on the tree stage and after.

r25 at 1.00 ns
~~~~~~~~~~~~~~

r25's slow view has a minimum period of 1021.5 ps. Read with the 1.00 ns
constraints at SS on its own extraction, every class of path misses by 15 to
25 ps, because the repair and the leakage recovery leave most paths with
about the same slack at 1.12 ns. All figures in ps; the clock columns are
latencies at the start and end registers, the part of the tree they share,
and what the 5% derates cost on the parts they do not share:

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 10 10 12 10 10 10

   * - Class
     - Slack
     - Launch
     - Capture
     - Shared
     - Uncommon (launch / capture)
     - Derates
     - Cells
     - Wire
   * - ACK in
     - -25.2
     - port
     - 158.8
     - -
     - - / 167.2
     - 8.4
     - 178.8
     - 4.8
   * - Retransmit ready in
     - -20.3
     - port
     - 269.4
     - -
     - - / 283.5
     - 14.2
     - 433.9
     - 13.6
   * - Completion ready in
     - -19.9
     - port
     - 276.5
     - -
     - - / 291.0
     - 14.6
     - 406.5
     - 7.3
   * - Forwarding to merge
     - -21.3
     - 340.7
     - 286.4
     - 268.2
     - 56.3 / 52.6
     - 5.4
     - 914.2
     - 23.8
   * - Merge loop
     - -19.9
     - 339.7
     - 284.1
     - 268.2
     - 55.3 / 50.1
     - 5.3
     - 928.2
     - 5.8
   * - Macro write (address, data)
     - -20.3
     - 337.3
     - 277.5
     - 50.1
     - 271.1 / 244.5
     - 25.8
     - 832.8
     - 50.1
   * - Writeback
     - -20.6
     - 334.2
     - 269.0
     - 82.4
     - 235.9 / 205.4
     - 22.1
     - 862.4
     - 36.8
   * - Wheel (to a gate enable)
     - -21.5
     - 340.9
     - 140.6
     - 158.6
     - 166.1 / 0.1
     - 8.3
     - 739.1
     - 8.7
   * - Macro read
     - +131.2
     - 334.0
     - 288.9
     - 50.1
     - 268.0 / 256.6
     - 26.2
     - 746.3
     - 29.2

Cells include the clock-to-output of the start (a macro's access on the macro
read). Wire is small everywhere: repair buffered the long nets, and the
buffers count as cells. What the clock takes from each path (the launch
latency less the capture latency less the pessimism credit) is where the
classes differ:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Class
     - Clock's part (ps)
     - Why
   * - Forwarding to merge, merge loop
     - 9 to 11
     - both ends in the pipeline gate's branch
   * - Read stage, macro read
     - 21 to 38
     - the macro gates part from the registers at the root
   * - Macro write, writeback
     - 52 to 53
     - as above, and 22 to 26 ps of derates on 205 to 271 ps of uncommon tree
   * - Paths into a gate's enable (wheel, start gate, reset to the queue gates)
     - 124 to 215
     - the gate sits 140 to 230 ps above the registers it drives
   * - ACK in, to the skid gate's enable
     - 172 (before the mean)
     - the port budget counts from the registers' mean arrival
   * - Ready inputs into the queues
     - 54 to 61 (before the mean)
     - as above

Three things stand out:

- The tree is deep. Registers sit 330 ps below the port, and every gate that
  a path ends on sits far above them, so that a path into a gate's enable
  loses the gate's height in the tree.
- The derates cost 22 to 26 ps where the launch and capture clocks part at
  the root; inside the pipeline gate's branch they cost 5 ps.
- The port input paths spend 180 to 440 ps in cells, much of it the hold
  cells that the -25 ps port minimums need: at the fast corner a cell is
  about 2.5 times quicker, so the 40 to 50 ps of hold delay that a port needs
  costs 100 to 150 ps at SS.

Timing budget
~~~~~~~~~~~~~

At SS each class has 1,000 ps less 35 ps of uncertainty, its setup time
(20 to 40 ps at a flop, 50 ps at a macro pin, 75 ps at a gate's enable) and,
for an input, its external delay. The clock's part is set as an aim for the
tree below, and what is left is the budget for cells and wire:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Clock's part, r25 (ps)
     - Clock's part, aim (ps)
     - Cells and wire, r25 (ps)
     - Budget, cells and wire (ps)
   * - ACK in, to the skid gate (440 inside)
     - 172
     - 100
     - 184
     - 230
   * - Ready inputs (500 and 550 inside)
     - 54 to 61
     - 40
     - 414 to 447
     - 400 to 450
   * - Into a gate's enable
     - 124 to 215
     - 120
     - 694 to 785
     - 770
   * - Macro write, writeback
     - 52 to 53
     - 40
     - 883 to 899
     - 875
   * - Forwarding to merge, merge loop
     - 9 to 11
     - 10
     - 934 to 938
     - 915
   * - Read stage
     - 21
     - 20
     - 910
     - 894
   * - Macro read
     - 38
     - 40
     - 776
     - 904

The aims for the clock's part follow from the tree below. With them, the
ports and the gate enables fit the cells that r25 spends; the macro write,
writeback, forwarding and merge paths must spend 10 to 25 ps less than r25
does at 1.12 ns, which repair at the new period and the new floorplan have to
find. No class needs a change of the RTL.

Floorplan
~~~~~~~~~

The pins stay where r25 put them: the ACK port on the west edge, send and
retransmit on the east edge, both within the lowest 33 um, and the rest along
the south edge, with ``core_clk`` in its middle. Every data flow of the block
starts or ends at those pins, so the logic band stays along the south edge,
and the macros stay in one row above it, one column a bank.

What changes is the order in each column. r25 put the state macro (128 bits)
against the band and the bitmap macro (64 bits) above it, so that the bitmap's
read data came down 90 to 126 um over the state macro, and the clock and
control pins of both met at the joint 84 um above the band. The speed grade
puts the bitmap macro against the band (``floorplan(stack)``):

- The bitmap's read data lies at 0 to 18 um and its write data at 19 to 37 um
  above the band, and the joint with the clock, address and enables of both
  macros drops to 42 um above the band. The 18 macro gates sit there, 42 um
  nearer the root, and the macros' clock branch shortens by as much.
- The state macro's read data now comes down 89 to 126 um, and its write data
  50 to 87 um. The read lands on the RD stage's flops in the band, so the
  wire sits in the macro read class, whose budget has the most room (r25
  spends 776 of 904 ps).

Judged at placement with the same netlist, flow and clock model (runs G1-A
against G1-B, the clock tree as in r25; G1-A2 against G1-F, the tree of this
level):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - At placement and after the tree
     - r25's order (G1-A)
     - Bitmap down (G1-B)
     - r25's order (G1-A2)
     - Bitmap down (G1-F)
   * - Global placement WNS, TNS
     - -142 ps, -6.0 ns
     - -165 ps, -10.7 ns
     - -145 ps, -26.7 ns
     - -63 ps, -1.0 ns
   * - Placement repair WNS, SLVT
     - +72 ps, 18.4%
     - +94 ps, 23.8%
     - +78 ps, 17.6%
     - +83 ps, 17.6%
   * - Register latency after the tree (SS)
     - 381 ps
     - 343 ps
     - 267 ps
     - 269 ps
   * - Macro gate latency after the tree
     - 305 ps
     - 250 ps
     - 181 ps
     - 177 ps
   * - WNS after the tree's repair
     - +2.1 ps
     - +0.2 ps
     - +4.9 ps
     - +31.3 ps
   * - Global route wire length
     - 
     - 
     - 363 mm
     - 386 mm

With r25's tree settings the bitmap-down order took 38 ps off the register
latency and 55 ps off the macro gates; with this level's tree, whose leaf
clusters are larger, the two orders build the same latency, and the gain is in
the data: at global placement the worst path improves by 82 ps and the total
negative slack from -26.7 to -1.0 ns, and after the tree's repair the worst
path has 31 ps against 5. The price is 6% more wire, from the state macros'
read buses. Both orders meet timing after routing, where the flow's own
repair evens them out (G1-A2 ends 17 ps better in sign-off setup than G1-F and fails hold by
5.9 ps at sign-off on a scan input, runs/speed_grade_1ghz.rst); the floorplan
is chosen at placement, as the flow's rule says.

Clock tree
~~~~~~~~~~

The aims, from the budget above:

- Insertion delay at most 280 ps at SS (r25: 330 ps, 30% of 1.12 ns; 28% of
  1.00 ns). The gates stand at the root or at their macros, so a shorter tree
  below them brings the gates and the registers closer: with the coarse gates
  at 40 to 140 ps, registers at 280 ps keep the paths into a gate's enable
  within the aim of 120 ps, and the skid gate within 100 ps of the mean.
- Uncommon latency of the worst classes at most 200 ps a side where the clocks
  part at the root (macro write, writeback), so that the derates cost at most
  20 ps; and at most 100 ps a side inside the pipeline gate's branch
  (forwarding, merge, read stage), 10 ps.
- Skew within 80 ps over every ``core_clk`` sink with the macro pins, aiming
  at 50 in the tree builder as before.
- The idle target (15% of full load) keeps the coarse gates at the root.

The design that meets them, in ``flow/blocks/kinghorn_rte_1ghz/clock.tcl``:

- Root at the ``core_clk`` pin in the middle of the south edge. The nine
  coarse gates stand at the pin, the two skid-buffer gates at their edges and
  each macro's gate beside its clock pin, all fixed before the tree is built,
  as in release 1.0.
- Tree cells are the LVT versions of the clock buffers (BUFx4 to BUFx16f). In
  RVT the tree of run G1-B placed registers at 343 ps; the same settings in
  LVT (G1-C) gave 329 ps.
- Leaf buffers drive 32 sinks within 50 um, and trunk buffers stand up to
  120 um apart (r25: 24 sinks, 40 um, 80 um). On G1-C's placement this took
  the registers from 329 to 272 ps, with 272 clock buffers instead of 349,
  and the worst path after the tree from -2.9 to +20.8 ps. Larger clusters
  (40 within 60 um) or longer trunks (160 um) gave 295 to 315 ps, and SLVT
  tree cells with 40-sink clusters 297 ps; those tries, and their reasons,
  are in ``runs/speed_grade_1ghz.rst``.

Measured on the layout of release 1.2 (run G1-H, ``make check-clock`` and
``make path-classes`` on its final database):

- Insertion: 249.5 ps mean at SS over the 4,593 ``core_clk`` sinks with the
  18 macro clock pins (223.3 to 269.6 ps), against the aim of 280 ps and
  r25's 330 ps. Skew 46.2 ps at SS, 33.4 ps typical, 29.7 ps fast; macro
  clock-pin slew 18.2 ps typical.
- Paths into a gate's enable: the clock takes 2 to 37 ps (aim 120; r25 124
  to 215).
- Where the clocks part at the root (macro write, writeback, registers,
  wheel macros): 167 to 205 ps uncommon a side, the derates 17 to 20 ps
  (aims 200 and 20; ``registers`` is 4.6 ps over on its launch side).
- Inside the pipeline gate's branch (forwarding, read stage): 93 to 104 ps a
  side, derates 10 ps (aims 100 and 10).
- The clock's part stays above its aim on the macro write (51 ps against 40)
  and on forwarding (20 against 10); there the repair found the cells
  instead, 788 and 840 ps of cells and wire against budgets of 875 and 915.

Spare cells
~~~~~~~~~~~

Releases 1.0 and 1.1 carry no spares, so release 1.1's change of nine cells
needed new base layers. The speed grade carries clusters of spares,
created with the floorplan (``flow/lib/variant.tcl``), fixed in place, with
``dont_touch`` on every gate, inputs tied to the cluster's own tie cells and
outputs free.

One cluster holds what release 1.1's change took, NOR2, NOR3, two AND5, two
AND3, INV, AND2 and OR2, so that a change of that size fits in one cluster,
and what common changes take:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Cell
     - Count
     - For
   * - NOR2xp33, NOR3xp33, AND2x2, OR2x2
     - 1 each
     - release 1.1's change
   * - AND3x1, AND5x1
     - 2 each
     - release 1.1's change (decodes)
   * - INVx2
     - 2
     - release 1.1's change, and an inverted enable or select
   * - NAND2xp5, XOR2xp5
     - 1 each
     - a gate term, a compare or parity bit
   * - AO22x1
     - 1
     - a 2:1 mux with its select and inverse
   * - BUFx4
     - 1
     - driving a moved or longer net
   * - DFFASRHQNx1
     - 2
     - a register bit, or a bit with its shadow; set and reset tied inactive
   * - TIELO, TIEHI
     - 1 each
     - the cluster's ties

That is 16 cells and two ties a cluster. The flops are the kit's flop with
asynchronous set and reset, which scan does not swap, so they stay off the
chains; their clock pins are on ``core_clk``, so that the tree reaches them
and a change needs no clock wiring. Clusters stand in a grid: two rows of six
over the logic band (40 um apart, 16.5 um between rows), and at four heights
32 um apart above it, one in each channel between macro columns and along the
free corner below the wheel macros. Every point of the core outside the macros
then lies within 35 um of a cluster's middle (Manhattan): an ECO's new net
to a cluster is then at most about 35 um, 7 fF and 1 kohm on M2 by the
setup's layer values, a load that an x1 gate drives. The floorplan check counts the
clusters (at least 32), each cluster's mix, its ties, the free outputs and the
spread, and fails on a planted untied input and a removed cluster
(``tests/cases/floorplan_faults_1ghz.tcl``).

The 32 clusters hold 576 cells (about 2% of the placed cells). They are in
every count that the targets read: the SLVT share (they are RVT), idle power
(the 64 spare flops are clocked, as the always-clocked set of about 110 flops
is), and IR drop.

Stage margins
~~~~~~~~~~~~~

Every stage's margin on this level comes from the flow's rule, measured on
this level against its sign-off extraction (``doc/flow.rst``, Margins by
stage), global route and the ECO included: setup 113, 87, 6 and 17 ps at
placement, after the tree, at global route and in the ECO, and hold 8, 15
and 9 ps after the tree, at global route and in the ECO. The setup values
are the rule's on run G1-G, the hold values the largest optimism measured on
G1-E to G1-G; on G1-H itself every stage passes the flow's check
(``runs/speed_grade_1ghz.rst`` gives each measurement and how the margins
and the clock model moved between runs). Release 1.0 kept 25 and 10 ps at
global route and in the ECO.

Other targets
~~~~~~~~~~~~~

The other targets hold at 1.00 ns as before: hold at every corner with the
-25 ps port minimums, SLVT at most 35% of cells, static IR drop within 3% per
rail with the SRAM estimates, scan shift at 100 MHz through every chain, the
four-state reset check, line rate and ACK to retransmit in cycles (the bench
runs at ``+period_ns=1.00``). ``TIME_INC`` is software's: at 1.00 ns it is
2^32 x 1.00 / 125 = 34,359,738 (``doc/integration.rst``).

The six-bank part
-----------------

The six-bank part ``kinghorn_rte_b6`` is release 1.1's function at
``NUM_BANKS`` = 6 for a port that needs fewer connections: 1,536
connections, ids 1,536 to 2,047 dropped at intake and counted, and
``TIME_INC`` reset to 38,482,907, right for 1.12 ns. Its ports, clocks,
modes, budgets and targets are the block's (``constraints/kinghorn_rte.sdc``
and its shift mode). It is a part of its own, so that a chip can hold it
beside an eight-bank block: make builds it from a copy of ``rtl/`` and
``tb/`` with the 1.1 patch and the part's bench patch
(``parts/kinghorn_rte_b6_bench.patch``), in which ``scripts/part_copy.py``
gives every module and package the prefix ``kinghorn_rte_b6_``, renames the
top to ``kinghorn_rte_b6`` and sets its ``NUM_BANKS`` default to 6.
Synthesis, bench, equivalence and every hand-off view use that copy, and
``make check-chip-top`` elaborates a chip top that holds both parts
(``tests/chip_top/chip_top.sv``). The level is the block folder
``flow/blocks/kinghorn_rte_b6``, with ``signoff/kinghorn_rte_b6.toml``.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis of the part (run B1) gave 18,728 cells, 4,612 of them
registers, and 2,251 um2 of cells beside the 13,079.2 um2 of the 14 macros.
The estimate was 18,000: 18,450 at eight banks, less two legs of the bank
mux and two banks' control. At six banks intake takes an id's bank and row
as the remainder and quotient of a division by six, where eight banks take
both from the id's bits, and that divider costs more than the two legs
save: the part has 278 cells more than the eight-bank block, 4% over the
estimate. We kept the count as synthesised.

The outline is the specification's 1.5:1 rectangle at 52%: cells, taps and
macros over the core, from that synthesis. It is frozen in the level's setup
(``floorplan(core_size)``) by commit b448415:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Note
   * - Core
     - 212.922 x 141.750 um
     - 30,181.7 um2, 1.502:1
   * - Die
     - 217.242 x 146.070 um
     - 2.16 um margin
   * - Die area
     - 31,732.5 um2
     - within the locked 30,000 to 32,700
   * - Utilisation at the floorplan
     - 52.4%
     - 52.0% without the 546 spare cells

Floorplan
~~~~~~~~~

A bank column (state macro 84 um under bitmap macro 42 um) is 126 um tall
in a 141.75 um core, so a row of columns over a south band leaves no band.
The logic band runs north to south in the middle of the core instead, with
three bank columns on each side, top-aligned, over a strip along the south
edge about 15 um tall:

- West of the band, banks 0 and 1 are a mirrored pair facing a shared pin
  channel, and bank 2 faces the band. East of it, bank 3 faces the band, and
  banks 4 and 5 are a mirrored pair with their own channel.
- The wheel macros stand against the east edge, top-aligned, with their
  pins to the west across a channel of their own, beside the wheel logic.
- Every channel is 18.04 um (``floorplan(channel_min)`` rounded to sites),
  which leaves a band 43.3 um wide (70.6 to 113.9 um).
- Each state macro is flipped about the horizontal axis, so that its read
  data, in the lower half of its pin edge, lies 57 to 100 um above the
  core's bottom edge, around the middle; the bitmap macro above it is
  unflipped, with its read data next to the joint. The floorplan check holds these orientations.
- The ACK pins stand on the west edge and the send and retransmit pins on
  the east edge, below the wheel macros' height. The completion, AHB,
  clock, reset and scan pins stand along the south edge under the band and
  30 um to either side, with ``core_clk`` near the band's middle.

The farthest bank's read data comes about 75 um to the band's middle. The
ACK records cross about 70 um of macros and channels to the skid buffers at
the band's west edge, and the send records about 100 um, the wheel's
channel included, to its east edge, on M5 and M6 over the macros (no cell
stands over a macro). The script finds macros by master and bank index, and the
channels and band from the macros' sizes.

Spare cells
~~~~~~~~~~~

The clusters are release 1.2's with the changes that release 1.3's record
asked for: a third OR-type gate (OR3x1, beside OR2 and AO22), and a buffer
on the synchronised core reset in every cluster (the net that the reset
synchroniser's bypass gate drives, active low), with its output free, so
that a change takes the reset from that buffer's pin on M1 and ``core_rst``
from the cluster's inverter. The two spare flops of a cluster are clocked
behind the cluster's own clock gate (ICGx1), whose enable and test enable
sit on the cluster's low tie, so that they draw no clock power; a metal
change ties the enable high. The flow's gate, the clock report and the skew
check count those flops apart as unclocked by design. Clusters stand in
rows 23.5 um apart, one in each free stretch of a row (channels, band,
south strip) for every 24 um of its width, 34 clusters in all, so that no
point of the core outside the macros lies more than 35 um from a cluster
(25.9 um at most; at 36 um along the rows a point of the band lay 40 um
away).

Walker lateness at six banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With 1,536 connections the catch-up of Lateness by list order takes 3,618
slots in random order (12.2 us), 3,106 in id order (10.4 us), 3,874 in pairs
(13.0 us) and 6,178 grouped by bank (20.8 us), the bound for any order, below
the 32 us at which ticks drop. The 16 us bound holds as long as no more than about one step in two
waits for its bank. The part's ``test=workload`` produces the three orders:
every connection fails at its pop (``RETRY_LIMIT`` = 0) and is opened and
sent again, so that its filing waits in the start queue as the further step.
The random and id orders are checked against 16 us and the grouped order
against 21 us, and the span of the failures against the slots that the steps
need.

Clock tree
~~~~~~~~~~

The tree is the block's: coarse gates at the ``core_clk`` pin on the south
edge, macro gates beside the macro clock pins, buffers from the kit's RVT
clock buffers, skew bounded at 50 ps in the builder. The root at the south
edge reaches both halves up the band. The clock model before the tree was
r25's for the first run and this part's own tree after it
(``clock(estimate)``).

Power grid
~~~~~~~~~~

The grid is the block's (M5 to M9 straps at the block's pitches, M5 straps
over the macros to their M4 pins). Sign-off feeds each rail at bumps on a
40 um pitch centred on the die, VDD and VSS in a checkerboard, each bump on
the nearest M9 strap of its rail at three points 6 um apart:
``scripts/bump_feeds.py --centre`` writes those points from the floorplan's
DEF into ``signoff/kinghorn_rte_b6.toml``.
