Timing constraints
==================

Kinghorn-RTE runs on two clocks. ``core_clk`` carries every valid/ready interface and
the engine itself. ``fab_clk`` carries the AHB-Lite port and is asynchronous to
``core_clk``. The block has two modes, each with its own SDC in ``constraints/``:

* ``kinghorn_rte.sdc`` for functional mode (``func``).
* ``kinghorn_rte_shift.sdc`` for scan shift (``shift``).

Both files are in ps and fF, the units of the ASAP7 libraries. ``core_clk`` is
defined first in each file because the first clock gives the sign-off figure
``period_ns``.

Clocks
------

=============  ===========  ===========  ==================  =================
Clock          ``func``     ``shift``    Setup uncertainty   Hold uncertainty
=============  ===========  ===========  ==================  =================
``core_clk``   1120 ps      10000 ps     35 ps               8 ps
``fab_clk``    2500 ps      10000 ps     35 ps               8 ps
=============  ===========  ===========  ==================  =================

The core period of 1.12 ns is one of the three slots of a minimum 84-byte packet
at 200 Gb/s. The fabric clock runs at 400 MHz, and shift runs both clocks at
100 MHz. Once the flow sets ``clock_tree_built``, each file propagates its clocks.

Derates
-------

We derate every cell and net by 5% each way (0.95 early, 1.05 late) for on-chip
variation. The SRAM macros (``fakeram_256x128``, ``fakeram_256x64``,
``fakeram7_256x32`` and ``fakeram7_64x28``) have a typical view only, so their cell
delays get 10% each way (0.90 and 1.10) through their library cells. Every figure
that passes through a macro is therefore an estimate.

Port budgets
------------

A port delay is the share of the period that the logic outside the block uses.
It counts from the mean clock arrival at the block's registers. Before the clock
tree is built this is the clock edge itself. Afterwards the helper
``at_mean_arrival`` adds a reference pin at the register nearest the mean, and the
flow must source the SDC again after clock tree synthesis to pick it up. Note
that synthesis must be allowed to read ``/opt/signoff``. Otherwise the helper
is missing, and every port delay is dropped with only a warning.

Every port delay has a minimum of -25 ps in both modes. The chip's top level
may clock its side of a port up to 25 ps away from the block's mean arrival,
and this is the only hold margin that the block keeps for the chip; the flow
repairs internal paths with its own, smaller margin (``doc/flow.rst``, Hold
repair). Every input is driven by ``BUFx4_ASAP7_75t_R``, the clock ports
included, and every output drives 4 fF.

==============================  =======  =====  ===========  ===========  ===========
Ports                           Way      Clock  ``func``     ``shift``    Inside
==============================  =======  =====  ===========  ===========  ===========
``ack_valid``, ``ack_data``     in       core   560 ps       3000 ps      525 ps
``ack_ready``                   out      core   560 ps       3000 ps      525 ps
``send_valid``, ``send_data``   in       core   450 ps       3000 ps      635 ps
``send_ready``, ``send_time``   out      core   450 ps       3000 ps      635 ps
``rtx_ready``                   in       core   450 ps       3000 ps      635 ps
``rtx_valid``, ``rtx_data``     out      core   450 ps       3000 ps      635 ps
``cpl_ready``                   in       core   500 ps       3000 ps      585 ps
``cpl_valid``, ``cpl_data``     out      core   500 ps       3000 ps      585 ps
``ahb_*`` inputs and outputs    both     fab    1250 ps      3000 ps      1215 ps
``scan_en``, ``scan_mode``      in       core   560 ps       3000 ps      525 ps
``scan_in[6:0]``                in       core   560 ps       3000 ps      525 ps
``scan_out[6:0]``               out      core   560 ps       3000 ps      525 ps
``scan_in[7]``                  in       fab    1250 ps      3000 ps      1215 ps
``scan_out[7]``                 out      fab    1250 ps      3000 ps      1215 ps
``core_rst_n``, ``fab_rst_n``   in       none   bounded      bounded      1120 ps
==============================  =======  =====  ===========  ===========  ===========

The last column is the functional time left inside the block, the period less the
setup uncertainty and the budget. The register's own setup time (about 30 to 45 ps
for the plain flip-flops at SS) and, for outputs, its clock-to-output delay come out
of it.

The interface budgets come from the specification. The ACK input gets 560 ps
because the receive parser sits across the die. That leaves about 490 ps from the
pin to the first register, so the ACK port needs its skid buffers at the west
edge. Send records get 450 ps in, retransmit requests 450 ps out and completions
500 ps out. Where the specification gives one direction only, the same figure
holds for the handshake signal going the other way (``ack_ready``, ``send_ready``,
``rtx_ready``, ``cpl_ready``). ``send_time`` is an east-edge output on the send
interface and takes its 450 ps. The AHB port gets 1.25 ns in and out, half the
fabric period.

Ports that the specification gives no figure get half their clock's period in
functional mode. In shift mode every port gets 30% of 10 ns. A port under case
analysis keeps its delay, so that the flow can leave it free.

