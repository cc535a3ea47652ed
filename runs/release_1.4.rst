Release 1.4
===========

Release 1.4 releases the six-bank part ``kinghorn_rte_b6`` (release 1.1's
function at ``NUM_BANKS`` = 6, 1,536 connections, on layout B4) beside
releases 1.0 to 1.3, whose layouts are unchanged. Its locked limits now hold
the frozen die area, 31,732 to 31,733 um2 (commit 1740bb6). The part's
bench gains the walker's catch-up in id order, and the walker's lateness is
measured by list order at six and eight banks. Release 1.4 is commit
369e624; the commits after it change only documents and records.

The walker's catch-up by list order
-----------------------------------

The catch-up files every connection in one bucket. With ``RETRY_LIMIT`` at 0
each pop fails its connection, the bench opens it again and sends DATA, and
the filing waits in the start queue as the connection's further step. The
order of the bucket's list is set by the order of the filings. Four orders
ran, in ``test=catch_up`` of the part's bench patch (the first three also in
the part's ``test=workload``):

- random,
- id order (pops from id 0 up, so consecutive pops in consecutive banks),
- pairs (every bank, but neighbours two by two in one bank: 0, 8, 1, 9, ...
  at eight banks),
- grouped by bank.

``make walker-lag DESIGN=kinghorn_rte_b6`` runs them on release 1.1's
engine at eight banks, as an own run outside the locked bench (``rtl/`` and
``tb/`` with the 1.1 patch and the part's bench patch, the bench built with
``BANKS`` = 8), at 1.12 ns and at 1.00 ns, and on the part at 1.12 ns. At
1.00 ns the catch-up writes the ``TIME_INC`` of that period. Frames run from
the first failure to the last, and bank waits are counted from the
timer-slot trace by ``tests/walker_lag/trace_count.py``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 12 12 16 16

   * - Order
     - Size, period
     - ``LAG_MAX``
     - Frames
     - Waits
     - Plan
     - Bound checked
   * - random
     - 8 banks, 1.12 ns
     - 15 us
     - 4,577
     - 494
     - 15.6 us
     - 16 us
   * - id order
     - 8 banks, 1.12 ns
     - 13 us
     - 4,075
     - 0
     - 13.9 us
     - 16 us
   * - pairs
     - 8 banks, 1.12 ns
     - 17 us
     - 5,105
     - 1,025
     - 17.3 us
     - 28 us
   * - grouped
     - 8 banks, 1.12 ns
     - 27 us
     - 8,081
     - 3,996
     - 27.6 us
     - 28 us
   * - random
     - 8 banks, 1.00 ns
     - 13 us
     - 4,577
     - 494
     - 13.9 us
     - 16 us
   * - id order
     - 8 banks, 1.00 ns
     - 12 us
     - 4,075
     - 0
     - 12.4 us
     - 16 us
   * - pairs
     - 8 banks, 1.00 ns
     - 15 us
     - 5,105
     - 1,025
     - 15.5 us
     - 25 us
   * - grouped
     - 8 banks, 1.00 ns
     - 24 us
     - 8,081
     - 3,996
     - 24.7 us
     - 25 us
   * - random
     - 6 banks, 1.12 ns
     - 12 us
     - 3,577
     - 517
     - 12.2 us
     - 16 us
   * - id order
     - 6 banks, 1.12 ns
     - 10 us
     - 3,051
     - 0
     - 10.4 us
     - 16 us
   * - pairs
     - 6 banks, 1.12 ns
     - 12 us
     - 3,820
     - 768
     - 13.0 us
     - 21 us
   * - grouped
     - 6 banks, 1.12 ns
     - 20 us
     - 6,059
     - 2,998
     - 20.8 us
     - 21 us

In the part's ``test=workload`` the random order reads 11 us (its random
list differs), id order 10 us and grouped 20 us.

Each wait is a pop or a filing whose bank the step one frame ahead (in EX)
used for another connection. After a wait the frame ahead is empty, so no
step waits twice in a row and there are never more waits than steps; that
is the bound for any order. The trace shows the cause of each order's
waits. The excerpts below are lines 8,603, 18,812, 29,472 and 42,306 on of
``build/kinghorn_rte_b6/walker_lag/banks8/timer_trace_1.12.txt``; the CI
run on commit 369e624 (below) wrote the same lines. In random order the step ahead is in a random bank, and about one
step in eight waits, pops after filings and filings after pops alike
(eight banks, 1.12 ns)::

        58882  FILE  conn 188  bank 4 pos 1188        queue 8  lag 8
        58885  POP   conn 1853 bank 5 pos 1198        queue 7  lag 8
        58888  POP   conn 324  bank 4 pos 1199        queue 7  lag 8
        58891  FILE  conn 1826 bank 2 pos 1189        queue 8  lag 8
        58894  POP   conn 1167 bank 7 pos 1200        queue 7  lag 8
        58897  FILE  conn 1896 bank 0 pos 1190        queue 8  lag 8
        58900  POP   conn 1414 bank 6 pos 1201        queue 7  lag 8
        58903  FILE  conn 1048 bank 0 pos 1191        queue 8  lag 8
        58906  POP   conn 237  bank 5 pos 1202        queue 7  lag 8

