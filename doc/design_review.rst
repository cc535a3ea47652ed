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
       deadlines come from the walker's bucket time (from the wheel time
       since R12).
     - ``test=backpressure``
   * - R8
     - medium
     - After a fabric reset during a debug read, the core's late answer is
       taken for the next AHB write.
     - The core abandons an access whose request falls early and drives
       busy; the fabric side starts no request until ack and busy are low
       and, since a cut request can still be answered late, for seven
       fabric cycles after its reset.
     - ``test=fabric_reset`` (1,920 cut accesses swept across the reset;
       at the 1.12 ns core clock the core's answer is always visible before
       the first new request, so the seven-cycle hold is not exercised; a
       copy without it fails the sweep from a 2.0 ns core clock on)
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

Second review
-------------

A second review of the plan, by reading only, brought six cases. Each was run
against the design as it stood before any change: a directed bench case for
five and a timing check for the reset. The first and third were already
handled and their new tests passed there. The other four failed and were fixed
at the cause.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R11
     - high
     - A relative credit, returned again by an event that does not see the
       DATA records still on their way, is spent twice; PSNs at una + 64 and
       beyond are rejected, and a lost one is never retransmitted.
     - Already handled: every retransmit record carries the send limit, the
       first PSN not to send, since the protocol model's counterexample (R1).
     - ``test=sack_credit`` (two fast retransmits while DATA records wait;
       passed before and after)
   * - R12
     - high
     - A walker held for 1 ms leaves deadlines counted from its old bucket.
       A packet sent at the end of the hold times out 4 us later, then again
       after 5 and 9 us, with backoff.
     - Deadlines count from a wheel time that follows ``now`` within 32 us
       of the walker; ticks beyond that are dropped. A timer never expires
       before its RTO less one bucket.
     - ``test=wheel`` (first timeout 22 us after the send, 4 us before the
       fix)
   * - R13
     - high
     - Backed-off deadlines of more than 16,384 us wrap in 14 bits, equal
       ``now``, and use up the retries within microseconds.
     - Already handled: every RTO, backoff included, is capped at
       ``RTO_MAX`` (at most 8,191 us), and a deadline has passed by the
       signed 14-bit compare.
     - ``test=wheel`` (base 4,096 us: timeouts 4,097 us, then 8,190 to
       8,192 us apart; passed before and after)
   * - R14
     - high
     - The reset synchronisers assert asynchronously into synchronous
       resets, so a word can be half cleared, flops can go metastable, and
       a closing clock gate can leave flops unreset.
     - The synchroniser's output passes two plain flops before it is
       distributed; both edges are clocked, and the gates of every register
       with a reset open under it. The domain then enters reset on the third
       edge after the pin falls; the specification states what an access
       reaching it on the first two edges does.
     - ``make check-reset`` (983 registers followed a reset pin within a
       cycle before the fix, none after) and ``make check-reset-detects``
   * - R15
     - medium
     - A fabric reset under a standing write clears the crossing's payload
       while the core may be taking it, so a live configuration register
       can be written with a mixed word.
     - Address, write flag and write data have no reset and load only as a
       request starts; a cut write takes effect whole or not at all.
     - ``test=fabric_reset`` (30 cut writes; the payload assertion of
       ``tb/bench.f`` fired 15 times before the fix)
   * - R16
     - high
     - A connection filed 1,000 us ahead whose RTO falls to 20 us keeps its
       far bucket, and a lost packet times out hundreds of buckets late.
     - No connection is filed more than the floor ``max(min(RTO_MIN,
       RTO_MAX), 1)`` ahead, so every later deadline lies at or beyond its
       bucket.
     - ``test=wheel`` (timeout 20 us after the loss; 169 us before the fix)

The payload assertion reaches inside the block, which the sign-off bench does
not allow, so it runs in ``tests/run_bench.sh`` and the simulator's runs and
not in sign-off's bench, coverage or mutant runs.

Release 1.3
-----------

