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

Placement of the two copies
---------------------------

The two copies are identical and share no signal. Each is placed with:

- its west edge (ACKs) toward its port's receive parser,
- its east edge (send records, ``send_time``, retransmit requests) toward its
  port's transmit scheduler,
- its south edge (completions, AHB, clocks, resets, scan) toward the host
  queues, the fabric and the port's clock.

The ACK input budget already assumes that the parser is across the die (see
`Pins`_). The block's LEF allows mirroring about either axis, and the second
copy can be mirrored to face its port. The block must not be rotated by 90
degrees, because its pins sit on M4 on the west and east edges and on M5 on the
south edge, in the preferred direction of each layer.

The block uses M1 to M7 for its signals and M8 and M9 for its grid over its
whole area. Chip signals cannot cross it and are routed around it. Room for
them must be left between a copy and its neighbours, most of all along the west
and east edges, where 130 and 156 pins arrive.

Pins
----

On the west and east edges the pins sit beside the logic band, in the lowest
35 um or so of each edge (about 25 um of pins on the west and 30 um on the
east). The meaning of each port is given in the "Ports" section of the
interface specification.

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
     - 
     - 467
     - 
     - 
     - 

The external delays are the chip's share of each cycle. They count from the
mean clock arrival at the block's registers, and the block closes its part
against them. The minimum external delay is 0 for all ports. The block's hold
checks assume that an input changes no earlier than the clock edge at its
registers, and the chip must keep to that. Data inputs land on a flop near
their edge, and outputs leave a flop.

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
the pin. The insertion delay from each clock pin to the registers is given in
the Liberty view, and the chip's clock tree is balanced to the block's
registers, taking that delay as part of the chip's tree.

The block's setup uncertainty is 35 ps and its hold uncertainty 8 ps. The
jitter of the port clock at the pin must fit within that setup uncertainty. A
source with more jitter needs the block's budgets reopened.

If the port clock is not exactly 1.12 ns, software sets ``TIME_INC`` to
2^32 x (clock period) / 125 ns, rounded, so that ``send_time`` keeps its 125 ns
unit. The block's timing is closed at 1.12 ns and is not valid for a faster
clock.

Resets and start-up
-------------------

``core_rst_n`` resets the core domain and ``fab_rst_n`` the AHB slave. Each acts
alone, and they may be asserted and released in any order. Both are active low
and assert asynchronously at their synchronisers, which close the ports' handshakes
at once. The registers inside reset synchronously from the third edge of the
domain's clock after the pin falls, and the block leaves reset on the fourth edge
after it rises, so the clock of that domain must run through both edges of a
reset.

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
counters running. After ``fab_rst_n`` rises, the first AHB transfer may be held
with wait states until the crossing is idle.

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
- At the reset ``TIME_INC``, ``send_time`` advances by one every 111.6 cycles.
  Several of its bits can change on one edge. A receiver on another clock must
  take it through a proper crossing and not sample the bits directly.

Power
-----

The supply pins (VDD, VSS) are on M9 across the block. The block's grid runs
M1 and M2 rails, M5 straps and a main grid on M8 and M9. The chip's grid lands
on the M9 pins.

For IR analysis the requirements give SRAM power estimates of 3 mW per
256x128, 2 mW per 256x64 and 1 mW per wheel macro, 42 mW for the 18 macros of
one copy. The standard-cell power follows from the power analysis of the
routed block.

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
on its M9 straps, with the SRAM estimates above, and reads 2.11% on VDD and
1.58% on VSS (the recorded sign-off run). The block therefore takes 2.2% of the
3%, and the chip's analysis must show that its own drop to the bumps stays
within the remaining 0.8%.

Scan
----

The block has 8 mux-D scan chains, stitched after placement. Each chain stays
in one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Clock
     - Contents
   * - ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
     - ``core_clk``
     - core domain, balanced to within one flop
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``fab_clk``
     - AHB slave and fabric-side synchronisers

- In functional operation the chip ties ``scan_en`` and ``scan_mode`` low.
- In shift mode both clocks run at 100 MHz from the tester, with ``scan_en`` and
  ``scan_mode`` high. ``scan_en`` opens all clock gates of the block, and
  ``scan_mode`` takes the block's internal resets straight from the reset pins.
- ``scan_in[7]`` and ``scan_out[7]`` are timed on ``fab_clk``. The other chain
  ports and the two enables are timed on ``core_clk``.
- The scan flops have only an inverted output, and a chain may invert between
  ``scan_in`` and ``scan_out``. The order of each chain and its parity are
  read from the routed netlist.
- The SRAM macros are outside the chains.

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
     - the routed block merged with the kit's cell and macro layouts
   * - LEF
     - ``kinghorn_rte.lef``
     - outline, signal pins on M4 and M5, supply pins on M9, obstructions on
       M1 to M8 over the block
   * - Liberty
     - ``kinghorn_rte_ss.lib``, ``kinghorn_rte_ff.lib``
     - timing models of the routed block at the slow corner (SS, 0.63 V, 100 C)
       and the fast corner (FF), with clock insertion delays
   * - Netlist
     - ``kinghorn_rte.v``
     - the routed netlist with the scan chains stitched, without taps and fill
   * - SPEF
     - ``kinghorn_rte.spef``
     - parasitics of the routed block as extracted for sign-off
   * - SDC
     - ``kinghorn_rte.sdc``, ``kinghorn_rte_shift.sdc``
     - the constraints of the functional and scan shift modes

The SRAM macros in the netlist are the kit's ``fakeram_256x128``,
``fakeram_256x64``, ``fakeram7_256x32`` and ``fakeram7_64x28``. Their Liberty is
typical only, so the block's timing derates them by 10%. The hand-off is made
from the best routed database, and the README of the repository states whether
the block is signed off.
