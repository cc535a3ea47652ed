Clock tree: gates placed by design, macro pins kept on their gates
==================================================================

Runs r0 (commit 443060f) and r1 (working tree).

Cause
-----

The first tree was built with stock settings and the gates where the placer
had left them. The tree builder then moved gates toward their loads. The
event pipeline gate stood 94 um from the ``core_clk`` port, the two wheel
gates had been dragged to the middle of the die, and the 16 bank gates hung
on one branch of their own (a leaf buffer driving five macro gates). The
design specification wants the coarse gates at the root and each macro gate
beside its macro.

Skew over all ``core_clk`` sinks was 34 ps at the slow corner on placement
wires (registers 308 to 340 ps, macro pins 333 to 342 ps), so the stock tree
was not far off. The flow's own skew report read 241 ps, because it counted
the gating check at the pipeline gate, which the clock reaches some 200 ps
before the registers.

Fix
---

- ``flow/blocks/kinghorn_rte/clock.tcl`` places the nine coarse gates just
  inside the core above the ``core_clk`` port and each macro gate 1.5 um from
  its macro's clock pin, legalizes them and fixes them before the tree.
- ``scripts/clock_skew.tcl`` measures the arrival at every sink, one corner
  per session, on the stage's extraction (``make check-clock``).

We also tried the other way: macro clock pins taken off their gates during
the tree build and put back afterwards. Because every macro here is behind a
gate of its own, the gates were then timed as register sinks, and the gate
delay into a 25 fF macro pin came on top of the register latency:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree
     - Skew, all sinks
     - Macro pins
     - Macro slew
   * - Stock (r0), placement wires
     - 34 ps
     - 333 to 342 ps
     - 28 ps
   * - Pins taken off, ICGx3 gates
     - 158 ps
     - 380 to 436 ps
     - 99 ps
   * - Pins taken off, ICGx8DC gates, tree repaired
     - 94 ps
     - 353 to 393 ps
     - 41 ps
   * - Pins kept, gates fixed (r1), placement wires
     - 16 ps
     - 354 to 364 ps
     - 28 ps

The macro pins stay on their gates. The cost is insertion delay: with every
gated branch starting at the port, the mean latency at the slow corner rose
from about 320 ps to 340 to 360 ps, which the 5% derates turn into some
10 ps more clock pessimism on paths between branches.

After
-----

On the extracted routed block, ``make check-clock``:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - r8
     - r11
     - r16
   * - Skew, slow / typical / fast
     - 33.9 / 25.3 / 22.2 ps
     - 33.0 / 20.9 / 17.9 ps
     - 21.9 / 15.7 / 15.7 ps
   * - Mean insertion, slow
     - 361 ps
     - 319 ps
     - 394 ps
   * - Macro clock-pin slew, typical
     - 18.5 ps
     - 19.2 ps
     - 19.1 ps

Sign-off measured 22.8 ps (r8) and 26.7 ps (r11) of skew and 25 to 26 ps of
clock slew. Hold at the fast corner was met in every run from r1 on (19.3 ps
at sign-off on r11, 4.8 ps at the typical corner in the first sign-off run).
The check was seen to fail with ``SKEW_LIMIT_PS=1``.
