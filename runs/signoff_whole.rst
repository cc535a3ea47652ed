Whole sign-off of the frozen block
==================================

``signoff run signoff/kinghorn_rte.toml`` on r16, the layout that the frozen
RTL and outline rebuild byte for byte (commit 979cae8), every group in both
modes at the slow, typical and fast corners. The run took 19 minutes.

Verdict of S6::

    SIGNOFF FAIL kinghorn_rte (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  record   runs/signoff.csv has no row for kinghorn_rte: run once with
                   --record, and commit it

Every check of the design passed, the function group (bench, coverage,
mutants, gate simulation of the synthesized and final netlists) included. The
only failure was the missing record of the figures, which a run with
``--record`` writes (S7).

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - S6
   * - Setup slack, functional SS / TT / FF
     - +61.3 / +209.4 / +287.8 ps
   * - Setup slack, shift SS
     - +308.2 ps
   * - Hold slack SS / TT / FF
     - +28.7 / +22.8 / +15.4 ps
   * - Clock skew, latency (SS)
     - 17.2 ps, 363 ps
   * - Clock slew at typical, port skew
     - 27.8 ps, 8.0 ps
   * - Power at typical (with 42 mW of SRAM estimates), leakage
     - 58.9 mW, 2.36 mW
   * - Static IR drop, bump feeds
     - 2.11% (14.7 mV)
   * - Utilisation, placed cells
     - 54.6%, 25,700
   * - DRC beyond the stock classes, router violations
     - 0, 0
   * - Line rate, ACK to retransmit
     - 1000 permille, 10 cycles
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.7%, 98.9%

Not judged by sign-off here: antenna rules (the kit has none), frozen and
rebuilt views (none configured), hierarchy levels (the block is flat) and
project faults (none listed).

S7 repeated the run with ``--record`` on the same layout (commit 3bd283c; the
commits in between touch only documents and records)::

    SIGNOFF PASS kinghorn_rte: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its figures stand in ``runs/signoff.csv``, against which later runs are held
within 2%.