Release 1.3's change and the findings carried into it, each with the test or
run that covers it or the reason it stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R17
     - high
     - The 1.00 ns part (release 1.2) resets ``TIME_INC`` to the 1.12 ns
       value, so from reset until software writes it the time base runs
       12% fast: ``send_time`` leaves the block 12% fast, RTT samples read
       long and timers expire early.
     - Release 1.3 resets ``TIME_INC`` to 34,359,738 on the 1.00 ns part
       (twelve bits), by rewiring spare cells on the released layout.
       Releases 1.0 and 1.1 keep 38,482,907, and software still writes
       the register on every board.
     - ``test=time_base`` (never writes ``TIME_INC``; ``send_time`` exact
       at every cycle, ``NOW``, and two timeouts to their bucket, all from
       the cycles since reset); the ``TIME_INC`` read after every core
       reset in every run; the planted faults ``eco2_bit_left`` and
       ``eco2_bit_inverted`` (sign-off ``faults``); sign-off ``equiv`` and
       ``rtl``; ``make lec ECO=eco2`` (the released netlist against the
       new RTL differs at ``send_time[0]``)
   * - R18
     - high
     - An AND gate for a bit that now resets to 0 needs the low-active
       core reset, which ``u_regs`` does not have. Taking it from
       ``core_held_n`` would assert asynchronously into a synchronous
       register.
     - The change takes ``core_rst`` from a net of its distribution tree
       through a spare buffer, and each cluster's spare inverter makes the
       low-active level; the ECO script checks that the tap carries
       ``core_rst`` before it edits.
     - ``make check-reset ECO=eco2`` on the ECO netlist (16 endpoints, all
       inside the synchronisers or masked outputs) and
       ``make check-reset-detects``; the cone check of
       ``eco/kinghorn_rte_1ghz_eco2.tcl``
   * - R19
     - high
     - An ECO level rebuilds its start from the released list, which at the
       speed grade would lay out release 1.0's RTL again, without the 1.1
       change, over the grade's folder; the level's patch could also land
       on 1.0's files.
     - The grade's patch applies first, the start is built from the
       grade's own patched list and must match G1-H's DEF by MD5 before the
       ECO stage touches it, and every patch applies with no fuzz.
     - ``make final ECO=eco2 DESIGN=kinghorn_rte_1ghz`` (MD5 check);
       ``make check-patch-order`` (2 of 8 hunks fail on 1.0's files), in CI
   * - R20
     - high
     - A metal-only change is claimed, but the router moves neighbouring
       wires whatever their status, and a rerouted net's old wires on upper
       layers change those masks too.
     - Every untouched net is held as special wiring while the touched nets
       are routed, and the reset tap was chosen among nets with no wire
       above M4 (a first tap with wires on M5 and M6 changed those layers).
     - sign-off ``frozen`` (base layers, placement, clock tree, and V4 to
       M9 unchanged; 0 cells added, removed, moved or resized; 33 nets
       rerouted); ``scripts/def_layers.py`` in the ECO stage (masks M1 to
       M4 and V1 to V3)
   * - R21
     - medium
     - The new gates land on the AHB write data into ``u_regs``, bounded at
       1.00 ns, and the reset tap loads the core reset tree; G1-H signs off
       at +9.3 ps setup and +7.1 ps hold, and metal allows no repair but
       another choice of spares.
     - The plan is timed before routing, and the spares were chosen by
       strength for the weakest drivers: bit 22 on the AND2 and bit 16 on
       the AO22. With bit 22 on an AND3 it read 6.2 ps; the chosen plan's
       thinnest changed endpoint reads 35.5 ps on the flow's extraction.
     - ``scripts/eco_timing.tcl``, planned and routed, both modes, against
       the ECO stage's margins; sign-off ``slack``
   * - R22
     - low
     - ``make check-library DESIGN=kinghorn_rte_1ghz`` reports the grade's
       period, 1000 ps, in two generic files, where it is the ps-per-ns
       factor.
     - The library check leaves out figures that are powers of ten.
     - ``make check-library`` at every level, in CI; ``make
       check-library-detects``
   * - R23
     - medium
     - Release 1.2's open items: the thin ACK input margin, the idle ratio
       with 64 clocked spare flops, the margin rule that did not settle, the
       tree trials' script not kept, and the plan written alongside the
       runs.
     - Kept as open items; the metal-only change leaves each as it was.
     - sign-off ``slack`` on the ECO layout (setup +9.3 ps, hold +7.1 ps as
       on G1-H); ``make power-ratio ECO=eco2``; README open items
   * - R24
     - medium
     - The mean arrival of ``fab_clk``, which the chip balances its side of
       the AHB port to, is quoted from sign-off and not measured by an own
       check.
     - ``make check-clock`` reports every clock's mean arrival over its
       sinks, ``fab_clk``'s included (reported, not judged: the
       requirements bound only the core skew).
     - ``make check-clock`` at each level: 77.2 / 54.2 / 41.6 ps at SS /
       TT / FF on r25, 73.0 / 53.1 / 42.6 ps on release 1.3's layout;
       sign-off ``clocks``
   * - R25
     - low
     - A floorplan check that clashed with the setup's new clock array
       stopped the own checks on r25; it was mended before the release run.
     - Mended (be31be2).
     - CI runs the floorplan check at the released level and at each speed
       grade (``make ci-flow``, ``make ci-grade``)
   * - R26
     - medium
     - The stage-margin spread moves from run to run (placement mean plus
       three deviations 90 to 110 ps over r21 to r24), and releases 1.0 and
       1.1 use the pool of r21 to r23.
     - Open; the speed grade derives its own margins by the flow's rule.
     - ``make check-margins`` on each layout