Scan chains 0 to 6 are on ``core_clk`` and chain 7 is the fabric chain on
``fab_clk``. Scan stitching must keep to this order, since each scan port is
timed against its own chain's clock. The two scan enables are timed on
``core_clk``.

Scan control
------------

=============  ==========  ===========
Port           ``func``    ``shift``
=============  ==========  ===========
``scan_en``    0           1
``scan_mode``  0           1
=============  ==========  ===========

Functional mode holds both low, and shift mode holds both high. With
``scan_mode`` high the reset synchronisers are bypassed and the domain resets
come straight from the pins.

The flow closes shift paths together with functional ones. It sets the Tcl
variable ``flow_leave_scan_free`` to 1 before it reads ``kinghorn_rte.sdc``, which
leaves ``scan_en`` free so that the scan muxes and clock-gate test pins get their
hold repair. ``scan_en`` is then timed at the core period with its 560 ps budget,
which is stricter than shift needs. Paths from ``scan_en`` into the fabric domain
count as crossings. Their 1120 ps bound then includes the 560 ps external delay
and, once the tree is built, the mean latency of ``core_clk``, so the enable's
buffer tree into the fabric domain has only a few hundred picoseconds.
``scan_mode`` stays held in the flow. Freeing it would put the raw reset pins on
every synchronous reset through the bypass, and the reset bound would then apply
to the whole reset network.

Note that OpenSTA passes no clock edge through an ``ICGx1_ASAP7_75t_R`` whose
``SE`` is held at 1. In a plain OpenROAD session in shift mode the registers
behind clock gates are therefore unclocked. The sign-off tool times them.

Resets
------

``core_rst_n`` and ``fab_rst_n`` assert asynchronously, and each is released
inside the block through its own reset synchroniser. There is no clock at these
pins, so we give them no input delay. Each is bounded from the pin by
``set_max_delay 1120 -ignore_clock_latency`` with ``set_false_path -hold``, in
both modes. The bound keeps the wire from the south edge to the synchroniser
short, so that both stages clear within one core period of the pin. In shift
mode the pins bypass the synchronisers, but with ``scan_en`` high they reach no
register that shifts, so the same bound serves.

The synchroniser's output passes two more flops of its clock before it reaches
the domain's registers, so the reset that they see is an ordinary clocked signal,
timed in both its edges like any other data. ``make check-reset`` holds the
netlist to that: with the timer's preset and clear arcs enabled, nothing but the
synchronisers' own pins and the masked handshake outputs may follow a reset pin.

We chose this over the half-period input delay for two reasons:

* An input delay would add recovery and removal checks at the synchroniser's
  first stages, which the synchroniser makes meaningless. With a 0 ps minimum
  delay the removal check fails, and the flow would add buffers that serve no
  function.
* The crossing check takes an input with a maximum delay and no clock as
  asynchronous, which is how the specification describes both resets.

``check_setup`` lists ``core_rst_n`` and ``fab_rst_n`` as inputs without an input
delay in both modes. This is expected. Sign-off counts them as bounded.

Crossings
---------

The two clocks are asynchronous, and every path between them ends on a
synchroniser or on data that a synchronised request qualifies. We bound every
path in each direction by ``set_max_delay 1120 -ignore_clock_latency`` and cut
hold with ``set_false_path -hold``. We use neither clock groups nor full false
paths, because either would remove the bound.

The bound is the functional core period, which is also the longest that the
specification allows. It is ample for the qualified data of the AHB crossing.

* From fabric to core, address and write data are launched no later than the
  request. The request needs one core edge to enter the first stage and another
  to pass the second, so the core samples the data at least 2240 ps after the
  request was captured. Data that settles within 1120 ps is then stable with a
  full core period to spare.
* From core to fabric, read data is held while the acknowledge stands. The
  fabric side samples it at least two fabric periods (5 ns) after the acknowledge
  was captured.

With ``-ignore_clock_latency`` the bound covers wire and logic only, since the
two clock trees are unrelated. The same bound holds in shift mode, where both
clocks run at 10 ns but remain asynchronous.

Checks
------

On a synthesised netlist with the block's ports, both clocks, a synchroniser
each way, a clock gate and one instance of each macro, both files read without
warnings in synthesis, OpenROAD and the router. ``check_setup`` reported no
unconstrained endpoint and no unclocked register in either mode. The sign-off
early run (lock, sdc, constrained and exceptions) passed in both modes at the
SS, TT and FF corners. It failed, as it should, on copies of the functional file
with the ACK budget cut to 500 ps, a crossing reason removed, the crossing bounds
replaced by clock groups, a full false path in place of a hold cut, the macro
derate set to 5%, the reset bound removed, or a port name that matches nothing.

These checks must be repeated on the block's own netlist once scan is stitched,
because only then does every exception meet its real paths. Slack, clock skew at
the port registers and the reference pins are judged only by a whole sign-off
run on the routed block.