In id order, once the start queue holds 8 entries pops and filings take
turns, and the filed connection trails the last pop by 19 positions at both
sizes. A filing waits only if that distance is a multiple of the banks and
a pop only if the distance plus one is, so none waits. When a restart delay
puts the distance on a waiting value, the wait lets the queue file twice in
a row, which shortens the distance by one: a scratch copy of the bench that
delayed each restart by 3 to 150 cycles saw at most two waits a run::

       115183  FILE  conn 1180 bank 4 pos 1180        queue 8  lag 8
       115186  POP   conn 1200 bank 0 pos 1200        queue 7  lag 8
       115189  FILE  conn 1181 bank 5 pos 1181        queue 8  lag 8
       115192  POP   conn 1201 bank 1 pos 1201        queue 7  lag 8
       115195  FILE  conn 1182 bank 6 pos 1182        queue 8  lag 8
       115198  POP   conn 1202 bank 2 pos 1202        queue 7  lag 8
       115201  FILE  conn 1183 bank 7 pos 1183        queue 8  lag 8
       115204  POP   conn 1203 bank 3 pos 1203        queue 7  lag 8

In pairs the free pops at the start leave the distance at 14 positions at
eight banks. The pop that opens a pair then meets the filing of the pair
eight pairs back, in the same bank, and after that wait the queue holds 7,
so the walker pops again and the distance stays put. Every pair waits once,
one step in four, which the 16 us condition does not allow at eight banks::

       175429  bubble POP   conn 1191 bank 7 pos 1198 queue 7  lag 10  met FILE  conn 1183 bank 7 pos 1183
       175432  POP   conn 1191 bank 7 pos 1198        queue 7  lag 10
       175435  FILE  conn 1184 bank 0 pos 1184        queue 8  lag 10
       175438  POP   conn 1199 bank 7 pos 1199        queue 7  lag 10
       175441  FILE  conn 1192 bank 0 pos 1185        queue 8  lag 10
       175444  bubble POP   conn 1200 bank 0 pos 1200 queue 7  lag 10  met FILE  conn 1192 bank 0 pos 1185
       175447  POP   conn 1200 bank 0 pos 1200        queue 7  lag 10
       175450  FILE  conn 1185 bank 1 pos 1186        queue 8  lag 10

Grouped by bank, every pop waits for the pop before it, the queue then
files from the same bank without waiting, and the pop waits again for that
filing: four frames a connection, the bound for any order::

       245719  bubble POP   conn 643  bank 3 pos 1199 queue 7  lag 15  met POP   conn 651  bank 3 pos 1198
       245722  FILE  conn 715  bank 3 pos 1190        queue 8  lag 15
       245725  bubble POP   conn 643  bank 3 pos 1199 queue 7  lag 15  met FILE  conn 715  bank 3 pos 1190
       245728  POP   conn 643  bank 3 pos 1199        queue 7  lag 15
       245731  bubble POP   conn 635  bank 3 pos 1200 queue 7  lag 15  met POP   conn 643  bank 3 pos 1199
       245734  FILE  conn 707  bank 3 pos 1191        queue 8  lag 15
       245737  bubble POP   conn 635  bank 3 pos 1200 queue 7  lag 15  met FILE  conn 707  bank 3 pos 1191
       245740  POP   conn 635  bank 3 pos 1200        queue 7  lag 15

The plan (Lateness by list order) derives each order's slots from these
mechanisms, and the interface specification now states the condition of
the 16 us bound as bank waits (at most one step in seven at 2,048
connections, one in two at 1,536) and the bound for any order (28 us and
21 us at 1.12 ns). The id order and the random order are held to 16 us,
pairs and grouped to the bound for any order.

