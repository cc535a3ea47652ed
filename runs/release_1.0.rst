Release 1.0
===========

Release 1.0 is layout r25. Both runs below started from a clean clone of
commit 1288116, whose flow inputs, constraints, RTL, bench and sign-off
configuration equal those of the tagged commit; later commits change only
documents and records.

``make signoff``
----------------

One command from the clean clone, 8 threads, 28 min 36 s, exit 0. It built
the block from synthesis to GDS, ran the whole sign-off, the own checks, the
hand-off views and their check. The final DEF equals r25's byte for byte
(MD5 ``bf0239f5...``)::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check held every figure within 2% of S13 (``signoff.csv``),
and ``lock`` compared the locked limits. Own checks, all passing: skew 33.4 /
21.6 / 17.9 ps at SS / TT / FF with the macro pins, macro clock slew
19.1 ps, idle ratio 10.85% at typical (12.28% at SS, reported only), SLVT
12.6% at placement and 2.8% at the end, layer RC within 5% on every layer,
stage margins, 1,495 hold cells, reset assertion (16 endpoints), scan shift
through 8 chains, four-state reset check, floorplan and scan targets at the
floorplan and after global placement, the seven-bank run, and the hand-off
views within tolerance (largest difference 3.13 ps). Every planted fault of
the own checks failed as it must.

``signoff run signoff/kinghorn_rte.toml --release``
---------------------------------------------------

In the same clone after ``make signoff``, with its own ``--out``, 16 min 16 s,
exit 0. No item is pending, so nothing is open::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks not applicable: nothing is frozen by the configuration, the kit
has no antenna rules, no rebuilt view or hardened macro is listed, and no
fault case is listed.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.0 (r25)
   * - Setup, SS / TT / FF
     - +87.9 / +233.5 / +301.7 ps
   * - Hold, FF / TT / SS
     - +4.8 / +17.9 / +32.5 ps
   * - Shift-mode setup, SS
     - +99.1 ps
   * - Port skew, clock slew
     - 12.3 ps, 28.1 ps
   * - Static IR drop, VDD / VSS
     - 2.11% / 1.58%
   * - Workload power
     - 58.79 mW
   * - Cells after synthesis, placed cells
     - 18,432, 23,000
   * - Cell area, utilisation
     - 3,257.5 um², 54.2%
   * - Coverage, mutants
     - 99.7% of lines, 98.9% of branches; 29 of 30, 20 of 20 in control logic

``.ci/run``
-----------

On clean clones with an empty ``HOME``: exit 0 in 6 min 51 s on commit
57b73c3, and in 8 min 33 s on commit bc696ce, which holds this record. It ran the library check, the sign-off function checks, the flow through
global placement with its checks, the equivalence proof and the early
sign-off run.
