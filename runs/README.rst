Kinghorn-RTE runs
=================

Every run below took the block from synthesis to the routed, ECO-repaired
database. Slack is at the slow corner, in ps: at placement and after the
tree on the flow's estimates, at the end on the flow's extraction of the
routed block (except r0, whose final report did not read the extraction).
Hold is the final hold slack at the slow and fast corners. Overflow is that
of global routing, DRC the router's markers after the ECO. Area is the
utilization (cells, taps and macros over the core) and the standard-cell
area without taps.

.. list-table::
   :header-rows: 1
   :widths: 7 11 8 17 9 8 8 6 16 10

   * - Run
     - Commit
     - Stage
     - WNS place / tree / final
     - TNS final
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r0
     - 443060f
     - final
     - +120.5 / +15.8 / +34.5
     - 0
     - +7.7
     - 0
     - 0
     - 54.0%, 3,255 um²
     -
   * - r1
     - working tree
     - final
     - +65.5 / +14.8 / +73.3
     - 0
     - +10.0
     - 0
     - 0
     - 54.0%, 3,256 um²
     - ``clock_tree.rst``
   * - r2
     - working tree
     - final
     - +133.7 / +5.2 / +26.6
     - 0
     - +6.7
     - 0
     - 0
     - 54.0%, 3,177 um²
     - ``wire_rc.rst``
   * - r3
     - working tree
     - final
     - +138.2 / +2.9 / +24.7
     - 0
     - -0.0
     - 0
     - 0
     - 54.1%, 3,221 um²
     - ``stage_margins.rst``
   * - r4
     - working tree
     - final
     - +220.3 / +4.5 / +36.8
     - 0
     - +14.9
     - 0
     - 0
     - 54.2%, 3,253 um²
     - ``stage_margins.rst``
   * - r5
     - working tree
     - final
     - +242.8 / +15.8 / +31.3
     - 0
     - +7.6
     - 0
     - 0
     - 54.2%, 3,271 um²
     - ``stage_margins.rst``
   * - r6
     - working tree
     - final
     - +255.5 / +32.2 / +82.7
     - 0
     - +15.9
     - 0
     - 0
     - 54.1%, 3,236 um²
     - ``stage_margins.rst``
   * - r7
     - working tree
     - final
     - -230.5 / -228.9 / -229.0
     - -453.0
     - +11.7
     - 0
     - 0
     - 54.3%, 3,282 um²
     - ``reset_outputs.rst``
   * - r8
     - working tree
     - final
     - -229.4 / -228.0 / -227.4
     - -453.7
     - +13.6
     - 0
     - 0
     - 54.3%, 3,307 um²
     - ``reset_outputs.rst``
   * - r9
     - working tree
     - final
     - +255.7 / +28.7 / +52.8
     - 0
     - +10.0
     - 0
     - 0
     - 54.3%, 3,424 um²
     - ``ir_grid.rst``
   * - r10
     - working tree
     - final
     - +260.9 / +22.6 / +57.6
     - 0
     - +17.2
     - 0
     - 0
     - 54.7%, 3,578 um²
     - ``stage_margins.rst``
   * - r11
     - working tree
     - final
     - +255.4 / +42.6 / +42.0
     - 0
     - +19.0
     - 0
     - 0
     - 54.6%, 3,548 um²
     - ``stage_margins.rst``
   * - r12
     - working tree
     - final
     - +254.9 / +41.5 / +62.4
     - 0
     - +20.7
     - 0
     - 0
     - 54.6%, 3,555 um²
     -
   * - r13
     - working tree
     - final
     - +254.1 / +19.7 / +57.1
     - 0
     - +19.2
     - 0
     - 0
     - 54.5%, 3,394 um²
     - ``wire_rc.rst``
   * - r14
     - working tree
     - final
     - +257.5 / +12.5 / +55.6
     - 0
     - +15.9
     - 0
     - 0
     - 54.6%, 3,409 um²
     - ``wire_rc.rst``
   * - r15
     - working tree
     - final
     - +244.6 / +70.4 / +75.3
     - 0
     - +19.3
     - 0
     - 0
     - 54.5%, 3,381 um²
     - ``wire_rc.rst``
   * - r16
     - working tree
     - final
     - +224.5 / +27.9 / +49.8
     - 0
     - +15.0
     - 0
     - 0
     - 54.6%, 3,410 um²
     - ``signoff_fifth.rst``
   * - r17
     - 50dca34
     - final
     - +254.0 / +33.8 / +54.6
     - 0
     - +18.6
     - 0 (3)
     - 0
     - 54.6%, 3,438 um²
     - ``review_fixes.rst``
   * - r18
     - working tree
     - final
     - +254.0 / +33.8 / +43.4
     - 0
     - +18.6
     - 0 (3)
     - 0
     - 54.6%, 3,438 um²
     - ``review_fixes.rst``
   * - r19a
     - working tree
     - final
     - +86.4 / +10.4 / +40.8
     - 0
     - +8.6
     - 0
     - -
     - -
     - ``closure_rework.rst``
   * - r19b
     - working tree
     - final
     - +106.3 / +6.3 / +39.1
     - 0
     - +6.4
     - 0
     - -
     - -
     - ``closure_rework.rst``
   * - r19c
     - working tree
     - final
     - +97.3 / +20.5 / +43.7
     - 0
     - +3.0
     - 0
     - -
     - -
     - ``closure_rework.rst``
   * - r19d
     - working tree
     - final
     - +88.9 / +9.7 / +39.8
     - 0
     - +4.4
     - 0
     - -
     - -
     - ``closure_rework.rst``
   * - r19e
     - working tree
     - final
     - +94.5 / +23.2 / +36.7
     - 0
     - +3.3
     - 0
     - 0
     - 54.1%, 3,246 um²
     - ``closure_rework.rst``
   * - r20
     - working tree
     - final
     - +107.4 / +38.3 / +75.1
     - 0
     - +6.2
     - 0
     - -
     - -
     - ``closure_rework.rst``
   * - r21
     - working tree
     - final
     - +109.8 / +78.6 / +80.1
     - 0
     - +9.4
     - 0
     - 0
     - 54.2%, 3,255 um²
     - ``closure_rework.rst``
   * - r22
     - db511da
     - final
     - +105.7 / +66.3 / +77.4
     - 0
     - +2.6
     - 0
     - 0
     - 54.1%, 3,247 um²
     - ``closure_rework.rst``
   * - r23
     - working tree
     - final
     - +100.1 / +32.0 / +51.4
     - 0
     - +6.6
     - 0
     - 0
     - 54.2%, 3,253 um²
     - ``closure_rework.rst``
   * - r24
     - 350bb12
     - final
     - +110.1 / +32.2 / +82.8
     - 0
     - +2.6
     - 0
     - 0
     - 54.2%, 3,258 um²
     - ``closure_rework.rst``
   * - r25
     - 014325b
     - final
     - +110.1 / +32.2 / +82.8
     - 0
     - +10.6
     - 0
     - 0
     - 54.2%, 3,258 um²
     - ``closure_rework.rst``
   * - E1
     - working tree
     - ECO on r25
     - final +76.9
     - 0
     - +10.6
     - (incremental)
     - 0
     - 7 cells added
     - ``eco1.rst``
   * - E2
     - 556f6d5
     - ECO on r25
     - final +76.5
     - 0
     - +10.6
     - (incremental)
     - 0
     - 9 cells added, 27 nets on M1 to M7
     - ``eco1.rst``
   * - E3
     - df2f98a
     - ECO on r25
     - final +76.4
     - 0
     - +10.6
     - (incremental)
     - 0
     - 54.2%, 3,258 um²; 9 cells added, 27 nets on M1 to M5
     - ``eco1.rst``

