Fifth sign-off: the four groups pass
====================================

``signoff run signoff/kinghorn_rte.toml --only timing,layout,decks,logic`` on
r16 (working tree), 23 minutes on six cores, 5.2 GB at most for one process.
The verdict was ``SIGNOFF PARTIAL``: 21 checks passed, antenna and frozen
were not applicable, and the groups that ``--only`` left out were not run.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, functional, SS / TT / FF
     - +61.3 / +209.4 / +287.8 ps
   * - Hold slack, SS / TT / FF
     - +28.7 / +22.8 / +15.4 ps
   * - Setup slack, shift, SS
     - +308.2 ps
   * - Clock skew, latency (SS)
     - 17.2 ps, 363 ps
   * - Clock slew at typical, port skew
     - 27.8 ps, 8.0 ps
   * - Die, core area, utilization
     - 244.0 x 163.9 um, 38,241 um², 54.6%
   * - Cells placed, cell area
     - 25,700, 3,410 um²
   * - DRC, router violations
     - 0, 0 (53,046 stock markers)
   * - IR drop, fed over all M9 straps, no macro power
     - 0.43% (VDD), 0.45% (VSS)
   * - IR drop, bump feeds and macro power (``--only power,ir`` after the
       ``[power]`` table went in)
     - 2.11% (VDD), 1.58% (VSS), at 58.9 mW
   * - Power at typical, leakage
     - 16.9 mW, 2.4 mW

The scan outputs now have their buffers, so electrical passes. A second
build of the same files gave the same DEF, byte for byte, and the ECO and
final stages were then made to write and read their SPEF in place of the
layout tool's own option; the DEF stayed the same.

Not checked here: the bench, coverage, mutants, gate-level simulation and
the other groups outside ``--only``. The whole run fed each rail over all
its M9 straps and left out the requirements' SRAM power. The configuration
has since taken the ``[power]`` table of ``ir_grid.rst``, and a run of power
and ir alone on the same layout gave the bump-fed figure above.