Six-bank part
-------------

The review of the six-bank part's plan (L1 to L3) and the findings of its
runs, each with the test or run that covers it or the reason it stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - medium
     - The plan's fallback floorplan, one north row with the bitmap macros
       two-high, is 165 um of macros needing five pin channels: at 18 um
       each that is 240 to 255 um against a 212 um core. It fits only with
       routing-only channels of about 9 um and no placeable row beside the
       clock pins, and the outline is fixed by 52% before the band is
       judged.
     - No fallback is named. The central band is placed on the 52% outline
       right after the first synthesis and judged from placed paths,
       congestion and the picture before anything else builds on it; any
       redesign stays inside that outline.
     - Run B1 in ``runs/six_bank_part.rst``: path classes at placement
       (``make path-classes CHECK_STAGE=place``, worst +75.0 ps), global
       routing of the placement (no overflow, tightest 121% at the band's
       edge) and the picture, recorded before the tree
   * - L2
     - medium
     - A chip holding the part beside an eight-bank block compiles two
       different ``rte_regs``, ``rte_intake``, ``rte_bank`` (and
       ``kinghorn_rte``): a duplicate-module error, or one part simulated
       with the other's modules.
     - make builds the part from a generated copy of release 1.1's RTL with
       every module prefixed ``kinghorn_rte_b6_`` and the top
       ``kinghorn_rte_b6`` (``scripts/part_copy.py``); synthesis, bench,
       equivalence and hand-off views use it.
     - ``make check-chip-top`` (a chip top with both parts elaborates with
       no module declared twice) and ``check-chip-top-detects`` (fails with
       the prefix left off), in CI; ``make check-part-names`` and
       ``check-part-names-detects`` on the hand-off netlist, LEF, Liberty,
       SPEF, constraints and GDS
   * - L3
     - low
     - The outline joins the limits at RTL freeze, and this level's RTL is
       frozen before its first synthesis; locked only before release, a
       widened die would pass CI and sign-off unnoticed.
     - The locked limits bound ``die_area_um2`` now to the range that 52%
       gives for the plan's cell-area estimate, and take the frozen figure
       before release.
     - Sign-off ``goals`` on the level (31,732.5 um2 within 30,000 to
       32,700); ``make check-floorplan`` (52.4% at the floorplan). The exact
       figure is not yet in the locked limits; it joins them before
       release 1.4.
   * - B1
     - high
     - The tree stage took the spare clock gates for the design's coarse
       gates and moved them to the ``core_clk`` pin, out of their clusters.
     - The library's ``clock_gates`` leaves spare gates out.
     - ``make check-floorplan`` at the final stage: a cluster must stand as
       one run on one row; the planted fault moves a spare gate 30 um
       (``tests/cases/floorplan_faults_b6.tcl``)
   * - B2
     - medium
     - The spare flops behind gates that are off have no clock, which the
       flow's gate, the clock report and the skew check took for faults
       (or a latency of minus infinity).
     - Each counts them apart, only where the setup names a spare clock
       gate, and only spare cells.
     - ``make check-clock`` (68 spare flops counted apart); sign-off
       ``constrained`` and ``clocks`` pass on the same layout
   * - B3
     - medium
     - Timing-driven placement rebuffers the reset net with inverter pairs,
       so a reset tap no longer sits on the synchroniser's net itself.
     - The floorplan check traces the tap through buffers and pairs of
       inverters to the bypass gate's output.
     - ``make check-floorplan``; the planted fault moves a tap onto its
       cluster's low tie
   * - B4
     - medium
     - Release 1.0's clock model (ACK skid-buffer gate 211.6 ps) put hold
       cells on the ACK inputs for a clock about 100 ps earlier than this
       part's tree gives; the ACK path then missed by 1.2 ps after the tree
       (B1).
     - The part's clock model comes from its own tree (B2 on).
     - Sign-off ``slack`` on B3; ``make check-hold-cells``
   * - B5
     - medium
     - At six banks the released bench's ids sit in the low banks (a stride
       of three reaches two of six), its capacity is 2,048, and ids of 1,536
       and above are neither sent nor counted.
     - The part's bench patch (``parts/kinghorn_rte_b6_bench.patch``)
       builds the model at 1,536, spreads ids over every bank, sends every
       record type and ACKs above the capacity in every run, and checks
       ``ID_REJECTED`` against the model.
     - The twelve sign-off runs of the level (sign-off ``bench``,
       ``coverage``, ``mutants`` in S26)
   * - B6
     - medium
     - Software tells the parts apart by a debug read of id 1,536; a read
       that moved a counter would upset a driver's statistics.
     - The bench probes ids 1,536 and 2,047 and reads every counter before
       and after.
     - ``test=registers``, ``test=idle`` and the end of ``test=workload``;
       a scratch RTL whose read counts fails ``test=idle``
   * - B7
     - medium
     - After the two-cycle reset of ``test=core_reset`` the released bench's
       own microsecond count comes out 2^21 too high.
     - The part's bench takes ``send_time`` as it stands from the reset
       until four edges after its release, and checks the count and ``NOW``
       after each of the three core resets.
     - ``test=core_reset`` of the level; the old counting line fails it
       (16,777,216 units five cycles after the reset)
   * - B8
     - medium
     - The walker's catch-up at six banks (plan: 3,604 slots, 12.1 us) is
       the case that nears the 16 us bound.
     - ``test=workload`` files all 1,536 timers in one bucket and checks
       ``LAG_MAX`` at 4 to 16 us, then makes every connection fail at its
       pop and file again from the start queue, once in random order and
       once grouped by bank.
     - ``test=workload``: 11 us against 16 (plan 12.1 us) and 20 us against
       21, the bound for any order (plan 20.8 us; the bound was 31 us until
       row M1), each with its span of failures checked; a scratch
       RTL without the start queue's priority fails both spans. The second
       kind of further step (a second pop) is not produced

