Hand-off views read as the chip reads them
==========================================

Layout built from commit 6da2d41 in an empty build folder with
``make final gds handoff THREADS=4`` (4 minutes). Its flow figures are those of
r18: final setup +43.4 ps and hold +18.6 ps on the flow's extraction, 6,831
leakage moves, 3,437.8 um² of cells, and core skew of 31.9, 23.0 and 23.5 ps
at the slow, typical and fast corners (``make check-clock``). Its DEF was not
compared with r18's. The check is ``make check-handoff`` and its planted
faults are ``make check-handoff-detects``.

What was loaded
---------------

The check reads the folder ``build/kinghorn_rte/handoff`` as it stands and
builds nothing. Each corner is timed in sessions of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - How it was read
     - Result
   * - ``kinghorn_rte.lef``
     - with the kit's technology LEF; its pins give the ports of a wrapper
       netlist, ``kinghorn_rte_chip``, with one instance ``u_block``
     - 467 signal pins (269 in, 198 out), VDD and VSS skipped
   * - ``kinghorn_rte_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - as the cell of ``u_block``, under ``tests/handoff/chip_top.sdc``
       (clocks propagated from the wrapper's ports, the block's budgets,
       uncertainties and derates)
     - linked; ``scan_out[7:0]`` have no arc (held low outside scan mode)
   * - ``kinghorn_rte.v``, ``kinghorn_rte.spef``
     - with the kit's cell and macro libraries at each corner
     - linked; the physical-only cells (taps, fill, decaps) have no timing
   * - ``kinghorn_rte.sdc``, ``kinghorn_rte_shift.sdc``
     - on the netlist, without their ``set_driving_cell`` lines
     - clocks of 1,120 and 2,500 ps, and 10,000 ps in shift
   * - ``kinghorn_rte.gds``
     - KLayout
     - one top cell, ``kinghorn_rte``, 243.972 x 163.89 um as in the LEF

For each of 25 ports, a few on every interface, the timer reports the worst
path of each transition. The block's figure is read from the netlist's path
and the view's from the wrapper's, in the same way: setup is the data delay
from the pin plus the register's setup less the capture clock's arrival from
the clock pin, hold is the clock's arrival plus the hold less the data delay,
and clock-to-output is the output's arrival after the clock edge at the pin.
The minimum period of each clock is compared as well, the block's from the
timer and the view's from its clock pin. Every line of every report must be
of a known form, or the check fails.

Tolerance
---------

A figure fails when the view and the block differ by more than 2 ps, or by
1% of the block's figure where that is larger. On this layout the views
agree within 0.03 ps at the inputs (the Liberty's and the reports' rounding)
and within 0.82 ps at the outputs, where the timer interpolates the model's
table between 1.44 and 11.52 fF for the 4 fF load. The smallest real error
seen below is 5.3 ps (a lost derate at ``ahb_hrdata[0]``, fast corner), so
2 ps lies between the two. The 1% term covers the larger interpolation error
of long clock-to-output times and stays below a 5% derate.

Results
-------

``make check-handoff``::

    PASS gds: kinghorn_rte alone on top, 243.972 x 163.890 um as in the LEF, 279 cells
    largest difference 0.82 ps
    PASS hand-off views: every figure within tolerance at slow, typical, fast

300 port figures and 6 minimum periods were compared, 24 of the port
figures being the missing arcs of ``scan_out`` on both sides. The typical
corner agreed within 0.39 ps. The table gives the worse transition of each
figure at SS and FF; the full table is ``build/kinghorn_rte/reports/handoff_views.rpt``.
Setup and hold count from the clock pin with a sharp edge, and
clock-to-output drives 4 fF.

