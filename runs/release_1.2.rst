Release 1.2
===========

Release 1.2 is commit cb64b1c: release 1.1's function laid out anew for
``core_clk`` at 1.00 ns, layout G1-H of the speed grade ``kinghorn_rte_1ghz``
(``runs/speed_grade_1ghz.rst``), beside releases 1.0 (commit 5a320b2, layout
r25) and 1.1 (commit ebc8c8a, layout E3). Both runs below started from a
clean clone of cb64b1c beside the locked limits; later commits change only
documents and records.

``make signoff``
----------------

One command from the clean clone, 8 threads, 71 min 34 s, exit 0. It built
all three levels from synthesis to GDS: release 1.0 (``kinghorn_rte``), the
ECO level (``kinghorn_rte_eco1``) on 1.0's routed database, and the speed
grade (``kinghorn_rte_1ghz``). For each level it ran the whole sign-off, the
own checks, the hand-off views and their check. The final DEFs equal r25's
(MD5 ``bf0239f5...``), E3's (``95a6c36c...``) and G1-H's (``3fd3da33...``)
byte for byte::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       10 of 10 items passed, 168 s
    PASS  faults       2 of 2 items passed, 99 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte_eco1: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  slack        42 of 42 items passed, 136 s
    PASS  frozen       4 of 4 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` held each level within 2% of its recorded run (S13, S14 and S17
in ``signoff.csv``), and ``lock`` compared the locked limits, RTL, bench and
patch. The own checks passed on every level with the figures of
``release_1.0.rst``, ``eco1.rst`` and ``speed_grade_1ghz.rst``; on the speed
grade: skew 46.2 / 33.4 / 29.7 ps, idle ratio 13.35% at typical, SLVT
12.2%, 1,295 hold cells, every stage margin within the rule, the pins as
release 1.0's, the floorplan check with the spares at three stages, scan
shift through 8 chains, the four-state check, the reset assertion check and
the seven-bank run at 1.00 ns. The hand-off views passed their check on
every level (largest difference 0.80, 0.79 and 0.85 ps; the check reads an
output's extreme arrival since commit 6ea12f1, where release 1.1's record
read 3.13 and 3.14 ps), and every planted fault of the own checks failed as
it must.

``signoff run --release``
-------------------------

In the same clone after ``make signoff``, each with its own ``--out``, one
after the other. No item is pending at any level, so nothing is open::

    signoff run signoff/kinghorn_rte.toml --release        13 min 26 s, exit 0
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/kinghorn_rte_eco1.toml --release   16 min 19 s, exit 0
    PASS  frozen       10 of 10 items passed, 156 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 123 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte_eco1: 31 passed; not applicable: antenna, rebuilt, levels

    signoff run signoff/kinghorn_rte_1ghz.toml --release   13 min 24 s, exit 0
    PASS  frozen       4 of 4 items passed, 166 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checks not applicable: the kit has no antenna rules, no rebuilt view or
hardened macro is listed, release 1.0 freezes nothing, and only the ECO
level lists fault cases.

CI
--

``.ci/run`` on a clean clone of commit bf3ec59 (the flow inputs of cb64b1c)
with an empty HOME ran ``make ci`` with the speed grade's steps in 11 min
36 s (lock, the flow through global placement with the floorplan, scan,
reset and pin checks, the equivalence proof in 21 s, and the early sign-off
of the placed design). On commit 87d797b (documents and records since) it
ran again in 12 min 54 s, exit 0. Nothing moved out of CI.

Before and after
----------------

r25 (release 1.0) at its own 1.12 ns against G1-H (release 1.2) at 1.00 ns,
both at SS unless named; sign-off figures are from S13 and S17, the rest
from the own checks on each layout (``make check-clock``, ``check-cells``,
``power-ratio``, ``path-classes``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r25 at 1.12 ns
     - G1-H at 1.00 ns
     - Note
   * - Setup WNS, TNS at SS
     - +87.9 ps, 0
     - +9.3 ps, 0
     - G1-H's worst path is the ACK input (440 ps inside)
   * - Hold at FF
     - +4.8 ps
     - +7.1 ps
     - scan input path on r25, scan shift path on G1-H
   * - Slow view's ``minimum_period`` of ``core_clk``
     - 1021.5 ps
     - 924.3 ps
     - hand-off views
   * - Insertion delay (mean at the registers and macro pins)
     - 327.7 ps
     - 249.5 ps
     - aim 280 ps
   * - Uncommon latency, macro write (launch / capture)
     - 271.1 / 244.5 ps
     - 200.2 / 167.2 ps
     - r25 read with the 1.00 ns constraints; aim 200
   * - Uncommon latency, forwarding to merge
     - 56.3 / 52.6 ps
     - 103.5 / 93.1 ps
     - the pipeline gate's branch parts higher in G1-H's shallower tree;
       aim 100, derates 9.8 ps
   * - Skew with the macro pins, SS / TT / FF
     - 33.4 / 21.6 / 17.9 ps
     - 46.2 / 33.4 / 29.7 ps
     - limit 80
   * - SLVT share
     - 2.8%
     - 12.2%
     - limit 35%
   * - Idle ratio, typical (SS)
     - 10.85% (12.28%)
     - 13.35% (16.36%)
     - limit 15% at typical
   * - Spare cells
     - none
     - 576 in 32 clusters
     -
   * - Placed cells (without taps and fill)
     - 22,914
     - 24,189
     - the spares included
   * - Hold cells
     - 1,495
     - 1,295
     -
   * - Cell area
     - 3,257.5 um²
     - 3,346.2 um²
     - sign-off ``placement``
   * - Wire length
     - 308,830 um
     - 330,323 um
     - sign-off ``routing``
   * - Workload power
     - 58.79 mW at 1.12 ns
     - 60.88 mW at 1.00 ns
     - sign-off ``power``, SRAM estimates included
   * - Static IR drop, VDD / VSS
     - 2.11% / 1.58%
     - 2.11% / 1.96%
     - limit 3%
