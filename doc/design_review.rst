Kinghorn-RTE design review
==========================

The architecture plan was reviewed before design work by reviewers who had only
the requirements and the plan. Each finding below came with a failing case and
was checked against the plan, which was changed as given. The last column names
the test or run in this project that covers it. Bench runs are named as
sign-off runs them (``test=NAME``); the scripts are make targets.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Credit of cwnd minus in flight with no cap lets slow start and SACKed
       packets push PSNs past una + 63, which then have no bitmap bit.
     - cwnd at most 64; credit = min(cwnd - in flight, 64 - (next - una)),
       floored at 0; DATA at or beyond una + 64 rejected and counted. The
       protocol model then showed that a credit read from the record's
       moment can still pass the window while DATA records wait, so records
       carry a send limit as well.
     - ``test=sack_credit`` (slow start past 64, SACK-heavy flow, record at
       una + 64); ``make model`` (``rte_protocol.m``)
   * - R2
     - high
     - A 2 us minimum RTO over 2,048 connections needs two timer steps a
       frame against one; sends stall at about 500 permille.
     - Minimum RTO derived from the timer-slot budget: at least 20 us. Start
       queue and walker priority and the lateness bound are specified.
     - ``test=workload`` (all 2,048 connections at the 20 us minimum; line
       rate and largest timer lateness printed)
   * - R3
     - high
     - A stale deadline fires a spurious timeout in request/response traffic;
       a backed-off timer fires only at its far bucket.
     - DATA that finds nothing outstanding sets the deadline; no connection
       is filed beyond its base RTO.
     - ``test=timers`` (sends just before a stale deadline; backoff then
       recovery within one base RTO plus one bucket)
   * - R4
     - high
     - cwnd written in both EX and WB loses an update for timeout, DATA and
       ACK in consecutive slots.
     - One writing stage per field; EX never reads a WB field.
     - ``make model`` (``rte_pipeline.m``); ``test=same_conn``
   * - R5
     - high
     - Two DATA records on an idle timer both enter the start queue; the
       second filing links the connection to itself.
     - DATA moves the timer from idle to queued in EX; filing takes only a
       queued connection.
     - ``make model`` (``rte_pipeline.m``); ``test=same_conn`` (two and
       three DATA records in consecutive frames, then a walk of the bucket)
   * - R6
     - medium
     - At 7 banks, row = id div 7 passes 255 and id 1,792 overwrites
       connection 0.
     - Capacity 256 x ``NUM_BANKS``; ids at or above it rejected and counted.
     - ``tests/run_bench.sh banks7`` (outside the sign-off bench)
   * - R7
     - high
     - A long ``cpl_ready`` stall stops the walker and then all sends;
       deadlines taken from the time base alias after a 2 ms lag.
     - A blocked walker gives its timer slot to filings and debug reads;
       deadlines come from the walker's bucket time.
     - ``test=backpressure``
   * - R8
     - medium
     - After a fabric reset during a debug read, the core's late answer is
       taken for the next AHB write.
     - The core abandons an access whose request falls early and drives
       busy; the fabric side starts no request until ack and busy are low
       and, since a cut request can still be answered late, for seven
       fabric cycles after its reset.
     - ``test=fabric_reset`` (the late answer that the seven-cycle hold
       guards against is not produced by the bench's timings)
   * - R9
     - medium
     - The outline's utilisation measure was not named, and 12 to 15 um
       channels cannot hold tapped rows.
     - Utilisation is (cells + taps + macros) / core area; channels are at
       least 18 um and tapped, or blocked; outline from the first synthesis.
     - ``make check-floorplan`` in CI; placement runs in ``runs/``
   * - R10
     - medium
     - Macro clock pins 127 um above the logic band break clock-pin slew and
       skew.
     - Clock and hold buffers in placeable rows beside the macro pins;
       orientation puts the state read data toward the logic band.
     - ``runs/clock_tree.rst`` and ``make check-clock`` (skew over all
       ``core_clk`` sinks with the macro pins, macro pin slew); sign-off
       ``clocks`` and hold at the fast corner