E1 to E3 are runs of the functional ECO stage on r25's routed database for
release 1.1 (``make final ECO=eco1``). Their slack is the flow's own, at SS,
after the change; r25's was +82.8 ps. The router routed only the changed
nets, so no global congestion figure applies.

Overflow is that of the router's final congestion report. For r17 and r18
the count after the router's main rounds is given in brackets; the record
first read it as the final one. From r19 the hold figure is the flow's own,
both corners in one session; r19a to r20 kept no database, so their area is
not given, nor their router markers. r19a to r24 are described in ``closure_rework.rst``.

r7 and r8 include a top-level RTL in which the fabric reset reaches two AHB
outputs through logic. Without those two endpoints r8 has +44.8 ps at the
end. From r9 the reset synchroniser's bypass is built from kit cells. The RTL
changed between runs as well: 18,009 cells after synthesis in r7 and r8,
20,761 in r9 to r11, 20,986 in r12, 18,293 in r13 to r16 and 18,450 from
r17 on, after the fixes of the second review. From r13 the
scan outputs sit behind gates that hold them low outside scan mode, and
from r16 behind a buffer too. A second build of the r16 files gave the same
DEF, byte for byte.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 15 45 30

   * - Run
     - Layout
     - Result
     - Record
   * - S1
     - r1 settings
     - setup +13.9 ps, hold +4.8 ps (TT), skew 21.9 ps, DRC and LVS clean;
       fails electrical, crossings, structure, and four checks without
       inputs
     - ``signoff_first.rst``
   * - S2
     - r8
     - setup -223 ps (two AHB outputs behind the reset), hold +13.0 ps (FF),
       skew 22.8 ps, DRC and LVS clean; fails slack, crossings, structure
     - ``signoff_second.rst``
   * - S3
     - r11
     - setup +55.6 ps, hold +19.3 ps (FF), skew 26.7 ps, DRC and LVS clean,
       IR 0.73%; fails structure and the shift-mode reset paths
     - ``signoff_third.rst``
   * - S4
     - r15
     - setup +78.3 ps, shift +300.9 ps, hold +19.8 ps (FF), skew 26.5 ps,
       DRC and LVS clean, IR 0.58%; fails structure and the scan-output
       port buffers
     - ``signoff_fourth.rst``
   * - S5
     - r16
     - all 21 checks of the four groups pass: setup +61.3 ps, shift
       +308.2 ps, hold +15.4 ps (FF), skew 17.2 ps, DRC and LVS clean,
       IR 2.11% at the bumps with SRAM power
     - ``signoff_fifth.rst``
   * - S6
     - r16 (commit 979cae8)
     - the whole run, every group: 28 checks pass; fails only ``record``,
       since ``runs/signoff.csv`` had no row yet
     - ``signoff_whole.rst``
   * - S7
     - r16 (commit 3bd283c)
     - the whole run again with ``--record``, which writes
       ``runs/signoff.csv``: SIGNOFF PASS, 28 checks passed
     - ``signoff_whole.rst``
   * - S8
     - r17 (commit 50dca34)
     - the whole run after the fixes of the second review, with
       ``--record``: SIGNOFF PASS, 28 checks; setup +81.8 ps, hold
       +18.8 ps (FF)
     - ``review_fixes.rst``
   * - S9
     - r18
     - the whole run after the leakage recovery, with ``--record``:
       SIGNOFF PASS, 28 checks; setup +57.0 ps, shift +69.7 ps, hold
       +18.8 ps (FF), IR 2.11%
     - ``review_fixes.rst``

   * - S10
     - r18 (clean checkout of commit bc3ed53)
     - ``make signoff`` as one command: the flow from synthesis, SIGNOFF
       PASS with ``record`` passing against S9's figures, the own checks
       and the hand-off views; the final DEF equals r18's byte for byte
     - ``review_fixes.rst``

   * - S11
     - r22 (commit db511da)
     - the whole run after the closure rework: every check passes but
       ``record``, since the cell area fell 5.6% from S9's (3,246.7 um²
       against 3,437.8); setup +73.1 ps, hold +2.8 ps (FF)
     - ``closure_rework.rst``
   * - S12
     - r24 (commit 350bb12)
     - the whole run with ``--record``: SIGNOFF PASS, 28 checks; setup
       +87.9 ps, shift +99.1 ps, hold +0.05 ps (FF), which led to r25
     - ``closure_rework.rst``
   * - S13
     - r25 (commit 014325b)
     - the whole run with ``--record``: SIGNOFF PASS, 28 checks; setup
       +87.9 ps, shift +99.1 ps, hold +4.8 ps (FF), IR 2.11%
     - ``closure_rework.rst``
   * - S14
     - E3 (commit df2f98a), ``signoff/kinghorn_rte_eco1.toml``
     - the ECO level's whole run with ``--record``: SIGNOFF PASS, 30
       checks (frozen, equiv, faults and the ECO's goals included); setup
       +87.9 ps, shift +99.2 ps, hold +4.4 ps (FF), IR 2.11%; 9 cells
       added, 0 removed or moved, 27 nets rerouted
     - ``eco1.rst``
   * - S15
     - r25 and E3, clean clone of commit ebc8c8a
     - ``make signoff`` as one command for both levels (59 min 25 s): SIGNOFF
       PASS on each, ``record`` within S13 and S14, own checks and hand-off
       views passing; both final DEFs equal r25's and E3's byte for byte
     - ``release_1.1.rst``
   * - S16
     - the same clone
     - ``signoff run --release`` on each level: SIGNOFF PASS, nothing open
       (17 min 46 s and 15 min 50 s)
     - ``release_1.1.rst``

   * - G1-A to G1-H
     - the speed grade ``kinghorn_rte_1ghz`` (commits 21e1ac0 to c362103)
     - new layouts of release 1.1's function at 1.00 ns: floorplan order,
       tree cells and clusters, clock model and margins, one change a run
       (G1-A and G1-B were judged at placement and after the tree and not
       routed); G1-H is release 1.2's layout
     - ``speed_grade_1ghz.rst``
   * - S17
     - G1-H (commit c362103), ``signoff/kinghorn_rte_1ghz.toml``
     - the speed grade's whole run with ``--record``: SIGNOFF PASS, 29
       checks (frozen on release 1.0's ports, pins, pin order and outline);
       setup +9.3 ps, shift +90.7 ps, hold +7.1 ps (FF), IR 2.11%, 60.9 mW
     - ``speed_grade_1ghz.rst``

   * - S18
     - r25, E3 and G1-H, clean clone of commit cb64b1c
     - ``make signoff`` as one command for all three levels (71 min 34 s):
       SIGNOFF PASS on each, ``record`` within S13, S14 and S17, own checks
       and hand-off views passing; the three final DEFs equal r25's, E3's
       and G1-H's byte for byte
     - ``release_1.2.rst``
   * - S19
     - the same clone
     - ``signoff run --release`` on each level: SIGNOFF PASS, nothing open
       (13 min 26 s, 16 min 19 s and 13 min 24 s)
     - ``release_1.2.rst``

   * - S20
     - the ECO layout on G1-H (commit 8dd69e9),
       ``signoff/kinghorn_rte_1ghz_eco2.toml``
     - the metal-only level's whole run with ``--record``: SIGNOFF PASS, 30
       checks (frozen on G1-H's base layers, placement, clock tree, pins and
       V4 to M9; equiv, rtl, faults and goals included); setup +9.3 ps, shift
       +48.6 ps, hold +7.1 ps (FF), IR 2.10%, 60.6 mW; 0 cells added,
       removed, moved or resized, 33 nets rerouted
     - ``release_1.3.rst``

   * - S21
     - r25, E3, G1-H and the ECO layout, clean clone of commit 0c90763
     - ``make signoff`` as one command for all four levels (102 min 26 s):
       SIGNOFF PASS on each, ``record`` within S13, S14, S17 and S20, own
       checks and hand-off views passing; the four final DEFs equal r25's,
       E3's, G1-H's and S20's byte for byte
     - ``release_1.3.rst``
   * - S22
     - the same clone
     - ``signoff run --release`` on each level: SIGNOFF PASS, nothing open
       (14 min 51 s, 16 min 46 s, 13 min 21 s and 16 min 32 s)
     - ``release_1.3.rst``

   * - B1 to B4
     - the six-bank part ``kinghorn_rte_b6`` (B4: commit b448415)
     - the part's layouts on its frozen outline: the first placement judged
       by path class and congestion (B1), its own clock model (B2), margins
       by the rule and denser spares (B3), layer RC fitted (B4)
     - ``six_bank_part.rst``
   * - S23
     - B2, ``signoff/kinghorn_rte_b6.toml``
     - whole run stopped after the function checks, which ran on the
       released bench; the layout checks with ``--only``: all pass, setup
       +80.8 ps, hold +0.7 ps (FF)
     - ``six_bank_part.rst``
   * - S24
     - B3
     - layout checks (``--only``): all pass, setup +71.0 ps, hold +6.1 ps
     - ``six_bank_part.rst``
   * - S25
     - B4
     - layout checks (``--only``): all pass, setup +55.4 ps, hold +7.4 ps,
       shift +125.1 ps, IR 2.06%
     - ``six_bank_part.rst``
   * - S26
     - B4 (commit b448415)
     - the part's whole run with ``--record``: SIGNOFF PASS, 28 checks
       (goals with the die area, bench, coverage, mutants and gatesim
       included); 45.3 mW
     - ``six_bank_part.rst``
   * - S27
     - B4, with the bench of commit 6375dcf
     - the whole run with ``--record`` again after the workload run gained
       the walker's worst catch-up: SIGNOFF PASS, 28 checks; catch-up lag
       11 us, one-bank lag 20 us; 41.5 mW and IR 1.90% over the longer run
     - ``six_bank_part.rst``
   * - S28
     - B4, with the bench of commit 9244fa3
     - the whole run with ``--record`` after the bench gained the id-order
       catch-up: SIGNOFF FAIL; the bench wrote a timer-slot trace from inside
       the engine, which the design check refuses and which does not build on
       the netlists (mutants, gatesim, power, ir); its rows were not kept
     - ``release_1.4.rst``
   * - S29
     - B4, with the bench of commit e0741ab (the trace moved to
       ``tests/walker_lag/``)
     - the whole run with ``--record``: SIGNOFF PASS, 28 checks; setup
       +55.4 ps, hold +7.4 ps; catch-up lag 11 us random, 10 us id order,
       20 us grouped; 40.97 mW and IR 1.88% over the longer run
     - ``release_1.4.rst``

   * - S30
     - r25, E3, G1-H, release 1.3's ECO layout and B4, clean clone of
       commit 369e624
     - ``make signoff`` as one command for all five levels (167 min 33 s):
       SIGNOFF PASS on each, ``record`` within S13, S14, S17, S20 and S29,
       own checks, walker runs and hand-off views passing; the five final
       DEFs equal r25's, E3's, G1-H's, S20's and B4's byte for byte
     - ``release_1.4.rst``
   * - S31
     - the same clone
     - ``signoff run --release`` on each level: SIGNOFF PASS, nothing open
       (24 min 4 s, 24 min 12 s, 17 min 13 s, 21 min 22 s and
       15 min 53 s)
     - ``release_1.4.rst``
   * - S32
     - ``kinghorn_rte_eco1``: E3 with release 1.5's eco3
     - the whole run with ``--record``, locked drop limit 2.2%: SIGNOFF
       PASS, 30 checks; setup +76.4 ps, hold +4.5 ps; 188 cells added, 350
       nets rerouted; drop 2.11%; faults 4 of 4
     - ``release_1.5.rst``
   * - S33
     - ``kinghorn_rte_1ghz_eco2``: release 1.3's layout with eco3
     - the whole run with ``--record``: SIGNOFF PASS, 30 checks; setup
       +9.3 ps, hold +7.1 ps; 179 cells added, 374 nets rerouted; drop
       2.10%; faults 4 of 4
     - ``release_1.5.rst``
   * - S34
     - ``kinghorn_rte_b6``: B6, the part's second new run
     - the whole run with ``--record``: SIGNOFF PASS, 29 checks; setup
       +8.5 ps; B6 then failed the own stage-margin check, and S37 wrote its
       rows again
     - ``release_1.5.rst``
   * - S35
     - r25
     - the whole run with the 2.2% limit: SIGNOFF PASS, 29 checks,
       ``record`` within S13; drop 2.11%
     - ``release_1.5.rst``
   * - S36
     - G1-H
     - the whole run with the 2.2% limit: SIGNOFF PASS, 30 checks,
       ``record`` within S17; drop 2.11%
     - ``release_1.5.rst``
   * - S37
     - ``kinghorn_rte_b6``: B7, the part's third new run, as the working
       checkout builds it
     - the whole run with ``--record``: SIGNOFF PASS, 29 checks; setup
       +38.5 ps, hold +8.1 ps; drop 1.63%; 41.07 mW; faults 2 of 2
     - ``release_1.5.rst``
   * - S38
     - all seven layouts, clean clone of commit 623a074
     - ``make signoff`` as one command for all five levels (95 min 12 s,
       exit 0): SIGNOFF PASS on each (29, 31, 30, 31, 30 checks), ``record``
       within S13, S32, S17, S33 and S37, own checks, walker runs and
       hand-off views passing; six final DEFs equal the working checkout's,
       B7 routed differently (``d2692454...``)
     - ``release_1.5.rst``
   * - S39
     - the same clone
     - ``signoff run --release`` on each level: SIGNOFF PASS with nothing open on all five levels (29, 31, 30, 31 and 30 checks; 9 min 10 s, 12 min 56 s, 8 min 2 s, 11 min 5 s and 10 min 29 s)
     - ``release_1.5.rst``

``signoff.csv`` holds the main figures of S13 (rows ``kinghorn_rte``), of
S32 (rows ``kinghorn_rte_eco1``; S14 before release 1.5), of S17 (rows
``kinghorn_rte_1ghz``), of S33 (rows ``kinghorn_rte_1ghz_eco2``; S20 before)
and of S37 (rows ``kinghorn_rte_b6``; S29 before), written by each
configuration's run with ``--record``; later sign-off runs of each level are
held within 2% of them.

The layout picture (``kinghorn_rte.png``) is of r25, made by
``make runs/kinghorn_rte.png``; ``kinghorn_rte_1ghz.png`` is of G1-H, made by
``make runs/kinghorn_rte_1ghz.png DESIGN=kinghorn_rte_1ghz``. E3 differs from it by nine cells near
x = 112 um, y = 7 to 18 um, which do not show at that scale.
``kinghorn_rte_1ghz_eco2.png`` shows the part of release 1.3's layout that
its change rewired (x 60 to 145 um, y 10 to 95 um, with only the 33 rerouted nets drawn), made by
``make runs/kinghorn_rte_1ghz_eco2.png DESIGN=kinghorn_rte_1ghz ECO=eco2``.
``kinghorn_rte_b6.png`` is of B7 (release 1.5; B4 until then), made by
``make runs/kinghorn_rte_b6.png DESIGN=kinghorn_rte_b6``.
``kinghorn_rte_eco3.png`` and ``kinghorn_rte_1ghz_eco3.png`` show the part of
each eight-bank layout that release 1.5's change touched, with its 327 nets
drawn, made by ``make runs/LEVEL.png ECO=eco3`` (with
``DESIGN=kinghorn_rte_1ghz`` for the second).
