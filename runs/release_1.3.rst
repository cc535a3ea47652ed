Release 1.3
===========

Release 1.3 is release 1.2's layout G1-H with one metal-only change, level
``kinghorn_rte_1ghz_eco2``: ``TIME_INC`` resets to 34,359,738 on the 1.00 ns
part instead of 38,482,907, the 1.12 ns value. Twelve bits differ. Bits 0,
6, 9, 12, 13, 16, 17 and 22 go from 1 to 0, and bits 5, 11, 14 and 18 from
0 to 1. Releases 1.0 and 1.1 keep 38,482,907 and rebuild as released.

The change
----------

The RTL change is one constant in ``rte_regs``
(``eco/kinghorn_rte_1ghz_eco2.patch``, applied after the grade's own patch).
In the layout each changed bit keeps its data cone and gains one gate in
front of its flop. A bit that now resets to 0 takes ``D & ~core_rst``, and a
bit that now resets to 1 takes ``D | core_rst``. The register's two halves
lie beside clusters 18 (low half, x 76 to 82 um, y 80 to 87 um) and 14
(high half, x 124 um, y 34 to 47 um), so the change takes those two
clusters.

``core_rst`` comes from ``net2698`` of its distribution tree, a net whose
wires lie on M3 and below, through cluster 14's spare buffer. Each
cluster's first inverter makes the low-active level. The first plan tapped
``net2699``, whose wires reach M6, and rerouting it changed M5, V4, V5 and
M6 (``scripts/def_layers.py`` failed it), so the tap moved.

.. list-table::
   :header-rows: 1
   :widths: 10 14 34 42

   * - Bit
     - Reset
     - Spare cell
     - Pins
   * - 0, 13
     - 1 to 0
     - cluster 18, AND3x1 (two)
     - A old data, B ``~core_rst``, C tied high
   * - 6, 9
     - 1 to 0
     - cluster 18, AND5x1 (two)
     - A old data, B ``~core_rst``, C to E tied high
   * - 12
     - 1 to 0
     - cluster 18, AND2x2
     - A old data, B ``~core_rst``
   * - 5
     - 0 to 1
     - cluster 18, AO22x1
     - A1 old data, B1 ``core_rst``, A2 and B2 tied high
   * - 11
     - 0 to 1
     - cluster 18, NOR2xp33 and INVx2
     - NOR of old data and ``core_rst``, inverted
   * - 14
     - 0 to 1
     - cluster 18, OR2x2
     - A old data, B ``core_rst``
   * - 16
     - 1 to 0
     - cluster 14, AO22x1
     - A1 old data, A2 ``~core_rst``, B1 and B2 left tied low
   * - 17
     - 1 to 0
     - cluster 14, AND3x1
     - A old data, B ``~core_rst``, C tied high
   * - 22
     - 1 to 0
     - cluster 14, AND2x2
     - A old data, B ``~core_rst``
   * - 18
     - 0 to 1
     - cluster 14, OR2x2
     - A old data, B ``core_rst``
   * - reset
     -
     - cluster 14, BUFx4; INVx2 in each cluster
     - ``net2698`` to ``eco2_core_rst``; its two inverted copies

Cluster 18 holds five AND-type gates and two OR-type ones, and its low half
needs three OR bits, so bit 11 uses the NOR with the cluster's second
inverter. Sixteen spares are used: ten of cluster 18 (6 left) and six of
cluster 14 (10 left), 560 of 576 remain. Ten inputs moved from a tie-low to
a tie-high net.

Before it edits, the ECO script checks each bit's data cone by evaluating
the cells' Liberty functions: under reset it gives the released bit, a write
taken at ``TIME_INC`` gives the write data's bit, and a read gives the
stored bit, over 64 random draws of the other registers. It checks that the
tap carries ``core_rst`` and that each spare is free, and checks the new
cones afterwards. ``make check-eco-detects`` plants a wrong register address
and a tap of the low-active level (``net2697``); the stage stops on each::

    ECO FAIL bit 0: _11816_ gives 1 on a write of 0
    ECO FAIL net2697 does not carry core_rst

Timing
------

At the speed grade the change lands on the AHB write data into ``u_regs``,
bounded at 1.00 ns, and the reset tap loads the core reset tree. The plan
was timed before routing with the touched nets estimated from placement and
every other net from G1-H's extraction, and again after routing, in both
modes, against the ECO stage's margins (17 ps setup, 9 ps hold). The first
plan put bit 16 on an AND3 and bit 22 on the AND2 (23.1 ps at bit 16); with
bit 22 on an AND3 it read 6.2 ps, so the weakest drivers (bit 22's
INVxp67, bit 16's AOI22xp5) took the AND2 and the AO22.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Changed flops (SS setup / FF hold, ps)
     - planned
     - routed, flow extraction
     - routed, sign-off extraction
     - G1-H, flow extraction
   * - bit 16 (thinnest setup)
     - 40.5 / 90.4
     - 35.5 / 92.9
     - 49.7 / 90.0
     - 144.1 / 51.2
   * - bit 22
     - 42.3 / 100.5
     - 36.6 / 103.3
     - 48.4 / 100.2
     - 115.0 / 70.2
   * - all twelve, least
     - 40.5 / 60.1
     - 35.5 / 61.0
     - 48.4 / 59.3
     -

The sign-off extraction column is the flow's timer on sign-off's SPEF of
S20. Paths through the reset tap keep 126.4 ps of setup (flow extraction).
The block's worst paths are G1-H's: +21.7 ps setup and +6.1 ps hold on the
flow's extraction, and in shift mode the thinnest setup moved from 75.9 to
35.5 ps (the ``TIME_INC`` data paths).

Routing and masks
-----------------

The 33 touched nets (12 old data nets, 13 new ones, the tap, the buffered
reset and its two inverted copies, and the two clusters' four tie nets)
were routed on M2 to M4 in a session in which all 25,731 other nets were
held as special wiring: 373 um of wire, no DRC marker, 4 s. Their wires
were spliced into the changed DEF. ``scripts/def_layers.py`` on the final
DEF against G1-H's::

    nets_rerouted 33
    layer M1 changed 150 shapes      (V1 via enclosures only)
    layer V1 changed 150 shapes
    layer M2 changed 477 shapes
    layer V2 changed 134 shapes
    layer M3 changed 488 shapes
    layer V3 changed 180 shapes
    layer M4 changed 286 shapes
    layer V4 held ... layer M9 held
    masks M1 V1 M2 V2 M3 V3 M4

A re-spin of a 1.2 part needs seven masks, M1 to M4 and V1 to V3; the base
layers and V4 to M9 are release 1.2's.

Sign-off S20
------------

``signoff run signoff/kinghorn_rte_1ghz_eco2.toml --record`` on the ECO
layout (final DEF MD5 ``b4b285e0...``), 21 min 27 s::

    PASS  frozen       17 of 17 items passed, 231 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  rtl          7 of 7 items passed, 537 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed
    SIGNOFF PASS kinghorn_rte_1ghz_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen``: base layers, placement, clock tree, ports, pins, pin order,
outline and layers V4 to M9 unchanged; 0 cells added, removed, moved or
resized; 33 nets rerouted (goal: at most 33). ``record`` wrote the level's
rows to ``signoff.csv``. Sign-off's bench takes twelve runs at most, so it
runs the twelve released runs; ``test=time_base`` runs in ``make bench``,
the own checks and CI.

The released G1-H netlist against the new RTL is not equal (the
equivalence checker found a difference at ``send_time[0]``), and the ECO
netlist is (``make lec ECO=eco2``).

``make signoff`` (S21)
----------------------

Release 1.3 is commit 0c90763. From a clean clone of it beside the locked
limits, ``make signoff`` as one command, 8 threads, ran 102 min 26 s with no
error. It built all four levels from synthesis to GDS: release 1.0
(``kinghorn_rte``), the ECO level of release 1.1 on it, the speed grade of
release 1.2, and this level on the grade's routed database. For each level
it ran the whole sign-off, the own checks, the hand-off views and their
check. The final DEFs equal r25's (MD5 ``bf0239f5...``), E3's
(``95a6c36c...``), G1-H's (``3fd3da33...``) and this level's
(``b4b285e0...``) byte for byte::

    SIGNOFF PASS kinghorn_rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kinghorn_rte_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS kinghorn_rte_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       17 of 17 items passed, 212 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 129 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte_1ghz_eco2: 31 passed; not applicable: antenna, rebuilt, levels

``record`` held each level within 2% of S13, S14, S17 and S20. The own
checks of this level passed with the figures below: skew 46.2 / 33.7 / 30.0
ps, idle ratio 13.21% at typical, SLVT 12.2%, 1,295 hold cells, the reset
assertion check (16 endpoints) and its planted bypass, the floorplan check
with 16 spares used and the planted half-made spare, the two planted script
faults, scan shift through 8 chains, the four-state check, the pins against
release 1.0's, ``banks7`` and ``test=time_base``. The hand-off views passed
their check (largest difference 0.85 ps), and every planted fault of the own
checks failed as it must.

``signoff run --release`` (S22)
-------------------------------

In the same clone after ``make signoff``, each with its own ``--out``, one
after the other. No item is pending at any level, so nothing is open::

    signoff run signoff/kinghorn_rte.toml --release             14 min 51 s, exit 0
    SIGNOFF PASS kinghorn_rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/kinghorn_rte_eco1.toml --release        16 min 46 s, exit 0
    PASS  frozen       10 of 10 items passed, 158 s
    PASS  faults       2 of 2 items passed, 209 s
    SIGNOFF PASS kinghorn_rte_eco1: 31 passed; not applicable: antenna, rebuilt, levels

    signoff run signoff/kinghorn_rte_1ghz.toml --release        13 min 21 s, exit 0
    PASS  frozen       4 of 4 items passed, 164 s
    SIGNOFF PASS kinghorn_rte_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/kinghorn_rte_1ghz_eco2.toml --release   16 min 32 s, exit 0
    PASS  frozen       17 of 17 items passed, 131 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 239 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte_1ghz_eco2: 31 passed; not applicable: antenna, rebuilt, levels

``record`` passed on every level. The checks not applicable: the kit has no
antenna rules, no rebuilt view or hardened macro is listed, release 1.0
freezes nothing, and only the ECO levels list fault cases.

Before and after
----------------

G1-H (release 1.2, S17) against the ECO layout (release 1.3, S20), both at
1.00 ns; the idle ratio and SLVT share are from the own checks on each
layout (``make power-ratio``, ``make check-cells``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - G1-H
     - ECO layout
     - Note
   * - Setup WNS, TNS at SS
     - +9.3 ps, 0
     - +9.3 ps, 0
     - the ACK input on both
   * - Hold at FF
     - +7.1 ps
     - +7.1 ps
     - a scan shift path on both
   * - Shift setup at SS
     - +90.7 ps
     - +48.6 ps
     - the ``TIME_INC`` data paths
   * - Wire length
     - 330,323 um
     - 330,659 um
     - +336 um; 263,740 and 263,976 vias
   * - Workload power
     - 60.88 mW
     - 60.63 mW
     - standard cells 7.57 and 7.56 mW; the SRAM estimate moves with the bench's activity
   * - Idle standard-cell power, typical (SS)
     - 13.35% (16.36%)
     - 13.21% (16.23%)
     - limit 15% at typical
   * - Static IR drop, VDD / VSS
     - 2.11% / 1.96%
     - 2.10% / 1.95%
     - limit 3%
   * - SLVT share
     - 12.2%
     - 12.2%
     - no cell swapped
   * - Spares left
     - 576 in 32 clusters
     - 560 (cluster 18: 6, cluster 14: 10)
     - 16 used

The hand-off views moved by at most 0.80 ps: setup at ``ahb_hwdata[27]``
(SS), with the clock's tree paths within 0.39 ps and the minimum periods
within 0.15 ps (``make compare-views ECO=eco2 DESIGN=kinghorn_rte_1ghz``,
which now reads each table by its indices, since the typical view's writer
gave eleven output tables other indices). ``make check-handoff`` passed with
the largest difference 0.85 ps, as on G1-H.

For the next spare mix
----------------------

Every bit was made with the spares as built, in two clusters. Two gaps
showed. A cluster's two OR-type gates (OR2, AO22) were one short for the
low half's three bits that now reset to 1, so one bit took a NOR and the
cluster's second inverter. The reset came to the clusters from the only
net of its tree with no wire above M4, 21 um from cluster 14, and reached
cluster 18 through cluster 14's buffer by a detour round the bitmap macros
on M2 to M4 (148 um of wire on that net). A next layout could hold a third
OR-type gate a cluster and a tap of the core reset beside each cluster.

CI
--

``.ci/run`` on a clean clone with an empty HOME. On commit 5427d1b, whose
CI steps are those of the release commit, ``make ci`` passed in 36 min 30 s,
with the release's ``make signoff`` running beside it on the same machine.
The level adds the library check, the patch order, its lock, design, bench
and fault checks, ``test=time_base``, the grade's layout to the end and the
change on it, the equivalence proof, the spare and script fault checks and
the early sign-off. CI then ran its independent parts side by side (commit
21b08a6): on commit d5b7ab3 ``make ci`` passed in 19 min 38 s, with the
release runs below beside it, and on commit ad26ad8, alone on the machine,
in 16 min 30 s (exit 0). Nothing of the ECO stage is left out of CI.

