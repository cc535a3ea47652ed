Hand-off views read as the chip reads them
==========================================

Layout r25 (commit 014325b), the kept layout, which S13 signed off. Its flow
figures are final setup +82.8 ps and hold +10.6 ps on the flow's extraction,
6,376 leakage moves and 3,257.5 um² of cells. Its core skew is 33.4, 21.6 and
17.9 ps at the slow, typical and fast corners (own checks on r25,
``make check-clock``). The views were written from its routed database with
``make handoff`` and read in the same build folder, so no rebuilt layout
stands in for it. The check is ``make check-handoff`` and its planted faults
are ``make check-handoff-detects``.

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
     - clocks of 1,120 and 2,500 ps (10,000 ps in shift) and port minimums
       of -25 ps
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
of a known form, or the check fails. None of these figures depends on the
port minimums, so the wrapper constraints keep minimums of 0 while the
block's have -25 ps.

Tolerance
---------

A figure fails when the view and the block differ by more than 2 ps, or by
1% of the block's figure where that is larger. On r25 the views agree within
0.05 ps at the inputs (the Liberty's and the reports' rounding). At the
outputs they agree within 0.80 ps at the slow and fast corners, where the
timer interpolates the model's tables for the 4 fF load between points as
far apart as 1.44 and 11.52 fF. The smallest real error seen below is 5.3 ps
(a lost derate at ``ahb_hresp``, fast corner), so 2 ps lies between the two.
The 1% term covers the larger interpolation error of long clock-to-output
times and stays below a 5% derate. On r25 one figure needed it, the late
rise of ``cpl_valid`` at the typical corner, where the view is 3.13 ps later
than the block and 4.05 ps is allowed. We did not trace that difference.

Results
-------

``make check-handoff`` on r25::

    PASS gds: kinghorn_rte alone on top, 243.972 x 163.890 um as in the LEF, 290 cells
    largest difference 3.13 ps
    PASS hand-off views: every figure within tolerance at slow, typical, fast

300 port figures and 6 minimum periods were compared, 24 of the port
figures being the missing arcs of ``scan_out`` on both sides. The typical
corner agreed within 0.44 ps except at ``cpl_valid`` (see Tolerance). The
table gives the worse transition of each figure at SS and FF; the full table
is ``build/kinghorn_rte/reports/handoff_views.rpt``.
Setup and hold count from the clock pin with a sharp edge, and
clock-to-output drives 4 fF.

