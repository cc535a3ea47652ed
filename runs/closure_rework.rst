Closure at the cause: clock model, margins, hold repair, global routing
=======================================================================

Runs r19 to r25 (commits e6b5fe0 to 014325b). r18 is the layout before,
r25 the layout kept. Figures at the slow corner unless named.

Clock model at placement
------------------------

Cause. Placement timed ideal clocks, with every sink at zero. The built tree
of r18 reached the coarse gates at the ``core_clk`` port 75 to 149 ps after
the root and the registers 313 ps after it (read on r18's tree-stage
database with the classes that ``reports/cts.clock_classes.rpt`` now gives).
A path into a gate's enable therefore lost up to 240 ps when the tree was
built, and port paths and paths between branches lost the 5% derates on an
uncommon 300 ps. The 250 ps placement margin covered it, and placement repair
put 21 to 24% of the cells in SLVT.

Fix. Before the tree each sink pin gets the latency of its class, with the
derates, and the ports count from the registers' latency
(``doc/flow.rst``, Clock model at placement). Three attempts led there:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result
   * - r19a
     - Latency by class, set on the gates' clock pins and the macro pins;
       the registers took the clock's latency
     - The ideal latency of a gate's pin passed to the registers behind it:
       gated registers read 119 ps in place of 313. After the tree the
       worst endpoint fell to -44.8 ps, placement SLVT 21.0%
   * - r19b
     - The same, with a latency on every sink pin
     - Place to tree: +106 ps at placement, +13.6 ps after the tree.
       Placement SLVT 13.7%
   * - r19d
     - One latency for each port gate, since the depth of a port gate in
       the tree follows its fan-out (65 to 166 ps)
     - Place to tree on the 500 worst endpoints of placement: mean loss
       11.0 ps, deviation 8.1 ps, largest 100.8 ps (r19c, one value for all
       port gates: 11.8, 15.0 and 173.7 ps)

On r24 the loss is 9.2 ps on average (deviation 6.9 ps). The largest, 98.5 ps,
is at the enable of the port gate ``u_start_gate``, which the tree stage
repairs. We did not trace its cause.

Margins
-------

Each stage's setup margin is now the mean optimism of its 500 worst endpoints
against sign-off plus three deviations, pooled over r21 to r23
(``doc/flow.rst``, Margins by stage): 99 ps at placement and 67 ps after the
tree, against 250 and 75 ps in r18.

.. list-table::
   :header-rows: 1
   :widths: 8 16 38 38

   * - Run
     - Margins (ps)
     - ``make check-margins``
     - Cause of the largest reading
   * - r19c
     - 90, 75
     - place FAIL, 87 of 500 over 30 ps, largest 57.3 ps
     - the leakage recovery took paths that placement read at 199 ps down to
       52 ps (threshold 75 ps)
   * - r19d
     - 90, 75
     - place FAIL, 9 of 500 over 30 ps, largest 52.3 ps
     - hold cells on the port inputs after the tree cost 140 ps of setup
       on ``u_ack_in.tail_data_q``
   * - r20
     - 91, 56
     - PASS, largest 15.0 and -5.5 ps
     - port hold repaired at placement, leakage threshold 110 ps
   * - r21
     - 92, 74
     - PASS, -4.5 and -9.0 ps
     -
   * - r22
     - 94, 59
     - PASS, 3.2 and -10.3 ps
     -
   * - r23
     - 94, 59
     - PASS, 23.0 and -45.6 ps
     - layer RC fitted again
   * - r24
     - 99, 67
     - PASS, -25.6 and -8.7 ps
     - margins from the pooled spread of r21 to r23

The spread moves from run to run: mean plus three deviations at placement was
94.4, 90.2 and 110.0 ps on r21 to r23, and 92.8 ps on r24. Pooled it is
99.3 ps, under the 100 ps that the margin must stay within. SLVT at
placement was 11.1 to 14.8% over r21 to r24 (12.6% on r24), against 21 to
24% with the 250 ps margin. The scan enable's setup is no longer timed in
the flow: it switches only in shift mode, whose constraints time it at
10 ns, and at 1.12 ns its 4,620 loads held the tree stage's repair at
13.6 ps.

Hold repair
-----------

