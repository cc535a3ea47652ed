Kinghorn-RTE integration notes
==============================

Kinghorn-RTE (``kinghorn_rte``) is a hard block of the offload NIC. It keeps
the reliable-transport state of one 200 Gb/s port, and the NIC carries two
copies, one per port. A copy takes ACKs from its port's receive parser and send
records from its port's transmit scheduler, and returns retransmit requests to
the scheduler and completions to the host queues. Software reaches it over a
32-bit AHB-Lite port on the fabric clock.

The behaviour at the ports and registers is specified in the Kinghorn-RTE
interface specification. How the block is built is described in the Kinghorn-RTE
design specification. These notes cover what the chip must provide and may
assume.

Every figure below names the run it comes from. The layout is r25 (commit
014325b), and the sign-off figures are those of S13 on it. The block's own
figures come from the own checks on r25, and those of the hand-off views from
the hand-off check on r25 (``runs/handoff_views.rst``).

Placement of the two copies
---------------------------

The two copies are identical and share no signal. Each is placed with:

- its west edge (ACKs) toward its port's receive parser,
- its east edge (send records, ``send_time``, retransmit requests) toward its
  port's transmit scheduler,
- its south edge (completions, AHB, clocks, resets, scan) toward the host
  queues, the fabric and the port's clock.

The ACK input budget already assumes that the parser is across the die (see
`Pins`_). The block must not be rotated by 90 degrees, because its pins sit on
M4 on the west and east edges and on M5 on the south edge, in the preferred
direction of each layer. The abstract gives no ``SYMMETRY`` statement, so a
tool that honours it places the block only as drawn. A second copy mirrored
to face its port needs the statement in the chip's copy of the LEF. No
mirrored instance has been timed or checked.

