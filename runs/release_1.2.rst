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

RESULT_SIGNOFF

``signoff run --release``
-------------------------

RESULT_RELEASE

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