Walker lateness by list order
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - medium
     - The 16 us bound was stated for a bucket spread over the banks, and
       the plan's count of bank waits assumed random banks. A list in id
       order was once read at 17 us on the part, the worst catch-up had
       never run at eight banks, and a list can hold every bank while
       keeping connections of one bank next to each other.
     - The plan derives the catch-up for each order at both sizes from a
       timer-slot trace, and the interface specification states the
       condition of the 16 us bound in bank waits (one step in seven at
       2,048 connections, one in two at 1,536) and the bound for any order
       (28 us and 21 us).
     - The part's ``test=workload``: random, id order and grouped, held to
       16, 16 and 21 us. ``make walker-lag``: the same orders and pairs of
       one bank on release 1.1's engine at eight banks (1.12 and 1.00 ns)
       and on the part, with the trace (``runs/release_1.4.rst``). Pairs
       read 17 us at eight banks and 1.12 ns, so the old wording was not met
       by releases 1.0 and 1.1. The 17 us id-order reading of the part was
       not reproduced (10 us)

Faults found after release 1.4
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - high
     - A core-domain read that the core takes on the first or second edge
       after ``core_rst_n`` falls must end OKAY with the value from before
       the reset, or ERROR. The core reset cleared the held answer
       (``rdata_q``, ``err_q``) and the acknowledge one or two cycles after
       the take, before the fabric read them under its synchronised
       acknowledge: the read ended OKAY with 0, and a cut read of an
       unmapped address OKAY.
     - The answer has no reset and loads only when an access is taken
       outside the reset; the reset lets the acknowledge fall with the
       request but never raises it, so the core neither clears nor takes
       again an access whose answer is still crossing (release 1.5).
     - ``test=core_reset``: reads of ``INIT_SRTT`` and ``SEND_APPLIED`` and
       of unmapped addresses cut by resets 3 to 11 ns after the address
       phase, low over 8 edges or over one; each ends ERROR or OKAY with the
       old value, and both outcomes must occur. The planted fault that
       restores the reset fails it at every shipping level (sign-off
       ``faults``). The acknowledge's part is not told apart by any run:
       without it a read retaken after a short reset ends ERROR, which the
       rule allows; it guards the crossing against a retake while the
       fabric is still reading, which simulation cannot show.
   * - F2
     - high
     - A timer that a write lowering ``F`` leaves in its coarse bucket must
       fire at that bucket's cascade. Filed up to ``F`` (8,191 us) ahead, its
       deadline could lie more than half the wheel behind ``W`` at the
       cascade, read as ahead, and the timer fired 8,191 us late.
     - No connection is filed more than ``min(F, 8160)`` ahead of ``B``: the
       stored floor stops at 8,160 us (release 1.5, ``doc/plan.rst``).
     - ``test=wheel``: ``RTO_MIN = RTO_MAX`` = 8,191, a timer filed at the
       first microsecond of a coarse bucket, ``RTO_MAX`` lowered to 20 with
       the walker held until ``LAG_MAX`` reads 32, and to 0 with a 16 us
       hold; each must time out within 35 us of its cascade. The planted
       fault without the limit fails it at every shipping level. The
       corner with no margin (filing at ``W[7:0]`` = 32, a floor of 1 and a
       lag of 32, 8,191 us behind) is not run.
