Kinghorn-RTE interface specification
====================================

Kinghorn-RTE keeps the reliable-transport state of one 200 Gb/s NIC port. The
transmit scheduler reports every packet it sends, the receive parser hands over
every acknowledgment, and the engine answers with retransmit requests and send
credit toward the scheduler and with completions toward the host queues. A
two-level timing wheel times out connections whose packets stay unacknowledged.
This document fixes everything that can be seen at the ports and registers. It
is the reference for the testbench and the reference model.

Sizes and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``core_clk``
     - 1.12 ns (893 MHz) for the eight-bank block of releases 1.0, 1.1 and 1.5
       and for the six-bank part, 1.00 ns (1 GHz) for the speed grade of
       releases 1.2, 1.3 and 1.5; all event ports are on it. A part may
       run on any slower clock up to 4.0 ns, with ``TIME_INC`` set for it (the
       settle count after a fabric reset covers no slower one); rates and lag
       bounds in us are for the part's own clock
   * - Fabric clock ``fab_clk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``; the AHB-Lite port is on it
   * - ``NUM_BANKS`` (top parameter)
     - 8 (6 to 8 allowed); capacity is 256 x ``NUM_BANKS`` connections (2,048 at 8)
   * - Connection id
     - 11 bits in every record; bank = id mod ``NUM_BANKS``, row = id div ``NUM_BANKS``
   * - Packet sequence number (PSN)
     - 24 bits, modulo 2^24
   * - Time base unit
     - 125 ns; ``send_time`` counts units modulo 2^24
   * - Timer bucket
     - 1 us (8 units); deadlines are kept in us modulo 2^14 (16.384 ms)
   * - Window
     - 64 packets: at most 64 PSNs from ``una`` are tracked

Ports
-----