Cause. ``make check-hold-cells`` counts the hold cells of the routed block by
the class of the worst hold path through each, at the fast corner with the
scan enable free. On r18 rebuilt from commit 6da2d41 (DEF equal to r18's):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Class
     - r18
     - r25
     - Worst hold slack on r25
   * - Scan shift
     - 2,959
     - 1,067
     - 8.7 ps
   * - Port inputs
     - 270
     - 305
     - 13.7 ps
   * - Port outputs
     - 0
     - 4
     - 44.5 ps
   * - Scan enable
     - 6
     - 3
     - 29.9 ps
   * - SRAM address
     - 51
     - 26
     - 29.7 ps
   * - SRAM write word
     - 46
     - 14
     - 41.5 ps
   * - SRAM enables
     - 19
     - 12
     - 28.9 ps
   * - Crossings
     - 0
     - 0
     -
   * - Other
     - 257
     - 64
     - 23.2 ps
   * - Total
     - 3,608
     - 1,495
     -

Most hold cells sat on the scan chains, not on the SRAM inputs as an earlier
note had it. A shift hop from a flop's output to the next flop's scan input
meets hold by 8 to 18 ps at the fast corner without a cell, and the flat
25 ps margin after the tree put a cell on nearly every hop. Three causes were
fixed where they arise:

- The chip's hold margin now stands in the constraints, as -25 ps port
  minimums, and port paths are repaired at placement.
- The margin after the tree is 21 ps, the largest optimism of the tree
  stage's 500 worst hold endpoints against sign-off (20.2 ps in r19c). The
  mean optimism is under 1 ps.
- The router's repair padded hold ends that met the margin narrowly, and at
  global route it resized every cell for area, which took the tree stage's
  hold slack. Only ends that
  miss are now repaired, and after the tree only the cells of failing paths
  change. r19a put 1,526 hold cells in at global route; changing only the
  cells of failing paths still left 1,440, and with the padding off as well
  123 (r19c).

With a 4 ps margin after the tree (r19c) the block had 578 hold cells, but
the tree stage then read hold up to 20.2 ps too well, and a scan path ended
at -5.8 ps in a timing session of the fast corner alone. The SRAM classes
fell to 52 cells without a clock schedule, so the earlier macro clock pins
and the shared delay on the write word were not tried.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r18 (S9)
     - r25 (S13)
   * - Hold cells (``make check-hold-cells``)
     - 3,608
     - 1,495
   * - Setup slack, sign-off
     - +57.0 ps
     - +87.9 ps
   * - Hold slack, sign-off
     - +18.8 ps (FF)
     - +4.8 ps (FF)
   * - Cell area
     - 3,437.8 um²
     - 3,257.5 um²
   * - Idle ratio, typical / SS
     - 10.5% / 11.8%
     - 10.85% / 12.28%
   * - Clock skew with the macro pins, SS
     - 31.9 ps
     - 33.4 ps

Global routing
--------------

The record of r17 and r18 read three tracks of overflow at the end of global
routing. That was the count after the router's main rounds. Its first extra
round cleared them, and its final congestion report, from which detailed
routing starts, read zero::

    [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 3 edges short of tracks.
    [INFO GRT-0101] Running extra iterations to remove congestion.
    Total          5801245        521939            9.00%             0 /  0 /  0

With the extra rounds left out (``-congestion_iterations 0``) the router
names the three edges of r18: horizontal edges at x = 108 to 117 um,
y = 31 to 34 um, at the top of the logic band under the back-to-back pair of
banks 3 and 4, where the write word and the read data turn into the pin
channels. Later layouts add edges in the pin column of bank 4's state macro
and over the tops of the bitmap macros. We tried soft placement blockages: a
strip of 1.5 or 3 um beside each bank macro's pin edge, and a strip of 4 to
8 um at 30 to 65% density along the top of the band. Five variants gave 1 to
7 tracks after the main rounds at placement, against 2 to 16 without them,
the same spread that placement alone gives, and none changed the share of the
die above detailed routing's capacity (0.7 to 1.5%). They were not kept. In
r24 the count after the main rounds is 1 track, and the final report reads
zero.

Kept layout
-----------

r24 (S12) signed off with hold at +0.05 ps at FF, on the path from
``scan_in[4]`` to a scan input, where the flow's own final timing read
+2.6 ps. The ECO's hold margin went from 2 to 5 ps to cover that offset. r25
is r24 with one cell resized in the ECO; every stage before it is the same,
byte for byte. S13, the whole sign-off run with ``--record`` on r25:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r24 (S12)
     - r25 (S13)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup, SS / TT / FF
     - +87.9 / +233.5 / +301.7 ps
     - +87.9 / +233.5 / +301.7 ps
   * - Hold, FF / TT / SS
     - +0.05 / +17.9 / +32.5 ps
     - +4.8 / +17.9 / +32.5 ps
   * - Shift setup, SS
     - +99.1 ps
     - +99.1 ps
   * - Port skew, clock slew
     - 12.3 ps, 28.1 ps
     - 12.3 ps, 28.1 ps
   * - IR drop, VDD / VSS
     - 2.11% / 1.58%
     - 2.11% / 1.58%
   * - Power
     - 58.79 mW
     - 58.79 mW
   * - Cell area, placed cells
     - 3,257.7 um², 23,000
     - 3,257.5 um², 23,000

The worst hold path of S13 runs from ``scan_in[2]`` to the scan input of
``u_regs.err_q``. Own checks on r25 (``make own-checks``, ``make
check-handoff``): skew 33.4 / 21.6 / 17.9 ps at SS / TT / FF with the macro
pins, macro clock slew 19.1 ps, idle ratio 10.85% (TT) and 12.28% (SS), SLVT
2.8%, layer RC within 2.8%, stage margins as above, 1,495 hold cells, reset
assertion 16 endpoints, scan shift through 8 chains, four-state reset check,
floorplan and scan targets (run again after commit be31be2, which mended the
check's clash with the setup's clock array), hand-off views within tolerance (largest
difference 3.13 ps).

Not done
--------

- The setup margins at global route (25 ps) and in the ECO (10 ps) were
  measured but not derived again. A scratch run of r25's route and final
  stages (same final DEF, byte for byte) wrote each stage's endpoint slack
  after its repair. Against sign-off, the 500 worst endpoints of global route
  read a mean optimism of -1.2 ps (deviation 21.9 ps, largest 36.6 ps, 11.6 ps
  over the margin), and those of the ECO 25.3 ps (deviation 14.0 ps, largest
  59.5 ps). The ECO's optimism is the leakage recovery, which takes slack
  above 110 ps by design. The rule of the earlier stages would give 65 and
  67 ps; it was not applied, since it would keep slack from the leakage
  recovery for no timing gain.
- The clock schedule for the SRAM inputs was not tried, since those classes
  hold 52 cells.