===============  ======  ==============  ================  ================  ===============
Port             Corner  Figures         Block (ps)        View (ps)         Difference (ps)
===============  ======  ==============  ================  ================  ===============
ack_valid        SS      setup / hold    148.4 / 104.3     148.4 / 104.3     0.0 / 0.0
ack_valid        FF      setup / hold    75.8 / 72.5       75.8 / 72.5       0.0 / 0.0
ack_data[0]      SS      setup / hold    -68.3 / 190.4     -68.3 / 190.4     0.0 / 0.0
ack_data[0]      FF      setup / hold    -31.6 / 95.3      -31.6 / 95.3      0.0 / 0.0
ack_data[64]     SS      setup / hold    40.7 / 127.0      40.7 / 127.0      0.0 / 0.0
ack_data[64]     FF      setup / hold    5.3 / 80.7        5.3 / 80.7        0.0 / 0.0
ack_ready        SS      late / early    628.3 / 506.6     628.6 / 506.3     +0.3 / -0.2
ack_ready        FF      late / early    321.6 / 267.4     321.8 / 267.3     +0.2 / -0.1
send_valid       SS      setup / hold    230.4 / 81.7      230.4 / 81.7      0.0 / 0.0
send_valid       FF      setup / hold    90.1 / 61.6       90.1 / 61.6       0.0 / 0.0
send_data[58]    SS      setup / hold    44.4 / 80.8       44.4 / 80.8       0.0 / 0.0
send_data[58]    FF      setup / hold    -5.5 / 68.7       -5.5 / 68.7       0.0 / 0.0
send_ready       SS      late / early    746.3 / 498.3     747.1 / 498.0     +0.8 / -0.2
send_ready       FF      late / early    375.9 / 262.0     376.1 / 261.9     +0.2 / -0.1
send_time[0]     SS      late / early    556.7 / 464.3     556.9 / 464.0     +0.2 / -0.2
send_time[0]     FF      late / early    290.0 / 250.1     290.3 / 250.0     +0.2 / -0.1
send_time[23]    SS      late / early    567.2 / 468.9     567.5 / 468.8     +0.3 / -0.1
send_time[23]    FF      late / early    290.5 / 250.6     290.8 / 250.5     +0.3 / -0.1
rtx_ready        SS      setup / hold    269.1 / 148.4     269.1 / 148.4     0.0 / 0.0
rtx_ready        FF      setup / hold    130.9 / 78.9      130.9 / 78.9      0.0 / 0.0
rtx_valid        SS      late / early    716.8 / 465.0     717.5 / 464.7     +0.7 / -0.3
rtx_valid        FF      late / early    365.3 / 237.3     365.4 / 237.1     +0.2 / -0.2
rtx_data[0]      SS      late / early    540.3 / 447.4     540.5 / 447.4     +0.2 / -0.1
rtx_data[0]      FF      late / early    264.5 / 226.7     264.7 / 226.6     +0.2 / -0.1
cpl_ready        SS      setup / hold    218.3 / 168.4     218.3 / 168.4     0.0 / 0.0
cpl_ready        FF      setup / hold    101.2 / 93.5      101.2 / 93.5      0.0 / 0.0
cpl_valid        SS      late / early    586.6 / 446.1     586.9 / 445.8     +0.3 / -0.4
cpl_valid        FF      late / early    301.8 / 223.3     302.0 / 223.2     +0.2 / -0.1
cpl_data[0]      SS      late / early    505.9 / 420.5     506.1 / 420.1     +0.2 / -0.4
cpl_data[0]      FF      late / early    250.6 / 213.2     250.7 / 213.0     +0.2 / -0.2
ahb_hsel         SS      setup / hold    518.8 / -45.6     518.8 / -45.6     0.0 / 0.0
ahb_hsel         FF      setup / hold    243.9 / -18.8     243.9 / -18.8     0.0 / 0.0
ahb_haddr[2]     SS      setup / hold    167.9 / -11.7     167.9 / -11.7     0.0 / 0.0
ahb_haddr[2]     FF      setup / hold    76.6 / -2.4       76.6 / -2.4       0.0 / 0.0
ahb_hwdata[31]   SS      setup / hold    85.3 / -9.5       85.3 / -9.5       0.0 / 0.0
ahb_hwdata[31]   FF      setup / hold    34.9 / 0.8        34.9 / 0.8        0.0 / 0.0
ahb_hreadyout    SS      late / early    308.4 / 203.4     308.6 / 203.3     +0.2 / -0.1
ahb_hreadyout    FF      late / early    147.5 / 102.3     147.6 / 102.2     +0.1 / 0.0
ahb_hrdata[0]    SS      late / early    255.7 / 205.8     255.9 / 205.7     +0.3 / -0.2
ahb_hrdata[0]    FF      late / early    121.5 / 103.8     121.5 / 103.8     0.0 / 0.0
ahb_hresp        SS      late / early    275.5 / 206.7     275.7 / 206.6     +0.3 / -0.1
ahb_hresp        FF      late / early    129.7 / 104.0     129.7 / 104.0     0.0 / 0.0
scan_in[0]       SS      setup / hold    -12.1 / 139.1     -12.1 / 139.1     0.0 / 0.0
scan_in[0]       FF      setup / hold    -30.3 / 84.9      -30.3 / 84.9      0.0 / 0.0
scan_in[7]       SS      setup / hold    35.8 / 16.6       35.8 / 16.7       0.0 / 0.0
scan_in[7]       FF      setup / hold    21.1 / 8.1        21.1 / 8.1        0.0 / 0.0
scan_out[0]      SS      late / early    no arc            no arc
scan_out[0]      FF      late / early    no arc            no arc
scan_out[7]      SS      late / early    no arc            no arc
scan_out[7]      FF      late / early    no arc            no arc
core_clk         SS      minimum period  1076.5            1077.0            +0.4
core_clk         FF      minimum period  632.7             632.7             0.0
fab_clk          SS      minimum period  753.5             753.9             +0.3
fab_clk          FF      minimum period  381.0             381.1             +0.2
===============  ======  ==============  ================  ================  ===============