The earlier claim, 16 us for a bucket spread over the banks, is not met at
eight banks and 1.12 ns: pairs read 17 us. That concerns releases 1.0 and
1.1. At 1.00 ns (releases 1.2 and 1.3, whose function is release 1.1's)
pairs read 15 us. The part meets the claim in every order that holds every
bank (pairs 12 us). A draft of the part's case in id order had read 17 us;
the case as run reads 10 us, and the draft's set-up is not kept, so that
figure is not explained.

Filling the waits is a functional change and is not made in this release.
The trace points to a small one for the random and pairs orders, whose
waits are mostly a pop meeting the filing ahead: intake could compare the
start queue's head with the bank ahead as it does the walker's step, and
let the filing go first when only the pop would wait. That is one more
bank compare on the timer slot's path, where the chain head comes late from
EX, and it does not help the grouped order, whose filings share the pop's
bank.

The part's sign-off after the bench change
------------------------------------------

The catch-up cases lengthen the part's workload run, over which sign-off
averages power and drop, so the whole run was made again with ``--record``
on B4 (final DEF MD5 ``c04b071d...``).

S28, with the bench of commit 9244fa3, gave SIGNOFF FAIL. The bench wrote
the timer-slot trace itself, reaching inside the engine for the slot's
signals and opening a file, which sign-off's design check does not allow;
the mutant, gate-level, power and drop checks failed with it, because a
bench that names the engine's inner signals does not build on a netlist.
The rows that S28 wrote to ``signoff.csv`` were not kept. Commit e0741ab
moved the trace out of the signed-off bench into
``tests/walker_lag/timer_trace.sv``, a module that the catch-up runs bind
into the engine; the traces and figures are unchanged byte for byte.

S29, ``signoff run signoff/kinghorn_rte_b6.toml --record`` with the bench of
commit e0741ab, 14 min 45 s, gave SIGNOFF PASS, 28 checks (frozen,
antenna, rebuilt, levels, faults and record not applicable, record writing
its rows; commit 369e624 holds them):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S29
     - S27 (bench of commit 6375dcf)
   * - Setup at SS, hold at FF
     - +55.4 ps, +7.4 ps
     - +55.4 ps, +7.4 ps
   * - Workload power
     - 40.97 mW
     - 41.5 mW
   * - Static IR drop
     - 1.88%
     - 1.90%
   * - Lines, branches
     - 99.7%, 99.2%
     - 99.7%, 99.2%
   * - Mutants, control logic
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Catch-up lag (bench figures)
     - random 11 us, id order 10 us, grouped 20 us
     - random 11 us, grouped 20 us
   * - Die, cells
     - 31,732.5 um2, 18,714
     - 31,732.5 um2, 18,714

The surviving mutant is mutant 28, the completion queue's clock-gate
enable, which only costs power.

``make signoff`` (S30)
----------------------

Release 1.4 is commit 369e624. From a clean clone of it with ``build/``
empty, ``make signoff`` as one command, 8 threads, ran 167 min 33 s (exit 0,
with CI running beside it for its first 33 minutes). It built all five
levels from synthesis to GDS: release 1.0 (``kinghorn_rte``), the ECO level
of release 1.1 on it, the speed grade of release 1.2, release 1.3's
metal-only level on the grade's routed database, and the six-bank part. For
each level it ran the whole sign-off, the own checks, the hand-off views and
their check. The final DEFs equal the recorded ones byte for byte, MD5 read
from ``build/<level>/final.def`` in the clone::

    bf0239f58d90d03d35c9ab9fc29c9099  kinghorn_rte/final.def            (r25)
    95a6c36cadf326a7e6237fe1f1e11459  kinghorn_rte_eco1/final.def       (E3)
    3fd3da33d22039d65fb26819ec9c4304  kinghorn_rte_1ghz/final.def       (G1-H)
    b4b285e0811dea5d827b1e496db47664  kinghorn_rte_1ghz_eco2/final.def  (release 1.3)
    c04b071d12d3d2813b1c0f94440c5f27  kinghorn_rte_b6/final.def         (B4)

The verdicts::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte_1ghz_eco2: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  bench        16 of 16 items passed, 267 s
    PASS  power        4 of 4 items passed, 870 s
    PASS  ir           2 of 2 items passed, 1086 s
    PASS  mutants      2 of 2 items passed, 1132 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS kinghorn_rte_b6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` held each level within 2% of S13, S14, S17, S20 and S29; on the
part it is a check of its own now that S29's rows stand, so the part counts
29 checks where S29, which wrote them, counted 28. The part's figures equal
S29's: ``bench_catch_up_lag_us=11 bench_id_order_lag_us=10
bench_one_bank_lag_us=20``, ``power_mw=40.971``, ``setup_slack_ns=0.05542``,
``hold_slack_ns=0.007404``; mutant 28 survives, as before.

The part's own checks passed with: skew 35.2 / 29.9 / 27.7 ps at SS / TT /
FF, macro clock-pin slew 19.2 ps, idle ratio 11.96% at typical (13.64% at
SS, reported only), SLVT 3.7% at the end, 1,126 hold cells, the layer RC
within 5% on every layer, every stage side passing the margin rule's
check, the reset assertion check (16 endpoints) and its planted bypass,
scan shift through 8 chains, the four-state check, the floorplan check (34
spare clusters, 714 cells, none used), the chip top with both parts and the
part's names in its views, each with its planted fault, and the walker's
catch-up runs at eight banks (1.12 and 1.00 ns) and on the part, with the
figures of the table above. The hand-off views passed their check on every
level (largest difference 0.80, 0.79, 0.85, 0.85 and 0.81 ps), and every
planted fault of the own checks failed as it must.

``signoff run --release`` (S31)
-------------------------------

In the same clone after ``make signoff``, each with its own ``--out``, one
after the other (the first two with the second CI run below beside them).
No item is pending at any level, so nothing is open::

    signoff run signoff/kinghorn_rte.toml --release             24 min 4 s, exit 0
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/kinghorn_rte_eco1.toml --release        24 min 12 s, exit 0
    PASS  frozen       10 of 10 items passed, 256 s
    PASS  faults       2 of 2 items passed, 282 s
    SIGNOFF PASS kinghorn_rte_eco1: 31 passed; not applicable: antenna, rebuilt, levels

    signoff run signoff/kinghorn_rte_1ghz.toml --release        17 min 13 s, exit 0
    PASS  frozen       4 of 4 items passed, 222 s
    SIGNOFF PASS kinghorn_rte_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/kinghorn_rte_1ghz_eco2.toml --release   21 min 22 s, exit 0
    PASS  frozen       17 of 17 items passed, 221 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 288 s
    SIGNOFF PASS kinghorn_rte_1ghz_eco2: 31 passed; not applicable: antenna, rebuilt, levels

    signoff run signoff/kinghorn_rte_b6.toml --release          15 min 53 s, exit 0
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS kinghorn_rte_b6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed on every level. The checks not applicable: the kit has no
antenna rules, no rebuilt view or hardened macro is listed, release 1.0 and
the part freeze nothing, and only the ECO levels list fault cases.

CI
--

``.ci/run`` on a clean clone of commit 369e624 with an empty HOME: ``make
ci`` passed in 33 min 5 s (exit 0), with the release's ``make signoff``
running beside it on the same machine, and again in 35 min 39 s (exit 0)
with the first two release runs beside it. Alone on the machine, on commit
94b613b, whose CI steps are those of the release commit (it adds records
only), ``make ci`` passed in 24 min 45 s (exit 0), against 20 min 8 s for
the part's CI before the catch-up cases and ``make walker-lag``
joined it (``six_bank_part.rst``). The part's CI now also runs ``make
walker-lag``: the catch-up at eight banks (1.12 and 1.00 ns) and on the part,
with the figures of the table above.

Open, and noticed
-----------------

- The 16 us claim for a bucket spread over the banks is not met at eight
  banks and 1.12 ns (pairs 17 us, releases 1.0 and 1.1); the specification
  now states the condition and the bound for any order. The eight-bank
  figures come from the own run outside the locked bench; the random order
  (15 us against 16) and grouped (27 us against 28) hold their bounds by
  1 us there.
- The waits are not filled; the trace points to a small change for the
  random and pairs orders, a functional change for a later release.
- The 17 us reading of the first draft of the part's id-order case is not
  explained; the case as run reads 10 us.
- The signed-off bench takes its bank count as a parameter and no longer
  checks it against the engine's; the catch-up runs of ``make walker-lag``
  do, through the bound trace module.
- The catch-up's second pop as the further step is not produced; debug
  reads above the capacity are checked on a quiet engine only; the bench
  fails ACK-to-retransmit above 10 cycles (goal 11); the part runs only at
  1.12 ns.
- Mutant 28 survives (the completion queue's clock-gate enable, power
  only), as on release 1.0.
- Sign-off's power and drop average the workload run, so they move with its
  length: 40.97 mW and 1.88% in S29 against 45.3 mW and 2.06% in S26 on the
  same layout.
- Sign-off's ``rtl`` check passes on every level with the note that 96
  of 15,860 compare points (76 of 15,404 on the part), the write-data inputs
  of the last bank's state RAM, rest on 20,000 random cycles, not on a
  proof (S30). The own proof of the placed netlist against the RTL ends with
  a checked certificate.
- The items of releases 1.0 to 1.3 and of the part stand as the README
  lists them: among them the margin rule that does not settle, the tree
  root at the south edge, and the congestion picture from the viewer's
  estimate.
