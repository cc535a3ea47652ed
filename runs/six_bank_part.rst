The six-bank part
=================

Level ``kinghorn_rte_b6``: release 1.1's function at ``NUM_BANKS`` = 6
(1,536 connections) as a part of its own, on its own outline. Layout runs
B1 to B4, sign-off runs S23 to S27. The plan is in ``doc/plan.rst`` (The
six-bank part). The part is released in release 1.4 (``release_1.4.rst``,
with the sign-off runs S28 to S31 that followed the bench's id-order case).

First synthesis and outline
---------------------------

Synthesis of the prefixed copy (run B1) gave 18,728 cells, 4,612 registers
and 2,251 um2 of cells, with 13,079.2 um2 in the 14 macros. The plan
estimated about 18,000 (18,450 at eight banks less two legs of the bank mux
and two banks' control). The division by six that takes an id's bank and
row in intake costs more than the two legs save, so the part has 278 cells
more than the eight-bank block, 4% over the estimate; the plan now gives the
measured count. The locked ceiling is 36,000.

At 52% of (cells, taps, macros) over a 1.5:1 core the outline is a core of
212.922 x 141.750 um and a die of 217.242 x 146.070 um, 31,732.5 um2, inside
the locked 30,000 to 32,700 um2. It is frozen in
``flow/blocks/kinghorn_rte_b6/setup.tcl``. With the spare clusters the
floorplan reads 52.4% (``make check-floorplan``).

First placement (B1)
--------------------

The central band was placed on that outline before any tree or routing:
three bank columns on each side of a band 43.3 um wide, the wheel macros at
the east edge with their own channel, the pins on their edges, a strip along
the south edge for the south pins. ``kinghorn_rte_b6_first_place.png`` is
that placement (``make picture DESIGN=kinghorn_rte_b6`` on B1, scaled to
720 pixels with ImageMagick's ``convert -resize 720x``): the band's logic
fills its north half around the read data and thins toward the south strip,
where the completion and AHB logic sits by its pins; small groups of cells
stand in the channels by the macros' pins. The placed design, with r25's
clock model and the flow's placement margin of 99 ps, read:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Path class (``make path-classes CHECK_STAGE=place``)
     - Slack, ps
     - Path
   * - ``ack_in``
     - +75.0
     - ACK input across the west columns to the skid buffer
   * - ``wheel``, ``to_wheel``
     - +112.8, +118.8
     - wheel macros to and from the band
   * - ``send_in``
     - +243.3
     - send input across the east columns
   * - ``forward_merge``
     - +165.6
     - forwarding mux into the one-cycle merge
   * - ``read_stage``
     - +283.9
     - farthest bank's read data into the RD stage
   * - ``macro_read``, ``macro_write``
     - +272.6, +187.9
     - macro pins
   * - every class
     - +75.0 worst
     - no class fails; TNS 0

``kinghorn_rte_b6_first_congestion.png`` is the viewer's estimate of
routing congestion over that placement (RUDY, ``make congestion
DESIGN=kinghorn_rte_b6`` on B1 rebuilt from its settings in a scratch
checkout, which gave the same placement: slack +75.0 ps, hold -14.1 ps and
the same tightest area; scaled with ``convert -resize 720x -colors 128``).
Its hottest rows run across the back-to-back columns (banks 1 and 2, 3 and
4) at the joint of the state and bitmap macros, about 100 um up, where the
bitmap read data and the top of the state read data leave the outer columns
for the band, and into the band's west edge at that height. Global routing
of the placement ended with no overflow (7,928 tracks short after the first
routes, none after the rounds). Use was 4% on M2, 11% on M3,
12% on M4, 6% on M5, 20% on M6 and 7% on M7: M6 carries the ACK and send
records and the read data across the macros. The tightest area was at
(114.0, 80.9) um, the band's east edge at bank 3's read data, at 121% of what
detailed routing can fill, and 6.3% of the die was above 100%. We kept the
band: every path class met with margin at placement, the congestion sat
where read data enters the band and routed clean, and nothing called for a
redesign inside the outline.

Closure runs
------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result
   * - B1
     - First flow of the part. The tree stage took the 26 spare clock gates
       for the design's coarse gates and moved them to the ``core_clk`` pin.
     - Stopped in routing. The library's ``clock_gates`` now leaves spare
       gates in their clusters; B1 then ran to the end: +75.0 / +4.0 / +64.9
       ps (placement, tree, final on the flow's extraction), hold +8.5 ps.
   * - B2
     - Clock model from B1's tree (registers 376.2 ps against r25's 329.9;
       the ACK skid-buffer gate 250.3 against 211.6). r25's estimate had
       placed hold cells on the ACK inputs for a clock 100 ps earlier than
       this tree gives, which cost B1 the ACK path after the tree (-1.2 ps).
     - +104.2 / +0.2 / +68.6 ps, hold +11.9 ps.
   * - S23
     - Sign-off of B2. The function checks ran on the released bench, which
       fails at six banks, and the run was stopped; the layout checks ran
       again with ``--only``.
     - Every layout check passed: setup +80.8 ps (SS), hold +0.7 ps (FF, a
       send input), shift +123.1 ps, IR 1.79%, skew 24.4 ps. The margin rule
       on its extraction: placement 102 (99 in use), tree 42 (67), route 26
       (25), ECO 6 (10); hold tree 8 (21), route 15 (7, fails), ECO 8 (5,
       fails). The floorplan check failed one item: a point of the band
       40.0 um from a cluster, over 35.
   * - B3
     - Margins by the rule from S23, and spare clusters at 24 um along each
       row (36 before).
     - +112.6 / +6.2 / +51.8 ps, hold +10.0 ps; 34 clusters, farthest point
       25.9 um.
   * - S24
     - Layout checks of B3 (``--only``, every group but the function ones
       and the goals). A first start was stopped when make rebuilt the
       layout under it with a thread count of 4, which gave the same DEF;
       the run shown started after that rebuild.
     - All passed: setup +71.0 ps (SS), hold +6.1 ps (FF), shift +118.5 ps.
   * - B4
     - Layer RC fitted to this part's routed block. ``make check-rc`` on B3
       read the M6 capacitance 12.4% and M7's 10.2% off release 1.0's fit:
       the ACK, send and read-data wires run long on M6 over the macros.
     - +99.9 / +62.2 / +47.8 ps, hold +8.5 ps; every layer within 2.4%.
       This is the part's layout (commit b448415, final DEF MD5
       ``c04b071d...``).
   * - S25
     - Layout checks of B4 (``--only``, as S24).
     - All passed: setup +55.4 ps (SS), hold +7.4 ps (FF), shift
       +125.1 ps, IR 2.06%, 45.3 mW.
   * - S26
     - The whole run on B4 with ``--record``.
     - See below.

S26, the whole run on B4 with ``--record``, from commit b448415, gave
SIGNOFF PASS:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: bench_line_rate_permille=1000 bench_full_bucket_lag_us=5 bench_ack_rtx_cycles=10
     synth_cells=18714 die_area_um2=31733 wire_length_um=2.7401e+05 power_mw=45.318
     setup_slack_ns=0.05542 hold_slack_ns=0.007404
   SIGNOFF PASS kinghorn_rte_b6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on B4 all pass: ``make check-clock`` (skew 35.2 /
29.9 / 27.7 ps), ``check-hold-cells`` (1,126), ``check-cells`` (SLVT
3.7%), ``check-rc`` (within 2.4%), ``check-margins`` against S26's
extraction, ``check-reset`` with its planted fault, ``check-floorplan`` at
the floorplan, global placement and the end with ``check-detects``,
``scan-sim`` and ``xcheck`` with their planted faults, ``power-ratio``
(11.96% at TT) with its planted faults, ``make handoff``,
``check-handoff`` (largest difference 0.81 ps) and its planted faults, and
``check-chip-top`` and ``check-part-names`` with theirs.

The margins in use pass the rule's check on B4 (no endpoint of the 500
worst over 30 ps beyond its margin, every hold margin covering the largest
optimism). Measured on B4 itself the rule gives 116 / 54 / 23 / 6 ps of
setup margin at placement, after the tree, at global route and in the ECO,
against 102 / 42 / 26 / 6 in use, and 7 / 10 / 3 ps of hold against
8 / 15 / 8: as on the speed grade, the rule moves with the margins it is
measured under, and the iteration stopped at margins that pass it.

S27 repeated the whole run with ``--record`` on B4 after the bench's
workload run gained the walker's worst catch-up (commit 6375dcf): SIGNOFF
PASS, 28 checks, with ``bench_catch_up_lag_us=11`` and
``bench_one_bank_lag_us=20`` among its figures. Its power (41.5 mW) and
drop (1.90%) read lower than S26's (45.3 mW, 2.06%) on the same layout,
because sign-off averages them over the whole workload run, which the new
cases lengthen from 92 to 225 us with waits; the records quoted S26's. The
rows of ``runs/signoff.csv`` were S27's until S29 (``release_1.4.rst``),
whose figures the records quote since: 40.97 mW and 1.88%.

The tree stage ended B1 to B4 with setup between +0.2 and +62.2 ps on the
flow's estimates, and routing and the ECO took every run to at least +47.8
ps on the flow's own extraction. Global routing ended with no overflow in
each run; the tightest area moved with the placement between the band's
east edge and the east pin channel (120 to 121%). The router left no
marker after the ECO in any run.

The part against release 1.0
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (r25, S13)
     - Six-bank part (B4, S25)
     - Source
   * - Setup WNS / TNS at SS
     - +87.9 ps / 0
     - +55.4 ps / 0
     - sign-off ``slack``
   * - Hold at FF
     - +4.8 ps
     - +7.4 ps
     - sign-off ``slack``
   * - Shift setup at SS
     - +99.1 ps
     - +125.1 ps
     - sign-off ``slack``
   * - Core skew at SS / TT / FF
     - 33.4 / 21.6 / 17.9 ps
     - 35.2 / 29.9 / 27.7 ps
     - ``make check-clock``
   * - Insertion, mean at SS
     - 327.7 ps
     - 339.3 ps
     - ``make check-clock``
   * - Idle power at TT (SS)
     - 10.85% (12.28%)
     - 11.96% (13.64%)
     - ``make power-ratio``
   * - IR drop
     - 2.11%
     - 2.06%
     - sign-off ``ir``
   * - SLVT share at the end
     - 2.8%
     - 3.7%
     - ``make check-cells``
   * - Wire length
     - 308,830 um
     - 274,011 um
     - sign-off figures
   * - Cells after synthesis (sign-off's count)
     - 18,432
     - 18,714
     - sign-off ``size``
   * - Placed cells, utilisation at the end
     - 23,000, 54.2%
     - 23,404, 54.7%
     - sign-off figures
   * - Hold cells
     - 1,495
     - 1,126
     - ``make check-hold-cells``
   * - Spares
     - none
     - 34 clusters, 714 cells (with ties), 34 clock gates off
     - ``make check-floorplan``
   * - Power on the workload
     - 58.8 mW
     - 45.3 mW (39.8 mW in the 14 macros)
     - sign-off ``power``
   * - Die
     - 243.972 x 163.89 um
     - 217.242 x 146.070 um
     - sign-off figures

The setup margin is smaller than release 1.0's; the worst path of B4 at SS
is an ACK input across the west columns into a skid-buffer flop, as in
release 1.0. Hold at FF sits on a path from the ACK skid buffer into
intake (``u_ack_in.head_data_q[65]`` to ``u_intake.ra_sack[1]``). The
tree is 12 ps longer on average than r25's, since the root at the south edge
climbs the whole band to the bitmap macros' clock pins at the top of the
columns; the skew stays within half the limit.

Gaps of the new-block notes
---------------------------

The part was started from ``doc/flow.rst`` (Starting a new block). What the
library lacked, and what was added to it for every level:

1. A block built from another block's RTL under names of its own. Speed
   grades patched a copy but kept its names. ``PART_PREFIX``,
   ``PART_BASE_TOP`` and ``PART_PARAMETERS`` with ``scripts/part_copy.py``
   make the prefixed copy.
2. The scan and four-state benches instantiate the top by name.
   ``PART_BENCHES`` copies them renamed.
3. The notes listed ``BENCH_TOP`` as a setting of the fragment, but the
   bench script built and ran the released bench top whatever it said. It
   now takes ``BENCH_TOP``, and the block's own runs come from
   ``OWN_BENCH_RUNS``.
4. Spare clusters had no clock gate or reset tap. ``spares(clock_gate)`` and
   ``spares(reset_tap)`` add them, and the floorplan check holds them.
5. The tree stage took any clock gate for a design gate and moved the spare
   gates to the clock pin (B1). Spare gates are now left in their clusters,
   and the floorplan check holds each cluster to one run on one row.
6. Spare flops with no clock failed the flow's gate and gave the clock
   report a latency of minus infinity and the skew check an error. They are
   counted apart.
7. A reset tap on a net that placement rebuffers with inverter pairs and
   delay buffers failed the floorplan check's trace (B3, B4). The trace now
   passes buffers, delay buffers and pairs of inverters.
8. ``make path-classes`` needed a built tree, so the first placement could
   not be judged by class. It now reads a placed stage with the clock model.
9. Sign-off's feed points had been written by hand for release 1.0's
   outline. ``scripts/bump_feeds.py`` writes them from a DEF.
10. CI and ``make signoff`` knew the released level, ECO levels and speed
    grades only. ``PARTS``, ``make ci-parts``, ``check-chip-top`` and
    ``check-part-names`` take a part in.
11. The notes' table of setup arrays left out ``clock``, ``spares``,
    ``hold_classes`` and ``path_classes``, which the library and checks
    read.

``doc/flow.rst`` now has a section on parts and the missing arrays. r25,
E3, G1-H and the release 1.3 layout rebuild byte for byte with the changed
library (``bf0239f5``, ``95a6c36c``, ``3fd3da33``, ``b4b285e0``).

CI
--

``make ci`` runs the part beside the ECO levels and the speed grades
(``make ci-parts``): the library check, the chip top with its planted fault,
the lock, design and bench checks, and beside them the flow through global
placement with the floorplan, scan and reset checks, the equivalence proof
and the early sign-off. ``.ci/run`` on a clean clone with an empty HOME
passed on commit 836b13f in 21 min 57 s, where the part's floorplan check
still built the routed layout, and on commit 487e275, which stops it at
global placement, in 20 min 8 s (exit 0), against 16 min 30 s before the
part. On commit 6375dcf, with the longer workload run, it passed in 26 min
45 s with S27 running beside it on the same machine.

Not done, and noticed
---------------------

- The outline's exact figure was not in the locked limits, which bounded
  the die to 30,000 to 32,700 um2; since commit 1740bb6 they hold 31,732 to
  31,733 um2, which S29 passes.
- The viewer's map of the global router's congestion stays empty headless;
  the congestion picture is the viewer's placement estimate (RUDY), drawn
  after the run from B1's settings rebuilt in a scratch checkout, and the
  router's own figures come from its report (use by layer, the tightest
  area and the share above 100%).
- The walker's worst catch-up was added to the bench after S26 (commit
  6375dcf): every connection fails at its pop and files again from the
  start queue, which reads ``LAG_MAX`` 11 us in random order (16 us bound,
  plan 12.1 us) and 20 us grouped by bank (31 us, plan 20.8 us). S27 ran
  with it. A second pop as the further step is not produced. A list in id
  order read 17 us in a first draft of the case; the id-order case of
  release 1.4 reads 10 us, and the lag of each order, with its bound, is in
  ``release_1.4.rst``. The part's bench is otherwise
  release 1.1's with its listed gaps; its own further gaps are in the
  README.
- One mutant survives, as on release 1.0: mutant 28, a stuck clock-gate
  enable in the completion queue, which changes only power.
- The clock tree path from the south root is 12 ps longer than r25's; a
  root nearer the middle of the band was not tried.
