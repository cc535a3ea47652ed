Release 1.1
===========

Release 1.1 is commit ebc8c8a: release 1.0's layout r25 with its first
ECO, layout E3 (``runs/eco1.rst``). Release 1.0 is commit 5a320b2. Both runs
below started from a clean clone of ebc8c8a beside the locked limits; later
commits change only documents and records.

``make signoff``
----------------

One command from the clean clone, 8 threads, 59 min 25 s, exit 0. It built
both levels from synthesis to GDS: release 1.0 (``kinghorn_rte``), then the
ECO level (``kinghorn_rte_eco1``) on 1.0's routed database. For each level
it ran the whole sign-off, the own checks, the hand-off views and their
check. The final DEFs equal r25's (MD5 ``bf0239f5...``) and E3's
(``95a6c36c...``) byte for byte::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       10 of 10 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 126 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte_eco1: 31 passed; not applicable: antenna, rebuilt, levels

``record`` held each level within 2% of its recorded run (S13 and S14 in
``signoff.csv``), and ``lock`` compared the locked limits and RTL. The own
checks passed on both levels with the figures of ``release_1.0.rst`` and
``eco1.rst``: skew 33.4 / 21.6 / 17.9 ps with the macro pins, macro clock
slew 19.1 ps, idle ratio 10.85% at typical and 12.28% at SS, SLVT 2.8%,
1,495 hold cells, reset assertion, scan shift through 8 chains, the
four-state check, the floorplan check and the seven-bank run; on 1.0 also
the layer RC and the stage margins. The hand-off views passed their check
on both levels (largest difference 3.13 ps and 3.14 ps), and every planted
fault of the own checks failed as it must.

``signoff run --release``
-------------------------

In the same clone after ``make signoff``, each with its own ``--out``, one
after the other. No item is pending at either level, so nothing is open::

    signoff run signoff/kinghorn_rte.toml --release        17 min 46 s, exit 0
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/kinghorn_rte_eco1.toml --release   15 min 50 s, exit 0
    PASS  frozen       10 of 10 items passed, 166 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 100 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The checks not applicable: the kit has no antenna rules, no rebuilt view or
hardened macro is listed, and release 1.0 freezes nothing and lists no fault
case.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (r25)
     - Release 1.1 (E3)
   * - Setup, SS / TT / FF
     - +87.9 / +233.5 / +301.7 ps
     - +87.9 / +233.6 / +301.3 ps
   * - Hold, FF / TT / SS
     - +4.8 / +17.9 / +32.5 ps
     - +4.4 / +18.0 / +32.5 ps
   * - Shift-mode setup, SS
     - +99.1 ps
     - +99.2 ps
   * - IR drop, VDD / VSS
     - 2.11 / 1.58%
     - 2.11 / 1.58%
   * - Power, workload, TT
     - 58.79 mW
     - 58.79 mW
   * - Cell area
     - 3,257.5 um²
     - 3,258.4 um²
   * - Wire length
     - 308,830 um
     - 308,938 um
   * - Line rate, ACK to retransmit
     - 1000 permille, 10 cycles
     - 1000 permille, 10 cycles

``frozen`` on release 1.1, against release 1.0's final DEF: ports, pins, pin
order, outline, placement, clock tree and layers M6 to M9 unchanged; 9 cells
added, 0 removed, 0 resized, 0 moved, 27 nets rerouted, each within the
level's goals.

CI
--

``.ci/run`` on clean clones with an empty ``HOME``, each beside a release
run: exit 0 in 17 min 29 s (commit df2f98a) and in 16 min 58 s (commit
e81f8c3), the ECO level's patched bench, layout, equivalence and early
sign-off included.