===============  ======  ==============  ================  ================  ===============
Port             Corner  Figures         Block (ps)        View (ps)         Difference (ps)
===============  ======  ==============  ================  ================  ===============
ack_valid        SS      setup / hold    115.0 / 137.1     115.0 / 137.1     0.0 / 0.0
ack_valid        FF      setup / hold    53.8 / 82.6       53.8 / 82.6       0.0 / 0.0
ack_data[0]      SS      setup / hold    25.2 / 116.6      25.2 / 116.6      0.0 / 0.0
ack_data[0]      FF      setup / hold    -1.9 / 70.8       -1.9 / 70.8       0.0 / 0.0
ack_data[64]     SS      setup / hold    89.3 / 90.7       89.3 / 90.7       0.0 / 0.0
ack_data[64]     FF      setup / hold    16.6 / 71.8       16.6 / 71.8       0.0 / 0.0
ack_ready        SS      late / early    676.5 / 468.8     676.8 / 468.5     +0.3 / -0.2
ack_ready        FF      late / early    336.6 / 242.2     336.9 / 242.2     +0.3 / -0.1
send_valid       SS      setup / hold    213.0 / 106.0     213.0 / 106.0     0.0 / 0.0
send_valid       FF      setup / hold    90.9 / 68.3       90.9 / 68.3       0.0 / 0.0
send_data[58]    SS      setup / hold    18.6 / 115.6      18.6 / 115.6      0.0 / 0.0
send_data[58]    FF      setup / hold    -12.1 / 78.7      -12.1 / 78.7      0.0 / 0.0
send_ready       SS      late / early    708.7 / 500.4     709.5 / 500.1     +0.8 / -0.2
send_ready       FF      late / early    354.6 / 259.4     354.9 / 259.4     +0.2 / -0.1
send_time[0]     SS      late / early    632.5 / 528.9     632.9 / 528.8     +0.4 / -0.1
send_time[0]     FF      late / early    321.2 / 277.6     321.6 / 277.5     +0.4 / -0.1
send_time[23]    SS      late / early    687.6 / 576.9     688.0 / 576.6     +0.4 / -0.3
send_time[23]    FF      late / early    338.9 / 292.9     339.2 / 292.8     +0.4 / -0.1
rtx_ready        SS      setup / hold    219.6 / 128.9     219.6 / 128.9     0.0 / 0.0
rtx_ready        FF      setup / hold    116.2 / 79.4      116.2 / 79.4      0.0 / 0.0
rtx_valid        SS      late / early    658.7 / 455.1     659.3 / 454.8     +0.6 / -0.4
rtx_valid        FF      late / early    335.9 / 235.8     336.1 / 235.6     +0.2 / -0.2
rtx_data[0]      SS      late / early    574.5 / 469.9     574.9 / 469.5     +0.3 / -0.4
rtx_data[0]      FF      late / early    282.2 / 240.2     282.4 / 240.0     +0.3 / -0.2
cpl_ready        SS      setup / hold    171.1 / 127.6     171.1 / 127.6     0.0 / 0.0
cpl_ready        FF      setup / hold    88.0 / 74.4       88.0 / 74.4       0.0 / 0.0
cpl_valid        SS      late / early    600.9 / 495.8     601.5 / 495.8     +0.6 / 0.0
cpl_valid        FF      late / early    301.9 / 252.4     302.2 / 252.3     +0.4 / -0.1
cpl_data[0]      SS      late / early    560.0 / 472.9     560.6 / 472.9     +0.6 / 0.0
cpl_data[0]      FF      late / early    279.5 / 238.7     279.8 / 238.7     +0.4 / 0.0
ahb_hsel         SS      setup / hold    543.4 / -64.2     543.4 / -64.2     0.0 / 0.0
ahb_hsel         FF      setup / hold    258.5 / -25.9     258.6 / -25.9     0.0 / 0.0
ahb_haddr[2]     SS      setup / hold    255.5 / -72.4     255.5 / -72.4     0.0 / 0.0
ahb_haddr[2]     FF      setup / hold    117.4 / -25.8     117.4 / -25.8     0.0 / 0.0
ahb_hwdata[31]   SS      setup / hold    159.8 / -80.5     159.8 / -80.5     0.0 / 0.0
ahb_hwdata[31]   FF      setup / hold    69.1 / -31.1      69.1 / -31.1      0.0 / 0.0
ahb_hreadyout    SS      late / early    282.2 / 211.8     282.4 / 211.6     +0.2 / -0.1
ahb_hreadyout    FF      late / early    135.5 / 104.8     135.6 / 104.8     0.0 / 0.0
ahb_hrdata[0]    SS      late / early    274.5 / 229.2     274.8 / 229.2     +0.2 / -0.1
ahb_hrdata[0]    FF      late / early    130.6 / 112.2     130.6 / 112.2     0.0 / 0.0
ahb_hresp        SS      late / early    260.8 / 208.3     261.1 / 208.2     +0.3 / -0.1
ahb_hresp        FF      late / early    123.0 / 103.1     123.0 / 103.0     0.0 / -0.1
scan_in[0]       SS      setup / hold    -59.4 / 153.0     -59.4 / 153.0     0.0 / 0.0
scan_in[0]       FF      setup / hold    -46.1 / 96.8      -46.0 / 96.8      0.0 / 0.0
scan_in[7]       SS      setup / hold    116.4 / -38.6     116.4 / -38.6     0.0 / 0.0
scan_in[7]       FF      setup / hold    50.5 / -17.5      50.5 / -17.5      0.0 / 0.0
scan_out[0]      SS      late / early    no arc            no arc
scan_out[0]      FF      late / early    no arc            no arc
scan_out[7]      SS      late / early    no arc            no arc
scan_out[7]      FF      late / early    no arc            no arc
core_clk         SS      minimum period  1021.5            1021.5            0.0
core_clk         FF      minimum period  614.2             614.2             0.0
fab_clk          SS      minimum period  782.6             782.8             +0.2
fab_clk          FF      minimum period  392.9             393.0             +0.2
===============  ======  ==============  ================  ================  ===============