No Liberty is written for shift mode. The block's own figures at the scan
ports in shift mode, from the netlist and the shift constraints, are in the
same report and in the integration notes (Scan).

What the views need from the chip
---------------------------------

The wrapper constraints first had no derates, on the view that the model
carried the block's own, and the check failed on every output. The model's
setup and hold figures do carry the derates, but its delay arcs are written
at the nominal delay, so all 132 clock-to-output figures were off by 5%,
from 5.3 ps (``ahb_hrdata[0]``, FF) to 34.8 ps (``send_ready``, SS), early
ones high and late ones low, while inputs and periods agreed. Run again with
the wrapper constraints less their derate lines::

    FAIL slow send_ready late rise: view 711.56 ps against block 746.32 ps, -34.76 ps (allowed 7.46)
    FAIL slow send_ready early rise: view 551.14 ps against block 523.90 ps, +27.24 ps (allowed 5.24)

With the block's 5% cell and net derates set in the wrapper, every output
agreed within 0.82 ps, and the setup and hold figures did not move, as the
timer derates no check. The chip must therefore time the block's instance
under the same derates as its own cells.

With ideal clocks the timer starts every arc of the model one clock tree
path before the pin: the capture clock of ``ack_valid`` read -257.9 ps at SS
and the launch of ``ack_ready`` -301.0 ps. An ideal clock then stands for
the clock at the block's registers, not at its pin. The wrapper propagates
its clocks, which have no latency of their own, so the arcs count from the
pin.

Two traps of the hand-off were tried:

- A fast view written in a session with both corners loaded
  (``tests/handoff/two_corners.tcl``) had the right clock-to-output but the
  slow minimum periods, 1,077.0 ps for ``core_clk`` and 753.9 ps for
  ``fab_clk`` against 632.7 and 381.0 ps.
- A fast view written from the constraints with their driving cells came out
  the same, byte for byte, as the one written without them. The driving cell
  matters on the reading side instead: with the block's constraints read as
  they are, the buffer at the clock port counted into every figure: the
  clock-to-output of ``ack_ready`` came out 18 ps later at SS and 8 ps
  later at FF, the setup of ``ack_valid`` 10 ps smaller at SS, and 180
  figures failed. The check reads them without their driving cells.

Seen to fail
------------

``make check-handoff-detects`` compares five planted faults with the
block's figures of the last check, and each failed as it should::

    == slow view with the setup of ack_valid moved by 10 ps
    FAIL slow ack_valid setup rise: view 158.39 ps against block 148.40 ps, +9.99 ps (allowed 2.00)
    == fast view written with both corners loaded
    FAIL fast core_clk period: view 1076.98 ps against block 632.66 ps, +444.32 ps (allowed 6.33)
    FAIL fast view's minimum period at core_clk is 1076.98 ps, not below the slow view's 1076.98 ps by more than 10.77
    == slow view read as the fast one
    FAIL fast view's clock-to-output at ack_ready fall is 620.77 ps, not below the slow view's 620.77 ps by more than 6.21
    == fast view missing
    FAIL fast: no report build/checks/handoff/detect/missing/model_fast.rpt: the timing session did not run
    == block report with a line of unknown form
    FAIL slow: build/checks/handoff/detect/line/netlist_slow.rpt line 54: 'clock latency adjustment' not understood

The edited arc failed that one figure alone. Run by hand, the check also
failed on an empty hand-off folder, on a typical Liberty cut short (the
reader stopped at a string with no end) and with a time limit of 1 s a
session. The check takes about 20 s on this machine, and the planted faults
about 15 s more.

Not checked
-----------

- The views' power and leakage, the pin capacitances and limits, and the
  LEF's pin shapes against the GDS. The GDS is read for its top cell and
  outline only.
- Timing in shift mode against a model, since none is handed off.
- Mirrored or rotated instances of the block.
- Ports other than the 25 listed in ``tools/handoff.mk``.