The block uses M1 to M7 for its signals and M8 and M9 for its grid over its
whole area. Its abstract obstructs each layer only where the block has metal,
which covers about 92% of the outline on M1 and M2, 61% on M3, 70% on M4, 31%
on M5, 64% on M6, 23% on M7 and 18% on M8 and M9 (r25's LEF). The block was
extracted and timed with nothing above it, so the chip places a routing
blockage over the outline on M1 to M7 and routes its signals around the
block. Room for them must be left between a copy and its neighbours, most of
all along the west and east edges, where 130 and 156 pins arrive.

Pins
----

On the west and east edges the pins sit beside the logic band, in the lowest
35 um or so of each edge (about 25 um of pins on the west and 30 um on the
east, r25's LEF). The meaning of each port is given in the "Ports" section of
the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 8 14 26

   * - Edge
     - Ports
     - Count
     - Layer
     - Clock
     - External delay (max)
   * - West
     - ``ack_valid``, ``ack_data`` in, ``ack_ready`` out
     - 130
     - M4
     - ``core_clk``
     - 560 ps in and out
   * - East
     - ``send_valid``, ``send_data`` in, ``send_ready``, ``send_time`` out
     - 90
     - M4
     - ``core_clk``
     - 450 ps in and out
   * - East
     - ``rtx_ready`` in, ``rtx_valid``, ``rtx_data`` out
     - 66
     - M4
     - ``core_clk``
     - 450 ps in and out
   * - South
     - ``cpl_ready`` in, ``cpl_valid``, ``cpl_data`` out
     - 66
     - M5
     - ``core_clk``
     - 500 ps in and out
   * - South
     - ``ahb_*`` (59 in, 34 out)
     - 93
     - M5
     - ``fab_clk``
     - 1.25 ns in and out
   * - South
     - ``core_clk``, ``core_rst_n``, ``fab_clk``, ``fab_rst_n``
     - 4
     - M5
     - 
     - resets held to 1.12 ns
   * - South
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - M5
     - see `Scan`_
     - 
   * - All
     - 269 in, 198 out
     - 467
     - 
     - 
     - 

The external delays are the chip's share of each cycle. They count from the
mean clock arrival at the block's registers (see `Clocks`_), and the block
closes its part against them. The minimum external delay is -25 ps for all
ports, in the functional and the shift constraints alike. This is the chip's
hold margin at the ports. The block meets hold at every port while the chip
clocks its side of the port up to 25 ps away from the block's mean arrival,
earlier or later. An input may therefore change up to 25 ps before that
arrival, and an output holds its value until 25 ps after it. S13 met hold
with these minimums at every corner, closest at +4.8 ps from ``scan_in[2]``
at FF. A chip register clocked further away needs hold repair on the chip's
side. Data inputs land on a flop near their edge, and outputs leave a flop.

All event ports are valid/ready. During a core reset and the initialisation
sweep that follows it, ``ack_ready``, ``send_ready``, ``rtx_valid`` and
``cpl_valid`` are held low, and the neighbours simply wait.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 1.12 ns (893 MHz)
     - the clock of the copy's 200 Gb/s port. The two copies' core clocks are
       independent of each other
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - the AHB fabric clock, asynchronous to ``core_clk``
   * - Both, in shift mode
     - 10 ns (100 MHz)
     - the tester

Both clocks enter on the south edge. The root of the ``core_clk`` tree sits
there, under the logic band, and the block buffers and gates its tree from
the pin. The chip balances its tree to the block's registers, not to the
pin: the pin is a sink whose insertion delay is the block's own tree, and a
chip register that exchanges data with the block must see its clock within
25 ps of the block's mean arrival (see `Pins`_). The core skew inside the
block is 33.4 ps at SS over all 4,529 ``core_clk`` sinks (own checks on r25,
``make check-clock``).

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 32

   * - Clock
     - Corner
     - Clock tree path in the Liberty, min / max (ps)
     - Mean arrival at the registers (ps)
   * - ``core_clk``
     - SS
     - 259.9 / 309.0
     - 327.7
   * - ``core_clk``
     - TT
     - 183.5 / 217.9
     - 228.6
   * - ``core_clk``
     - FF
     - 139.6 / 167.2
     - 173.6
   * - ``fab_clk``
     - SS
     - 54.7 / 61.1
     - 77.2
   * - ``fab_clk``
     - TT
     - 39.3 / 44.2
     - 54.2
   * - ``fab_clk``
     - FF
     - 30.8 / 34.7
     - 41.6

The Liberty's figures are those of r25's hand-off views, for a rising edge at
the pin with no slew. The mean arrival is the late arrival with the 5% derate
over all sinks, macro clock pins included (own checks on r25,
``make check-clock``, which reports ``fab_clk``'s 109 sinks since release 1.3
and judges only the core skew). On the 1.00 ns layouts ``fab_clk``'s mean is
72.8, 53.0 and 42.5 ps (G1-H) and 73.0, 53.1 and 42.6 ps (release 1.3) at
SS, TT and FF.

The port delays and their 25 ps hold margin count from the register nearest
another mean, which the constraints find through ``at_mean_arrival``. It is
taken over the registers alone, midway between their early and late arrival.
S13 read it as 303.0, 212.2 and 161.7 ps for ``core_clk`` and 69.7, 49.2 and
38.0 ps for ``fab_clk`` at SS, TT and FF. At SS it lies about 25 ps before
the table's mean, as much as the whole hold margin, so the chip balances its
side of the ports to this figure.

The block's setup uncertainty is 35 ps and its hold uncertainty 8 ps. The
jitter of the port clock at the pin must fit within that setup uncertainty. A
source with more jitter needs the block's budgets reopened.

Software sets ``TIME_INC`` to 2^32 x (clock period) / 125 ns, rounded, on
every board, so that ``send_time`` keeps its 125 ns unit. Releases 1.0 and 1.1
are closed at 1.12 ns and are not valid for a faster clock; releases 1.2 and
1.3 are closed at 1.00 ns (`Release 1.2: the 1.00 ns speed grade`_), where
``TIME_INC`` is 34,359,738. The reset value differs by release:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Release
     - ``core_clk``
     - ``TIME_INC`` at reset
   * - 1.0, 1.1
     - 1.12 ns
     - 38,482,907 (the 1.12 ns value)
   * - 1.2
     - 1.00 ns
     - 38,482,907: the time base runs 12% fast until software writes it
   * - 1.3
     - 1.00 ns
     - 34,359,738 (the 1.00 ns value)

A 1.2 part reads the same reset value as a 1.12 ns part, and no register
tells the parts apart, so software writes ``TIME_INC`` for the board's clock
before it enables connections, whatever the release.

Port timing
-----------

The Liberty views give a setup and hold figure at every input and a
clock-to-output delay at every output, all counted from the block's clock
pin. They must be read as follows, or the figures are wrong:

- The clocks are propagated to the block's pins. With an ideal clock the
  timer takes the clock to arrive at the block's registers and starts every
  arc one clock tree path before the pin (about 260 to 309 ps at SS, r25).
- The block's instance is derated like the chip's own cells, 5% each way.
  The clock-to-output arcs are written at the nominal delay, while the setup
  and hold figures already hold the block's derates and the timer derates no
  check. Without the derate the clock-to-output is 5% optimistic both ways,
  up to 33 ps at SS (r25).

Read that way, the views agree with the block's netlist and extraction
within 0.80 ps at every sampled port (3.13 ps before the check read an
output's extreme arrival rather than its worst-slack path, commit 6ea12f1). The
minimum periods agree within 0.18 ps (hand-off check on r25). The sampled
ports give, in ps, for the worse transition, with a sharp clock edge and a
4 fF load:

==============  ==========  ==============  =============  =================  =================
Port            Clock       Setup, SS       Hold, FF       Output, SS late    Output, FF early
==============  ==========  ==============  =============  =================  =================
ack_valid       core_clk    115.0           82.6
ack_data[0]     core_clk    25.2            70.8
ack_data[64]    core_clk    89.3            71.8
ack_ready       core_clk                                   676.8              242.2
send_valid      core_clk    213.0           68.3
send_data[58]   core_clk    18.6            78.7
send_ready      core_clk                                   709.5              259.4
send_time[23]   core_clk                                   688.0              292.8
rtx_ready       core_clk    219.6           79.4
rtx_valid       core_clk                                   659.3              235.6
rtx_data[0]     core_clk                                   574.9              240.0
cpl_ready       core_clk    171.1           74.4
cpl_valid       core_clk                                   601.5              252.3
cpl_data[0]     core_clk                                   560.6              238.7
ahb_hsel        fab_clk     543.4           -25.9
ahb_hwdata[31]  fab_clk     159.8           -31.1
ahb_hreadyout   fab_clk                                    282.4              104.8
ahb_hrdata[0]   fab_clk                                    274.8              112.2
==============  ==========  ==============  =============  =================  =================

At SS the late clock-to-output of ``ack_ready`` comes from the core reset
synchroniser, which masks the handshake outputs. When ``core_rst_n`` falls,
``ack_ready``, ``send_ready``, ``rtx_valid`` and ``cpl_valid`` fall at once
through the synchroniser's clear, a path that no view times. A neighbour
that is not reset with the block takes that fall as asynchronous.

Resets and start-up
-------------------

``core_rst_n`` resets the core domain and ``fab_rst_n`` the AHB slave. Each acts
alone, and they may be asserted and released in any order. Both are active
low. Each asserts asynchronously at its synchroniser, which closes the domain's
handshake outputs at once, and the domain's registers see the reset through two
more flops of its clock:

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 20 20

   * - Pin
     - Domain
     - At once when the pin falls
     - Registers in reset from
     - Registers out of reset on
   * - ``core_rst_n``
     - core, ``core_clk``
     - ``ack_ready``, ``send_ready``, ``rtx_valid``, ``cpl_valid`` low
     - the third rising edge after the fall
     - the fourth rising edge after the rise, then the sweep
   * - ``fab_rst_n``
     - AHB slave, ``fab_clk``
     - ``hreadyout`` high, ``hresp`` OKAY
     - the third rising edge after the fall
     - the fourth rising edge after the rise

Each reset pin must stay low over at least one rising edge of its clock, and
the clock of a domain must run through both edges of its reset.
What the first two edges after a fall still do is stated in the "Resets"
section of the interface specification: the core can still take an AHB
access waiting on the crossing, and the slave a transfer that the fabric
presents. In the Liberty each reset pin has only a setup arc to its clock,
which is the recovery check of the synchroniser's first stage. The release is
synchronised inside, so that check means nothing to the chip (see "Resets"
in the timing constraints), and the chip times both pins as asynchronous
inputs.

Start-up:

1. Start ``core_clk`` and ``fab_clk``.
2. Release ``fab_rst_n`` and ``core_rst_n``.
3. Software polls ``STATUS`` (offset 0x004) until bit 0 reads 1. The core has
   then left reset and finished the initialisation sweep of 256 cycles, about
   0.3 us after ``core_rst_n`` rises. Until then any access to a core-domain
   register ends with an ERROR response, while ``ID`` and ``STATUS`` answer
   normally.
4. Software writes the configuration registers if it needs values other than
   the reset values.

The ports open as soon as the sweep ends, with the reset values of the
configuration. Where other values are needed before the first connection opens,
the host must hold the transmit scheduler back until step 4 is done.

A core reset alone (for example a port reset) clears all connections and
returns the configuration and the counters to their reset values. Software must
wait for ``STATUS`` bit 0 again, rewrite the configuration and reopen the
connections. A fabric reset alone leaves the core, its configuration and its
counters running. The first address phase may be sampled on the fifth rising
``fab_clk`` edge after ``fab_rst_n`` rises, not earlier, and the first
core-domain transfer after it may be held with wait states until the crossing
is idle. ``fab_clk`` may stop while no transfer is under way; the core runs on.

Registers
---------

The block decodes ``ahb_haddr[11:0]``, a window of 4 KB. The fabric gives each
copy a separate 4 KB-aligned window and drives ``ahb_hsel`` from its decoder.
Both copies return the same ``ID``, and software tells them apart by address.
The register map is in the "Registers" section of the interface specification.

- Only word transfers to word-aligned addresses are served. Other sizes and
  unmapped addresses end with ERROR.
- ``ID`` and ``STATUS`` answer without wait states. The other registers sit in
  the core domain and answer after a few ``fab_clk`` cycles of wait states.
- Bursts are served as single transfers.

Timing wheel seen from software
-------------------------------

The timers have bucket resolution and fire late, never early. Software that
reads the wheel's registers or changes the RTO limits must allow for the
following rules of the "Timing wheel" section of the interface
specification:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Register or setting
     - Rule
   * - ``LAG_MAX`` (0x120)
     - The largest walker lag ``W - B`` seen. The lag never exceeds 32 us,
       because a tick that would take it further is dropped, so ``LAG_MAX``
       reads at most 32. With the output queues accepting and the 20 us
       minimum RTO, it stays within 16 us while no more than one timer step
       in seven (2,048 connections; one in four at 1,792, one in two at 1,536)
       waits for its bank, which a bucket filled in random or in id order
       meets, and within 28 us (25 us, 21 us) for any order (see Lateness of
       a timer below).
   * - ``WALKER`` (0x128) and ``NOW`` (0x124)
     - The wheel time ``W`` follows ``NOW`` one step a tick and cannot be
       read. Every dropped tick leaves it a step further behind ``NOW``. After
       the walker has been held, by a full output queue for example,
       ``WALKER`` can therefore trail ``NOW`` by more than 32 us, and
       ``NOW - WALKER`` is no measure of the lag. ``LAG_MAX`` is.
   * - ``RTO_MIN`` (0x014) and ``RTO_MAX`` (0x018)
     - The filing floor is ``F = max(min(RTO_MIN, RTO_MAX), 1)``. From
       release 1.5 no timer is filed more than ``F``, or 8,160 us if ``F`` is
       larger, ahead of the walker. The coarse wheel serves only a floor of
       256 us or more, that is with both registers set to 256 or more. At the
       reset values ``F`` is 20 us and every timer sits in the fine wheel.
   * - Lowering ``RTO_MIN`` or ``RTO_MAX``
     - Lowers ``F`` for later filings only. A timer filed before the write
       can fire late once, by up to the old ``F`` less the new one. In
       releases 1.0 to 1.4 a fall of ``F`` that, with the walker's lag,
       reaches 8,192 us can leave such a timer to fire about 8,191 us late.

Lateness of a timer
-------------------

A timer fires at most the walker's lag plus one bucket after its deadline.
The lag depends on the order in which the connections of a full bucket were
filed, because a timer step waits a frame when the step before it used the
same bank (bank = id mod ``NUM_BANKS``). The walker's largest catch-up, a
bucket that holds every connection with each one filed again after its pop,
reads as follows in the bench at 1.12 ns (``make walker-lag``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Order of the bucket's list
     - 2,048 connections
     - 1,536 connections
     - Bound
   * - Id order
     - 13 us
     - 10 us
     - 16 us
   * - Random
     - 15 us
     - 12 us
     - 16 us
   * - Pairs of one bank, every bank in the list
     - 17 us
     - 12 us
     - 28 us, 21 us
   * - Grouped by bank
     - 27 us
     - 20 us
     - 28 us, 21 us

The 16 us bound of releases 1.0 to 1.3 was stated for a bucket spread over
the banks, and that claim is not met at eight banks and 1.12 ns (releases
1.0 and 1.1): a list that holds every bank, with neighbours two by two in
one bank, reads 17 us. At 1.00 ns (releases 1.2 and 1.3) it reads 15 us.
The interface specification now states the condition in bank waits (at most
one step in seven at 2,048 connections), and the bound for any order, 28 us
at 2,048 connections and 21 us at 1,536, below the 32 us at which ticks drop.
At 1.00 ns (releases 1.2 and 1.3) every figure is 11% shorter. Software that
times connections against a deadline should allow for the bound of any order
unless it knows that the bucket meets the condition.

Time base for the transmit path
-------------------------------

``send_time`` is the block's time base, 24 bits in units of 125 ns, driven from
a flop on the east edge on ``core_clk``. The transmit path stamps it into each
packet it sends, the peer echoes it, and the receive parser returns it in the
``echo`` field of the ACK. The block takes the RTT sample as the time of
acceptance of the ACK minus the echo.

- The stamp for a port must come from the copy that takes that port's ACKs.
  The two copies' time bases are unrelated.
- A fixed delay between sampling ``send_time`` and sending the packet adds to
  each RTT sample. It should be small against the 125 ns unit.
- At the reset ``TIME_INC``, ``send_time`` advances by one every 111.6 cycles
  of a 1.12 ns clock (releases 1.0 to 1.2) or 125 cycles of the 1.00 ns part
  of release 1.3. Several of its bits can change on one edge. A receiver on another clock must
  take it through a proper crossing and not sample the bits directly.

Power
-----

The supply pins (VDD, VSS) are on M9 across the block. The block's grid runs
M1 and M2 rails, M5 straps and a main grid on M8 and M9. The chip's grid lands
on the M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 45 30 25

   * - Figure
     - Value
     - Run
   * - Power in the bench's workload run, typical corner
     - 58.79 mW, of which 42 mW are the SRAM estimates
     - S13
   * - Standard-cell power, idle and full load, typical corner
     - 0.734 and 6.767 mW (10.85%)
     - own checks on r25, ``make power-ratio``
   * - Static IR drop with bump feeds and the SRAM estimates
     - 2.11% on VDD (14.7 mV), 1.58% on VSS (11.1 mV)
     - S13

The requirements give SRAM power estimates for IR analysis of 3 mW per
256x128, 2 mW per 256x64 and 1 mW per wheel macro, 42 mW for the 18 macros of
one copy.

The specification's limit on static IR drop is 3% per rail, counted from the
chip's supply to the cells. Drops in the chip grid and in the block's grid add,
so the limit is shared between the two levels:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Level
     - Share of the supply
     - At 0.7 V nominal
   * - Block grid, from the bumps on its M9 straps to its cells
     - 2.2%
     - 15.4 mV
   * - Package and chip, from the supply to the bumps
     - 0.8%
     - 5.6 mV

The block's sign-off analysis feeds each rail at bump points on a 40 um pitch
on its M9 straps. It reads 2.11% on VDD (S13), which the block's 2.2% covers.
The chip's analysis must show that its own drop to the bumps stays within the
remaining 0.8%.

Scan
----

The block has 8 mux-D scan chains, stitched after placement. Each chain stays
in one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 25 20 15 40

   * - Chains
     - Clock
     - Flops
     - Contents
   * - ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
     - ``core_clk``
     - 644 each, 645 in chain 6
     - core domain
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``fab_clk``
     - 107
     - AHB slave and fabric-side synchronisers

The lengths are those of r25, as the flow logged them when it stitched the
chains.

- In functional operation the chip ties ``scan_en`` and ``scan_mode`` low.
  ``scan_out`` is then held low, and the Liberty gives it no arc.
- In shift mode both clocks run at 100 MHz from the tester, with ``scan_en`` and
  ``scan_mode`` high. ``scan_en`` opens all clock gates of the block, and
  ``scan_mode`` takes the block's internal resets straight from the reset pins.
- ``scan_in[7]`` and ``scan_out[7]`` are timed on ``fab_clk``. The other chain
  ports and the two enables are timed on ``core_clk``.
- The scan flops have only an inverted output, and a chain may invert between
  ``scan_in`` and ``scan_out``. The order of each chain and its parity are
  read from the routed netlist.
- The SRAM macros are outside the chains.

No Liberty view is written for shift mode, so the chip times shift from the
netlist, its SPEF and ``kinghorn_rte_shift.sdc``. The block's own figures at
the chain ports in shift mode, in ps from the clock pin (hand-off check on
r25):

==============  ==============  =============  =================  =================
Port            Setup, SS       Hold, FF       Output, SS late    Output, FF early
==============  ==============  =============  =================  =================
scan_in[0]      -59.4           96.8
scan_in[7]      116.4           -17.5
scan_out[0]                                    679.4              295.7
scan_out[7]                                    257.5              106.9
==============  ==============  =============  =================  =================

The two copies give the chip's test controller 16 chains.

Hand-off views
--------------

``make handoff`` builds all views from the routed database into
``build/kinghorn_rte/handoff/``. The design files they come from are the RTL,
the constraints in ``constraints/`` and the flow in ``flow/``.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - View
     - File
     - Content
   * - GDS
     - ``kinghorn_rte.gds``
     - the routed block merged with the kit's cell layouts. The SRAM macros
       have no layout in the kit and stay black boxes
   * - LEF
     - ``kinghorn_rte.lef``
     - outline (243.972 x 163.89 um in r25), signal pins on M4 and M5,
       supply pins on M9, obstructions by shape on M1 to M9 (see `Placement
       of the two copies`_)
   * - Liberty
     - ``kinghorn_rte_slow.lib``, ``kinghorn_rte_typical.lib``,
       ``kinghorn_rte_fast.lib``
     - timing models of the routed block at SS (0.63 V, 100 C), TT and FF,
       in ps and fF, with clock tree paths, minimum periods and pulse widths
   * - Netlist
     - ``kinghorn_rte.v``
     - the routed netlist with the scan chains stitched. It holds the taps,
       fill and decap cells as well (78,175 instances in r25), which have no
       timing view
   * - SPEF
     - ``kinghorn_rte.spef``
     - the flow's extraction of the routed block (``final.spef``)
   * - SDC
     - ``kinghorn_rte.sdc``, ``kinghorn_rte_shift.sdc``
     - the constraints of the functional and scan shift modes, which source
       ``/opt/signoff/sdc.tcl`` for the mean clock arrival and give every
       port a minimum delay of -25 ps
   * - SDC
     - ``kinghorn_rte.model.sdc``
     - the functional constraints without their driving cells, from which
       the Liberty is written

Each corner's Liberty is written in a session with that corner alone. A view
of the fast corner written with the slow corner loaded as well carried the
slow minimum periods (1,021.5 ps for ``core_clk`` against 614.2 ps), while
its other figures stayed right (hand-off check on r25). The views are written
from the constraints without their driving cells, and a flat timing of the
block's netlist at the chip must leave them out too, because a driving cell
at the clock port counts into every figure: read with them, the block's
clock-to-output at ``ack_ready`` came out 23 ps later at SS (r25). The writer
leaves out exceptions that name an end point, such as the crossing bounds and
the hold cuts, so the model can be tighter than the block.

``make check-handoff`` reads the views as the chip does and compares them
with the block's own timing at 25 ports and at the three corners, within
2 ps or 1% (``runs/handoff_views.rst``). It reads whatever the hand-off
folder holds and should be run on every hand-off. The hand-off is made from
the best routed database, and the README of the repository states whether the
block is signed off.

Release 1.1
-----------

Release 1.1 is release 1.0's layout (r25) with its first ECO, ``eco1``
(run E3, sign-off run S14; ``runs/eco1.rst``). It changes one register: a
write of any value to ``LAG_MAX`` (0x120) restarts it, and it then holds the
largest lag seen since that write (interface specification, "LAG_MAX in
release 1.1"). A driver that wants the worst lag of an interval reads
``LAG_MAX`` and writes it at the interval's start. In release 1.0 such a
write is ignored, so a driver that must serve both can tell them apart only
by the release it was given.

No pin, pin shape, pin order, outline, clock, constraint or port budget
changes. The views change in their figures only. Between the two releases'
Liberty views no port arc moves by more than 0.2 ps, and the slow view's
``minimum_period`` of ``core_clk`` rises from 1021.5 to 1044.1 ps, the
delay of the gate added on the ``LAG_MAX`` path (hand-off views of r25 and
of E3). The LEF's obstructions change on M1 to M5 where the new wires run.
Sign-off figures at the ports are those of release 1.0 (``runs/eco1.rst``).

Release 1.0 has no spare cells, so the change could not be made in metal
alone. The ECO placed nine new standard cells in sites that held only fill
and moved, removed or resized no cell of release 1.0; the clock tree is
unchanged. Only the 27 nets whose pins changed were routed again, on M1 to
M5. The masks that differ from release 1.0 are therefore the base layers
under the new cells and M1 to M5 with their vias. M6 to M9 and the vias
from V5 up are those of release 1.0, as sign-off's frozen check confirms.

Release 1.2: the 1.00 ns speed grade
------------------------------------

Release 1.2 is release 1.1's function laid out anew for ``core_clk`` at
1.00 ns (1 GHz), so that a port carries 224 Gb/s: level
``kinghorn_rte_1ghz``, layout G1-H, sign-off run S17
(``runs/speed_grade_1ghz.rst``). It drops in for release 1.0 and 1.1: the
outline (die 243.972 x 163.89 um), ports, pin shapes, pin order, layers and
power feed points are those of release 1.0 (sign-off's ``frozen`` check on
ports, pins, pin order and outline, and ``make check-pins``), so the chip's
floorplan and bumps do not change. The register interface and every event
rule are release 1.1's.

What the chip sees change:

- The clock: ``core_clk`` at 1.00 ns, with the same 35 ps setup and 8 ps hold
  uncertainty; ``fab_clk`` stays at 2.5 ns, and crossings are bounded at
  1.00 ns. The port budgets are absolute and unchanged (ACK 560 ps, send and
  retransmit 450, completions 500, AHB 1.25 ns at 2.5 ns); inside the block
  the ACK input path therefore has 440 ps before uncertainty, against 560 at
  1.12 ns.
- The tree: the block's own tree is shorter. The Liberty's clock tree path
  of ``core_clk`` at the pin (no slew) is 184.4 / 242.3 ps at SS,
  137.1 / 178.1 ps at TT and 110.6 / 145.6 ps at FF (release 1.0: 259.9 /
  309.0, 183.5 / 217.9, 139.6 / 167.2). The mean arrival at the port
  registers, which the port budgets and the 25 ps hold margin count from, is
  229.2, 167.7 and 134.0 ps at SS, TT and FF (S17; release 1.0: 303.0, 212.2,
  161.7), and 66.3, 48.4 and 39.0 ps for ``fab_clk``. The chip balances its
  side of the ports to these figures.
- ``TIME_INC``: software writes 2^32 x 1.00 / 125 = 34,359,738 for a 1.00 ns
  clock. Its reset value in release 1.2 stays 38,482,907, the 1.12 ns value
  of release 1.1's RTL, so between the end of the core reset and that write
  the time base runs 12% fast: ``send_time`` advances every 111.6 cycles,
  111.6 ns instead of 125 ns, and ``now`` gains a microsecond about every
  8.3 us. RTT samples taken in that interval read 12% long and timers filed
  in it expire 12% early; software writes ``TIME_INC`` before it enables
  connections. Release 1.3 resets it to 34,359,738 (`Release 1.3: the 1.00
  ns reset value of TIME_INC`_).
- The views change in their figures: every arc moves with the new layout.
  The slow view's ``minimum_period`` of ``core_clk`` is 924.3 ps (release
  1.0: 1021.5, 1.1: 1044.1). ``make check-handoff`` reads the views as the
  chip does, within 0.85 ps of the block's own timing.
- Power: 60.9 mW on the workload at 1.00 ns with the SRAM estimates (release
  1.0: 58.8 mW at 1.12 ns); static drop 2.11% on VDD and 1.96% on VSS, fed at
  the same bumps. The idle standard-cell power is 13.35% of full load at
  typical (16.36% at SS, reported only), against 10.85% and 12.28%.
- Spare cells: 32 clusters of 16 gates and flops each, inside the block, for
  metal-only changes later. They add nothing at the ports.

No pin, pin shape, pin order, outline, layer or power feed point changes, and
no port budget.

Release 1.3: the 1.00 ns reset value of TIME_INC
------------------------------------------------

Release 1.3 is release 1.2's layout (G1-H) with one metal-only change,
``eco2`` (level ``kinghorn_rte_1ghz_eco2``): ``TIME_INC`` resets to
34,359,738, so the 1.00 ns part's time base runs at its 125 ns unit from the
end of the core reset. Sixteen of the spare cells that release 1.2 placed
were rewired; no cell was added, moved, removed or resized, and the wires
and vias from V4 to M9 are release 1.2's. A re-spin of a 1.2 part needs the
masks of M1 to M4 and V1 to V3 only.

What the chip sees change:

- ``TIME_INC`` reads 34,359,738 after a core reset. Software still writes it
  on every board.
- The views move by at most 0.80 ps (setup at ``ahb_hwdata[27]`` at SS, on
  the write data that the change loads); the clock's tree paths move by at
  most 0.39 ps and the minimum periods by 0.15 ps. Ports, pins, outline,
  layers, power feed points, port budgets and the clock tree are those of
  release 1.2.

The six-bank part
-----------------

``kinghorn_rte_b6`` is the engine for a port that needs fewer connections:
release 1.1's function with six banks, 1,536 connections, on an outline of
its own (``doc/plan.rst``, The six-bank part). It is released in release
1.4 on layout B4 and again in release 1.5, with the mend of that release, on
layout B7; the figures below come from B4 and sign-off runs S25 and S29,
and where B7 moved them, from B7 as a clean clone of release 1.5 builds it
and its sign-off in the release run S38.

Capacity and telling the parts apart:

- Ids 0 to 1,535 are served. A send record, ACK or timer event for an id
  from 1,536 to 2,047 is dropped at intake and counted in ``ID_REJECTED``,
  as the eight-bank block counts nothing there.
- No register names the capacity. Software tells the parts apart by a debug
  read of id 1,536: the six-bank part answers ``DBG_CONN`` = 0x40000600
  (bit 30, beyond capacity, set; state and bitmap read 0), the eight-bank
  block with bit 30 clear. The read moves no counter, ``ID_REJECTED``
  included (bench runs ``registers`` and ``idle``, and the end of
  ``workload``).
- ``TIME_INC`` resets to 38,482,907, the 1.12 ns value, as in release 1.1.
- The walker's lag depends on the order of a full bucket's list (Lateness
  of a timer, above). The 16 us bound holds when at most one step in two
  waits for its bank, which a list that holds every bank meets at six banks
  (in the bench's worst catch-up: 10 us in id order, 11 to 12 us random,
  12 us in pairs of one bank). A list grouped by bank reads 20 us against
  the bound for any order, 21 us (28 us at eight banks), so the part drops
  no tick in any order while the output queues accept.

Ports, clocks and budgets are those of the eight-bank block: the same port
names, widths and directions, ``core_clk`` at 1.12 ns, ``fab_clk`` at 2.5 ns,
scan at 10 ns, the same port budgets, edges and -25 ps port minimums. What
differs at the chip:

- Names. Every module of the part carries the prefix ``kinghorn_rte_b6_``
  and the top is ``kinghorn_rte_b6``, so a chip can hold it beside an
  eight-bank block (``make check-chip-top``). The hand-off netlist, LEF,
  Liberty and GDS name only ``kinghorn_rte_b6`` (``make check-part-names``).
- Outline. The die is 217.242 x 146.070 um (31,732.5 um2), the core
  212.922 x 141.750 um with a 2.16 um margin.
- Pins. The ACK pins stand on the west edge and the send and retransmit
  pins on the east edge, from y = 2.2 to 94.5 um, below the wheel macros
  in the north-east corner. The completion, AHB, clock, reset and scan pins
  stand on the south edge from x = 40.7 to 143.5 um, ``core_clk`` at
  x = 91.3 um. Signals use M1 to M7, pins M4 on the side edges and M5 on the
  south edge.
- Power feed. Sign-off feeds each rail at bumps on a 40 um pitch centred
  on the die (the first row and column at x = 8.6, y = 13.0 um), VDD and
  VSS in a checkerboard, each on the nearest M9 strap of its rail at three
  points 6 um apart (``signoff/kinghorn_rte_b6.toml``). The M9 straps are
  1.6 um wide at a 21.6 um pitch. The static drop is 1.63% on VDD with the
  SRAM estimates over the workload run on B7 (S38; 1.88% on B4 in S29),
  within the block grid's 2.2% share of the 3% limit.
- Clock. The mean arrival of ``core_clk`` at the port registers, which the
  port budgets and hold margin count from, is 329.4, 232.0 and 177.8 ps at
  SS, TT and FF on B7, and 84.1, 59.0 and 45.2 ps for ``fab_clk`` (S38;
  311.6, 219.2, 168.0 and 85.9, 60.0, 46.1 ps on B4 in S25). The slow view's
  ``minimum_period`` of ``core_clk`` is 1044.1 ps on B7 (1072.6 ps on B4).
- Power. 41.07 mW on the workload with the SRAM estimates on B7 (S38; 40.97
  mW on B4 in S29, 45.3 mW in S26 over the run before the catch-up cases,
  which add waits). The idle standard-cell power is 14.49% of full load at
  typical on B7 (16.79% at SS, reported only; 11.96% and 13.64% on B4).
- Spares. 34 clusters of 19 cells and two ties, with a clock gate that is
  off and a tap of the core reset in each; they add nothing at the ports.

What rests on estimates
-----------------------

- The SRAM macros have typical-only Liberty views. The block's constraints
  derate them by 10% each way, in place of the 5% used for cells, at every
  corner. Every path through a macro is therefore an estimate, and so is
  every figure of the views that such a path sets.
- The SRAM power is the requirements' estimate of 42 mW. The IR drop and the
  total power above rest on it, and the chip's own analysis does as well
  until the macros have power views.
- The views and the SPEF come from the flow's own extraction of the routed
  block, on which the final setup slack at SS is +82.8 ps (r25). Sign-off
  extracts on its own and read +87.9 ps (S13); its figures sign the block
  off.