No Liberty is written for shift mode. The block's own figures at the scan
ports in shift mode, from the netlist and the shift constraints, are in the
same report and in the integration notes (Scan).

What the views need from the chip
---------------------------------

The wrapper constraints first had no derates, on the view that the model
carried the block's own, and the check failed on every output. The model's
setup and hold figures do carry the derates, but its delay arcs are written
at the nominal delay. We read r25's views again with the wrapper constraints
less their derate lines, in timing sessions of our own on the hand-off
folder, and compared them with the check's block reports. All 132
clock-to-output figures were off by 5%, from 5.3 ps (``ahb_hresp``, FF) to
33.0 ps (``send_ready``, SS), early ones high and late ones low, while inputs
and periods agreed::

    FAIL slow send_ready late rise: view 675.73 ps against block 708.71 ps, -32.98 ps (allowed 7.09)
    FAIL slow send_ready early rise: view 551.47 ps against block 524.19 ps, +27.28 ps (allowed 5.24)

With the block's 5% cell and net derates set in the wrapper, every output
agreed within tolerance (3.13 ps at most, 0.80 ps at SS and FF), and the
setup and hold figures did not move, as the timer derates no check. The chip
must therefore time the block's instance under the same derates as its own
cells.

With ideal clocks the timer starts every arc of the model one clock tree
path before the pin: on r25 the capture clock of ``ack_valid`` read
-259.9 ps at SS and the launch of ``ack_ready`` -309.0 ps, the Liberty's
minimum and maximum clock tree paths. An ideal clock then stands for
the clock at the block's registers, not at its pin. The wrapper propagates
its clocks, which have no latency of their own, so the arcs count from the
pin.

Two traps of the hand-off were tried on r25:

- A fast view written in a session with both corners loaded
  (``tests/handoff/two_corners.tcl``) had the right clock-to-output but the
  slow minimum periods, 1,021.5 ps for ``core_clk`` and 782.8 ps for
  ``fab_clk`` against 614.2 and 392.9 ps.
- A fast view written from the constraints with their driving cells came out
  the same, byte for byte, as the one written without them, and both equal
  the fast view handed off. The driving cell matters on the reading side
  instead: with the block's constraints read as they are, the buffer at the
  clock port counted into every figure: the clock-to-output of
  ``ack_ready`` came out 23 ps later at SS and 9 ps later at FF, the setup
  of ``ack_valid`` 15 ps smaller at SS, and 274 figures failed over the
  three corners. The check reads them without their driving cells.

Seen to fail
------------

``make check-handoff-detects`` compares five planted faults with the
block's figures of the last check, and on r25 each failed as it should::

    == slow view with the setup of ack_valid moved by 10 ps
    FAIL slow ack_valid setup rise: view 125.04 ps against block 115.04 ps, +10.00 ps (allowed 2.00)
    == fast view written with both corners loaded
    FAIL fast core_clk period: view 1021.49 ps against block 614.21 ps, +407.28 ps (allowed 6.14)
    FAIL fast view's minimum period at core_clk is 1021.49 ps, not below the slow view's 1021.49 ps by more than 10.21
    == slow view read as the fast one
    FAIL fast view's clock-to-output at ack_ready fall is 665.93 ps, not below the slow view's 665.93 ps by more than 6.66
    == fast view missing
    FAIL fast: no report build/checks/handoff/detect/missing/model_fast.rpt: the timing session did not run
    == block report with a line of unknown form
    FAIL slow: build/checks/handoff/detect/line/netlist_slow.rpt line 46: 'clock latency adjustment' not understood

The edited arc failed that one figure alone. On the earlier build of commit
6da2d41, run by hand, the check also failed on an empty hand-off folder, on a
typical Liberty cut short (the reader stopped at a string with no end) and
with a time limit of 1 s a session. These three were not repeated on r25. On
r25 the check took about 16 s on this machine, and the planted faults about
13 s more.

Not checked
-----------

- The views' power and leakage, the pin capacitances and limits, and the
  LEF's pin shapes against the GDS. The GDS is read for its top cell and
  outline only.
- Timing in shift mode against a model, since none is handed off.
- Mirrored or rotated instances of the block.
- Ports other than the 25 listed in ``flow/blocks/kinghorn_rte/block.mk``.