Every interface on ``core_clk`` is valid/ready: a transfer happens on a rising
edge where both are high. ``valid`` and the data never depend on ``ready`` in the
same cycle, and once ``valid`` is raised the engine's outputs hold valid and data
until the transfer. Inputs are held to the same rule. Scan ports exist in the RTL
and are connected when the chains are stitched.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``ack_valid``, ``ack_ready``, ``ack_data``
     - in, out, in
     - 1, 1, 128
     - west
     - ACK records from the receive parser
   * - ``send_valid``, ``send_ready``, ``send_data``
     - in, out, in
     - 1, 1, 64
     - east
     - send records from the transmit scheduler
   * - ``send_time``
     - out
     - 24
     - east
     - the time base in 125 ns units, for stamping packets; ACKs echo it
   * - ``rtx_valid``, ``rtx_ready``, ``rtx_data``
     - out, in, out
     - 1, 1, 64
     - east
     - retransmit requests and credit messages to the transmit scheduler
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 64
     - south
     - completions to the host queues
   * - ``ahb_*``
     - 
     - 
     - south
     - AHB-Lite slave on ``fab_clk``: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready`` in; ``hrdata[31:0]``, ``hreadyout``,
       ``hresp`` out
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - south
     - core clock; core reset, active low, asynchronous assertion
   * - ``fab_clk``, ``fab_rst_n``
     - in
     - 1, 1
     - south
     - fabric clock; fabric reset, active low, asynchronous assertion
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - south
     - scan shift enable (also the clock gates' test enable); scan mode (takes
       the reset synchronisers' outputs from the reset pins). Both 0 in
       functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - scan chains: 0 to 6 in the ``core_clk`` domain, 7 in the ``fab_clk``
       domain. ``scan_out`` is 0 in the RTL

Records
-------

Bits not listed are reserved: the engine ignores them on input and drives 0 on
output.

Send record (``send_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 0 DATA, 1 OPEN, 2 CLOSE, 3 reserved (rejected and counted as a send reject)
   * - 58:48
     - conn
     - connection id
   * - 23:0
     - psn
     - DATA: the PSN sent; OPEN: the first PSN of the connection; CLOSE: ignored

ACK record (``ack_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:64
     - sack
     - selective-ack bitmap: bit j set means PSN cum + 1 + j was received
   * - 58:48
     - conn
     - connection id
   * - 47:24
     - echo
     - the ``send_time`` value stamped into the packet that caused this ACK
   * - 23:0
     - cum
     - cumulative PSN: every PSN before cum was received, and cum was not

Retransmit record (``rtx_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 0 fast retransmit, 1 timeout retransmit, 2 credit only
   * - 58:48
     - conn
     - connection id
   * - 47:40
     - limit
     - low 8 bits of the first PSN that must not be sent yet (see `Send credit`_)
   * - 38:32
     - credit
     - send credit, 0 to 64 (see `Send credit`_)
   * - 23:0
     - psn
     - the PSN to send again; for credit only, the connection's ``una``

Completion record (``cpl_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 0 acknowledged, 1 connection failed
   * - 58:48
     - conn
     - connection id
   * - 38:32
     - count
     - acknowledged: packets newly acknowledged cumulatively (1 to 64); failed: 0
   * - 23:0
     - una
     - the new cumulative PSN (acknowledged); the oldest unacknowledged PSN (failed)

Connection state
----------------

Each connection has a 128-bit state word in its bank's 256x128 macro and a
64-bit outstanding-packet bitmap in the bank's 256x64 macro, at the same row.
Bit i of the bitmap is set while PSN ``una + i`` has been sent and is neither
cumulatively nor selectively acknowledged. The debug read returns both words.
After the initialisation sweep every word is zero, which is a closed connection
with an idle timer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Width
     - Meaning
     - Written in
   * - 23:0
     - ``una``
     - 24
     - oldest unacknowledged PSN
     - EX
   * - 30:24
     - ``next_off``
     - 7
     - next new PSN minus ``una``, 0 to 64
     - EX
   * - 31
     - ``open``
     - 1
     - connection open
     - EX
   * - 47:32
     - ``srtt``
     - 16
     - smoothed RTT in 125 ns units
     - EX
   * - 63:48
     - ``rttvar``
     - 16
     - RTT variance in 125 ns units
     - EX
   * - 77:64
     - ``deadline``
     - 14
     - timer deadline in us, modulo 2^14
     - EX
   * - 80:78
     - ``backoff``
     - 3
     - consecutive timeouts, 0 to 7
     - EX
   * - 82:81
     - ``tstate``
     - 2
     - timer state: 0 idle, 1 queued, 2 filed
     - EX
   * - 94:83
     - ``link``
     - 12
     - next connection in the same wheel bucket: bit 94 valid, 93:83 id
     - WB
   * - 101:95
     - ``cwnd``
     - 7
     - congestion window in packets, 1 to 64
     - WB
   * - 108:102
     - ``ssthresh``
     - 7
     - slow-start threshold in packets, 2 to 64
     - WB
   * - 115:109
     - ``ca_count``
     - 7
     - packets acknowledged in congestion avoidance since cwnd last grew
     - WB
   * - 122:116
     - ``rtx_mark``
     - 7
     - offset from ``una`` below which holes have been retransmitted; 0 outside
       recovery
     - WB
   * - 127:123
     - reserved
     - 5
     - written 0
     - 

Event processing
----------------

Each record taken from a port is one event. Events of one connection are applied
in the order of the frame (see `Intake and order`_), and every event sees the
complete result of every earlier event of that connection. The rules below give
the result of one event. ``W`` is the wheel time in us and ``B`` the walker's
bucket at the moment the event is applied (see `Timing wheel`_), and
``inflight`` is the number of set bits in the bitmap after the event.

Derived values:

- ``rto_base = max(min(max((srtt + 4 * rttvar) >> 3, RTO_MIN), RTO_MAX), 1)`` in
  us, from ``srtt`` and ``rttvar`` as they are before the event. ``RTO_MAX``
  wins over ``RTO_MIN`` when the two cross.
- ``rto(b) = min(rto_base << b, max(RTO_MAX, 1))``, so no RTO exceeds 8,191 us
  and none is 0.
- ``F = max(min(RTO_MIN, RTO_MAX), 1)``, the filing floor: the least value that
  ``rto_base`` can take. ``G = min(F, 8160)``, the filing distance, from
  release 1.5; before it ``G = F``.
- Arithmetic on PSNs is modulo 2^24 and on deadlines modulo 2^14. A deadline
  ``d`` has passed when ``(d - W) mod 2^14`` is 0 or at least 2^13.

A record whose connection id is at or above the capacity is dropped at intake
and counted in ``ID_REJECTED``; it uses up its slot, changes no state and
produces no output.

OPEN
~~~~

``una = psn``, ``next_off = 0``, bitmap 0, ``open = 1``, ``srtt = INIT_SRTT``,
``rttvar = INIT_RTTVAR``, ``backoff = 0``, ``cwnd = INIT_CWND``, ``ssthresh =
64``, ``ca_count = 0``, ``rtx_mark = 0``. ``deadline``, ``tstate`` and ``link``
are kept. An OPEN of an open connection opens it afresh. Counted in
``SEND_APPLIED``.

CLOSE
~~~~~

``open = 0``, ``next_off = 0``, bitmap 0. Everything else, the timer included, is
kept; a filed timer goes idle when the walker reaches it. A CLOSE of a closed
connection changes nothing. Counted in ``SEND_APPLIED``.

DATA
~~~~

With ``off = psn - una``:

- Connection closed, reserved type, ``off >= 64``, or ``off > next_off``: rejected,
  no change, counted in ``SEND_REJECTED``.
- ``off = next_off`` (a new packet): bitmap bit ``off`` set, ``next_off + 1``.
- ``off < next_off`` (the scheduler sent an outstanding packet again): no change
  to the window.

An applied DATA record that finds the bitmap empty before it also restarts the
timer: ``backoff = 0`` and ``deadline = W + rto_base``. If ``tstate`` is idle it
becomes queued and the connection enters the start queue. Counted in
``SEND_APPLIED``. A DATA record produces no output.

ACK
~~~

With ``adv = cum - una``:

- Connection closed or ``adv > next_off``: rejected, no change, no output,
  counted in ``ACK_REJECTED``.
- Otherwise the ACK is applied and counted in ``ACK_APPLIED``:

  1. Window: ``una = cum``, ``next_off = next_off - adv``, bitmap =
     ``(bitmap >> adv) & ~(sack << 1)``, keeping 64 bits.
  2. RTT, only when ``adv > 0``: ``sample = min((t_acc - echo) mod 2^24, 65535)``,
     where ``t_acc`` is the ``send_time`` value driven in the cycle in which the
     ACK was accepted at the port. Then ``err = sample - srtt`` (signed),
     ``srtt = srtt + (err >>> 3)``, ``rttvar = rttvar + ((|err| - rttvar) >>> 2)``,
     with arithmetic shifts that round toward minus infinity, and both results
     clamped to 0 to 65535.
  3. Timer, only when ``adv > 0``: ``backoff = 0``; if the new bitmap is not
     empty, ``deadline = W + rto_base`` (with ``rto_base`` from step 2's inputs,
     that is, before this ACK's sample).
  4. Congestion window, only when ``adv > 0``: if ``cwnd < ssthresh``, ``cwnd =
     min(cwnd + adv, 64)``; otherwise ``ca_count = ca_count + adv`` and, if then
     ``ca_count >= cwnd``, ``ca_count = ca_count - cwnd`` and ``cwnd =
     min(cwnd + 1, 64)``; the sum is formed and compared in 8 bits, and the
     low 7 bits of the result are kept. ``rtx_mark = max(rtx_mark - adv, 0)``.
  5. Loss: let ``recv`` be the bits below ``next_off`` that are clear in the new
     bitmap (selectively acknowledged packets), ``hr`` the highest of them, and
     ``h`` the lowest set bit of the new bitmap at or above ``rtx_mark``. If both
     exist and ``h + 3 <= hr``, the ACK asks a fast retransmit of PSN ``una +
     h``. If ``rtx_mark`` was 0 before this step, the connection enters
     recovery: ``ssthresh = max(inflight >> 1, 2)``, ``cwnd = ssthresh``,
     ``ca_count = 0``. In either case ``rtx_mark = h + 1``. Counted in
     ``RTX_FAST``.
  6. Output: a fast retransmit record if step 5 asked for one; otherwise a
     credit-only record if ``adv > 0``; otherwise none. A completion
     (acknowledged, ``count = adv``, the new ``una``) if ``adv > 0``.

Send credit
~~~~~~~~~~~

Every retransmit record carries ``credit = max(0, min(cwnd - inflight, 64 -
next_off))`` from the state after the event, and ``limit = (una + next_off +
credit) mod 256``. The credit counts from ``una + next_off`` as the event left
them, and DATA records that the scheduler sent before the event may still be on
their way in, so the credit alone can overstate the room. The scheduler sends a
new PSN only while its low 8 bits come before ``limit``, modulo 256; its next PSN
is never more than 64 ahead of ``una``, so the comparison is exact. A DATA record
at ``una + 64`` or later is rejected in any case.

An OPEN produces no record: the scheduler starts a connection with ``INIT_CWND``
packets of credit. An ACK that only selectively acknowledges produces no record
either, so the room it frees is reported with the next cumulative advance, fast
retransmit or timeout. The scheduler must have its DATA record applied before
the packet can be acknowledged; an ACK for a PSN not yet recorded is rejected.

Timer pop
~~~~~~~~~

The walker takes connections off the list of the bucket it walks, one a timer
slot (see `Timing wheel`_). For each popped connection:

- Closed, or bitmap empty: ``tstate`` becomes idle. No output.
- ``deadline`` has passed (a timeout): ``backoff = min(backoff + 1, 7)``.

  - If the new ``backoff`` exceeds ``RETRY_LIMIT``, the connection fails: a
    completion (failed, ``una``), ``open = 0``, ``next_off = 0``, bitmap 0,
    ``tstate`` idle. Counted in ``CONN_FAILED``.
  - Otherwise a timeout retransmit record for PSN ``una``, ``ssthresh =
    max(inflight >> 1, 2)``, ``cwnd = 1``, ``ca_count = 0``, ``rtx_mark = 1``,
    ``deadline = W + rto(backoff)``, and the connection is filed again by the
    filing rule. Counted in ``RTX_TIMEOUT``.

- Otherwise (the deadline has moved later): filed again by the filing rule.

Timing wheel
------------

The time base is a 32-bit phase accumulator that adds ``TIME_INC`` every
``core_clk`` cycle. Each carry out advances ``send_time`` by one 125 ns unit, and
the current time in us, ``now``, is ``send_time[16:3]``. The reset value of
``TIME_INC`` is 2^32 x (core clock period) / 125 ns, rounded, for the part's
clock: 38,482,907 (1.12 ns) in releases 1.0 and 1.1, and 34,359,738 (1.00 ns)
from release 1.3 on the 1.00 ns part. Release 1.2, the first 1.00 ns part,
still resets to 38,482,907. No register tells the parts apart, so software
writes ``TIME_INC`` for the board's clock on every board.

A connection whose timer is filed sits on the singly linked list of one bucket.
The fine wheel has 256 buckets of 1 us (a 256x32 macro) and the coarse wheel 64
buckets of 256 us (a 64x28 macro). A bucket word holds the list head: bit 11
valid, bits 10:0 the connection id, the rest 0. Filing prepends to the list.

Two times drive the wheel. The walker's bucket ``B`` is the bucket that the
walker is emptying or has last emptied. The wheel time ``W`` is the time from
which deadlines are counted. Each step of ``now`` (a tick, once a microsecond)
advances ``W`` by one, unless ``W - B`` is already 32; that tick is dropped.
``W`` therefore equals ``now`` while the walker keeps within 32 us of it, and
never runs ahead of it. Both start at 0 after reset.

The walker walks bucket ``B``: when ``B[7:0]`` is 0 it first empties coarse
bucket ``B[13:8]`` (a cascade), then fine bucket ``B[7:0]``. Emptying a bucket
reads and clears its head, then pops its list one connection a timer slot, each
pop following the popped connection's ``link``. Cascaded connections are popped
by the same rule as any other. When the fine list is empty and ``B`` differs
from ``W``, the walker advances ``B`` by one and walks that bucket; otherwise it
waits for the next tick.

Filing rule. A connection with deadline ``d`` is filed at the target ``T``, with
``a = (d - B) mod 2^14``:

- ``T = d`` if ``d`` has not passed and ``a < G``;
- ``T = B + 1`` if ``d`` has passed (only a filing from the start queue can find
  it so);
- ``T = B + G`` otherwise.

If ``T - B < 256`` the connection goes to fine bucket ``T[7:0]``, otherwise to
coarse bucket ``T[13:8]``. A filing therefore never targets the bucket being
walked, and no connection is filed more than ``G`` ahead of ``B``. ``G`` stops
at 8,160 us, half the wheel less the 32 us lag limit, so that a timer that a
lowered floor keeps in its bucket lies less than half the wheel behind ``W``
at its walk and reads as passed there. A deadline
that a later event sets lies at least ``F`` (so at least ``G``) ahead of the
wheel time, which is never behind ``B``, so a connection always sits in a bucket at or before its
deadline, and a longer deadline is reached by being filed again. A timer fires
at the first pop that finds its deadline passed. With the walker in step (``B =
W`` at the walk) that is the walk of the first bucket at or after its deadline.
When the walker lags, it can be the walk of an earlier bucket, once ``W`` has
reached the deadline.

Walk of a bucket. The walk of bucket ``B`` pops every connection filed in fine
bucket ``B[7:0]`` since that bucket's last walk, and at a cascade also those of
coarse bucket ``B[13:8]``, each once. Each pop takes the outcome that
`Timer pop`_ gives for its own connection, with ``W`` as it stands at that pop.
Which connections of the walk time out, fail, are filed again or go idle, their
``backoff`` and the records they emit are therefore fixed. Only the order of
the pops is free, and with it the order of their records in the retransmit and
completion queues. The one exception is a walk that a tick falls inside: a
connection whose deadline the tick reaches times out in this walk if it is
popped after the tick, and is otherwise filed again and times out at a later
walk.

A deadline counts from ``W``, which never runs ahead of ``now`` and then moves
at most one step a tick. A timer therefore expires no earlier than its RTO less
one bucket after the event that set it: timers have bucket resolution.

Lowered floor. A write to ``RTO_MIN`` or ``RTO_MAX`` that lowers ``F`` acts on
later filings only. A timer filed before the write stays where that filing put
it, at target ``T`` from the filing rule with ``B`` and the old ``G`` of that
filing. It is popped there at the walk of ``T`` if ``T`` is a fine bucket, and
at the cascade of its coarse bucket (the walk of ``T`` with bits 7:0 cleared)
otherwise. A later event that sets a deadline before this walk cannot bring the
timer forward, so it fires at this walk, late by at most the old ``F`` less the
new one. The timeout files it with the new ``F``, so its next firing is on time.
A deadline at or after the walk fires as usual. Releases 1.0 to 1.4 file up
to ``F`` ahead; there a timer kept so, whose old ``F`` less the new one plus
the lag reaches 8,192 us, reads as ahead at that walk, is filed again and
fires about 8,191 us late.

Queued connections (start queue, 16 entries) are filed by the timer slot: a
connection whose ``tstate`` is queued is filed by the filing rule and its
``tstate`` becomes filed; any other is dropped from the queue unchanged.

Timer slot priority, highest first:

1. A filing, when the start queue holds 8 or more entries.
2. A walker step (head read or pop), when its output queues have room.
3. A debug read.
4. A filing.

Lateness. The walker's lag is ``W - B``. It is set by the timer slots that the
walker needs to get back to ``W``. The largest catch-up, with the output queues
accepting and a minimum RTO of 20 us, is a bucket that holds every connection,
each popped and then needing one more step (a filing from the start queue or a
second pop) before the walker is back. A pop or a filing waits a frame (a bank
wait) when the step of the frame before is on another connection of the same
bank. A head read touches no bank. The catch-up then takes two steps a
connection, a head read and a wait for each of the 17 buckets walked, and the
bank waits:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Condition
     - Lag, 2,048 connections
     - Lag, 1,792 connections
     - Lag, 1,536 connections
   * - At most one step in seven (2,048), four (1,792) or two (1,536) waits
       for its bank
     - within 16 us
     - within 16 us
     - within 16 us
   * - Any order
     - within 28 us
     - within 25 us
     - within 21 us

The bound for any order holds because each bank wait needs a pop or a filing
in the frame before, so there are at most as many waits as steps. The figures
are for a core clock of 1.12 ns; at 1.00 ns the same slots take 11% less
time (within 25 us for any order at 2,048 connections). A list in random
bank order waits on about one step in ``NUM_BANKS``, and one in id order
(consecutive ids, so consecutive banks) only on a few steps while the start
queue's filings settle, so both meet the 16 us condition. A list spread over
the banks does not meet it by that alone. One whose neighbours share a bank
two by two waits on one step in four, and one that keeps each bank's
connections together waits on every step, twice on a pop. A timer fires at most the lag plus one bucket
after its deadline, 17 us under the condition. Both bounds lie below the 32 us
at which ticks drop.

A walker that falls further behind (held by a full output queue, or given
more steps than the timer slots can serve) lets the lag reach 32 us and then
drops ticks. Timers filed before then fire late by the dropped ticks as well,
and a deadline set meanwhile still counts from ``W``, so it fires no earlier
than its RTO less one bucket after the event.

Intake and order
----------------

After reset the engine runs in frames of three ``core_clk`` cycles: slot 0 takes
a send record, slot 1 an ACK, slot 2 a timer step. A slot whose source has
nothing waiting is a bubble; slots are not lent to other sources. An event is
admitted in its slot only when every queue it may write has room for it, counting
events already in flight:

- a send record may write the start queue;
- an ACK may write the retransmit queue and the completion queue;
- a timer pop may write either output queue.

A bank reads or writes once a cycle. An event whose slot met, one frame earlier,
an event of another connection in the same bank waits one frame (its slot is a
bubble). The line rate is therefore one send record and one ACK a frame while
consecutive records of one source go to different banks.

The retransmit and completion queues hold 16 entries each and present their
records in the order in which events were applied. An ACK that writes both
queues writes them in the same cycle. An ACK accepted with no contention (its
slot free of stalls and both output queues empty and ready) presents its
retransmit record on ``rtx_valid`` within 10 cycles of the edge on which it was
accepted; the requirement is 11.

Where requests meet:

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Events of one connection in consecutive slots
     - applied in slot order; each sees the previous result
   * - Events of two connections in one bank, same slot of consecutive frames
     - the later waits one frame; order within each source is kept
   * - Send and ACK of one connection in one frame
     - the send first (slot 0), then the ACK (slot 1)
   * - Send and ACK of one connection taken on one edge or on different edges
     - applied in slot order, so a send record waiting behind others can follow
       an ACK taken after it, which then finds its PSN not yet recorded
   * - Several connections due in one bucket
     - popped in a free order; which of them time out, fail, are filed again
       or go idle, and their records, are fixed (see `Timing wheel`_)
   * - A filing and the walker on one wheel macro
     - never the same bucket; both take effect
   * - Configuration write and events in flight
     - each event uses the old or the new value; the order is free
   * - A write that lowers ``F`` and timers already filed
     - each such timer keeps its bucket; a later deadline before that bucket's
       walk fires at the walk, once late (see `Timing wheel`_)
   * - Fabric reset and a core-domain write waiting on the crossing
     - the write takes effect whole or not at all; which is free (see
       `Resets`_)
   * - Counter increment and a counter read
     - the read returns the value before or after the increment
   * - Debug read and events of the same connection
     - the read returns the word as it stood between two events
   * - Start queue full
     - send records wait at the port (``send_ready`` falls when the skid buffer fills)

Registers
---------

AHB-Lite, 32-bit words at word-aligned addresses. ``ID`` and ``STATUS`` are
answered by the fabric side and never wait; every other register is in the core
domain and is reached through the crossing, with wait states.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x4B525445
     - block identity
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0: core ready (reset ended and the initialisation sweep done), as
       synchronised to ``fab_clk``
   * - 0x010
     - ``TIME_INC``
     - RW
     - 38482907 (1.0, 1.1, 1.2, the six-bank part and the 1.12 ns parts of
       1.5); 34359738 (1.3 and the 1.00 ns part of 1.5)
     - time base increment per cycle (units of 125 ns / 2^32)
   * - 0x014
     - ``RTO_MIN``
     - RW
     - 20
     - minimum RTO in us, bits 13:0; a value below 20 is stored as 20, one
       above 16383 as 16383
   * - 0x018
     - ``RTO_MAX``
     - RW
     - 8000
     - maximum RTO in us, bits 12:0; larger values are stored as 8191
   * - 0x01C
     - ``RETRY_LIMIT``
     - RW
     - 6
     - bits 2:0, timeouts in a row before a connection fails; ``backoff``
       stops at 7, so 7 means never
   * - 0x020
     - ``INIT_CWND``
     - RW
     - 10
     - bits 6:0, cwnd after OPEN; 0 is stored as 1, above 64 as 64
   * - 0x024
     - ``INIT_SRTT``
     - RW
     - 800
     - bits 15:0, srtt after OPEN, 125 ns units
   * - 0x028
     - ``INIT_RTTVAR``
     - RW
     - 200
     - bits 15:0, rttvar after OPEN, 125 ns units
   * - 0x100
     - ``SEND_APPLIED``
     - RO
     - 0
     - send records applied
   * - 0x104
     - ``SEND_REJECTED``
     - RO
     - 0
     - send records rejected by the rules of DATA
   * - 0x108
     - ``ACK_APPLIED``
     - RO
     - 0
     - ACKs applied
   * - 0x10C
     - ``ACK_REJECTED``
     - RO
     - 0
     - ACKs rejected
   * - 0x110
     - ``ID_REJECTED``
     - RO
     - 0
     - records of either kind dropped at intake for an id at or above the capacity
   * - 0x114
     - ``RTX_FAST``
     - RO
     - 0
     - fast retransmit records
   * - 0x118
     - ``RTX_TIMEOUT``
     - RO
     - 0
     - timeout retransmit records
   * - 0x11C
     - ``CONN_FAILED``
     - RO
     - 0
     - connections failed after the retry limit
   * - 0x120
     - ``LAG_MAX``
     - RO (1.0), RW (1.1)
     - 0
     - largest walker lag ``W - B`` seen, in us, bits 13:0 (at most 32).
       Release 1.0: only ever rises; a write is ignored (OKAY). Release 1.1:
       a write of any value clears it, and it then holds the largest lag seen
       since that write (see `LAG_MAX in release 1.1`_)
   * - 0x124
     - ``NOW``
     - RO
     - 0
     - ``now`` in us, bits 13:0
   * - 0x128
     - ``WALKER``
     - RO
     - 0
     - the walker's bucket ``B`` in us, bits 13:0
   * - 0x200
     - ``DBG_CONN``
     - RW
     - 0
     - write: start a debug read of connection bits 10:0 (ignored while busy);
       read: bit 31 busy, bit 30 id beyond capacity, bits 10:0 the id
   * - 0x210 to 0x21C
     - ``DBG_STATE0`` to ``3``
     - RO
     - 0
     - the state word of the last debug read, bits 31:0 first
   * - 0x220, 0x224
     - ``DBG_BITMAP0``, ``1``
     - RO
     - 0
     - the bitmap of the last debug read, bits 31:0 first

Counters are 32 bits and wrap. Configuration registers are read back as stored.
The clamps act on the whole written word; other registers keep only their listed
bits.
A debug read of an id beyond the capacity sets bit 30 and returns zeros.

Transfer rules: only word transfers (``hsize`` = 2) to word-aligned addresses
are served. Any other transfer, an unmapped address, and any core-domain access
while the core is in reset or sweeping answers with the two-cycle ERROR response.
IDLE and BUSY transfers answer OKAY with no wait. Bursts are served as single
transfers; ``hburst`` and ``hprot`` are ignored. Writes to read-only registers
are ignored (OKAY).

LAG_MAX in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is the layout as first signed off; release 1.1 is the same layout
changed by its first ECO, which changes this register alone. Every other port,
register and timing is the same in both.

The core samples the lag ``W - B`` in every ``core_clk`` cycle. In 1.0,
``LAG_MAX`` is the largest sample since the core reset. In 1.1, a write of any
value to ``LAG_MAX`` that the core takes restarts it: ``LAG_MAX`` then holds
the largest sample from the core cycle that takes the write on, that cycle's own
sample included. The written data are not used. Reads never change it. Where the
write meets something else on the same register:

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.0
     - Release 1.1
   * - A write in the same core cycle as a lag larger than the stored value
     - ignored; the larger lag is stored
     - the lag of that cycle is stored: the write's own cycle belongs to the
       new interval, so the value is neither 0 nor the old one
   * - A write in a cycle in which the walker does not lag
     - ignored
     - 0 is stored
   * - A write while the core is in reset or sweeping
     - ERROR, ignored
     - ERROR, as for every core-domain access then; nothing is cleared
   * - A write that the core takes on one of the first two ``core_clk`` edges
       after ``core_rst_n`` falls
     - OKAY, ignored
     - OKAY; it restarts the value, and the reset then clears it to 0
   * - A read right after the write (the next access)
     - the value as before, or larger
     - the largest lag from the write's core cycle to the read's: the lag at
       the write or more, and 0 only if the walker did not lag in between
   * - A write while the walker lags
     - ignored
     - the current lag is stored, and the value rises again with the lag
       (at most 32)
   * - After a core reset
     - 0
     - 0
   * - A write that is waiting when the fabric reset falls
     - never answered; ignored
     - never answered; it restarts the value or not, whole or not at all

Resets
------

Each reset acts on its own domain alone. Each reset pin must stay low over at
least one rising edge of its clock. A reset pin asserts asynchronously at
its synchroniser, which masks the domain's handshake outputs at once. The
domain's registers see the reset through two more flops of its clock, so both
edges of the reset that they see are synchronous: they are reset from the third
rising edge after the pin falls, and the clock gate of every register that has
a reset value is open while the reset stands.

``core_rst_n`` low drops every event in flight and every queue entry, returns the
configuration registers, the counters and ``LAG_MAX`` to their reset values
(``LAG_MAX`` to 0 in both releases), and holds
``ack_ready``, ``send_ready``, ``rtx_valid`` and ``cpl_valid`` low from the
moment it falls, so no transfer is taken on the next edge. After it
rises, the core leaves reset on the fourth rising edge of ``core_clk``, and an
initialisation sweep writes zero to every row of every macro (256 cycles, edges
5 to 260). The ports stay closed through the sweep; the first edge that takes a
record is the 262nd rising edge of ``core_clk`` after ``core_rst_n`` rises, and
``STATUS`` bit 0 rises after the sweep. An AHB
access to a core-domain register meanwhile ends with ERROR, including one that
was waiting when the reset fell, unless the core took it on one of the first two
``core_clk`` edges after the fall, before its registers entered reset. Such an
access ends OKAY, or ERROR if the fabric side sees the core leave its ready
state first: an OKAY read returns the value from before the reset, and the
reset then undoes a write. From release 1.5 the core keeps the answer of such
an access, and its acknowledge, through the reset until the fabric has taken
them; in releases 1.0 to 1.4 the reset clears the answer, and a read can end
OKAY with 0, or OKAY for an unmapped address. In release 1.1 a write to
``LAG_MAX`` taken so ends OKAY too, and ``LAG_MAX`` is 0 after the reset.

``fab_rst_n`` low resets the AHB slave only: from the moment it falls
``hreadyout`` is high and ``hresp`` is OKAY, and from the third rising edge of
``fab_clk`` after the fall no transfer is taken. The fabric's master is reset by
the same reset and presents no transfer while it is low; one presented on the
first two edges after the fall may still be taken and carried out in the core.
The core, its configuration and its counters run on. Its release is synchronised inside: the
fabric reset ends on the fourth rising edge of ``fab_clk`` after ``fab_rst_n``
rises, and the first address phase may be sampled on the fifth rising edge,
not earlier. The first core-domain transfer after it is served normally; it is
held with wait states until the crossing is idle. ``ID`` and ``STATUS`` never
wait. An access that was waiting when the fabric reset fell is
never answered, and its late answer from the core is never taken for a later
transfer. A write among them takes effect whole or not at all; which of the two
is free. The address, write flag and write data of a request are kept through
the fabric reset and change only when the next request starts, so the core
never takes a word that the reset has half cleared.

Scan
----

``scan_en`` enables shifting and opens every clock gate; ``scan_mode`` takes the
reset synchronisers' outputs from the reset pins. Chains are stitched after
placement; the RTL drives ``scan_out`` low.
