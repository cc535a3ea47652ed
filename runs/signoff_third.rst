Third sign-off of the routed block
==================================

``signoff run signoff/kinghorn_rte.toml --only timing,layout,decks,logic`` on
r11 (working tree), 19 minutes on six cores, 6.0 GB at most for one process.
The configuration had gained its ``[[crossing]]`` entries since the second
run.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Second run (r8)
     - Third run (r11)
   * - Setup slack, functional, SS / TT / FF
     - -223.2 / -197.1 / -184.4 ps
     - +55.6 / +231.4 / +319.2 ps
   * - Hold slack, functional, SS / TT / FF
     - +30.2 / +22.0 / +13.0 ps
     - +42.9 / +31.8 / +19.3 ps
   * - Setup slack, shift, SS
     - -2,220 ps
     - -2,293 ps
   * - Clock skew, latency (SS)
     - 22.8 ps, 337 ps
     - 26.7 ps, 293 ps
   * - Clock slew at typical
     - 25.1 ps
     - 26.4 ps
   * - Port skew
     - 11.4 ps
     - 10.1 ps
   * - Utilization, cell area, cells
     - 54.3%, 3,307 um²
     - 54.6%, 3,547 um², 27,880
   * - DRC, router violations
     - 0, 0
     - 0, 0 (52,812 stock markers)
   * - IR drop (over all M9 straps, no macro power)
     - 0.65%
     - 0.73%
   * - Power at typical, leakage
     - 16.9 mW, 2.4 mW
     - 16.8 mW, 2.3 mW

19 checks passed: placement, size, grid, equiv, crossings, electrical,
parasitics, corners, lvs, routing, rtl, macros, clocks, constrained,
exceptions, sdc, power, ir and drc.

Failures by class
-----------------

Design and constraints
  ``slack``, shift mode only: "core_rst_n to send_ready; 6 of 198 endpoints
  miss", by 2.29 ns at SS. In the shift mode the reset pins drive the domain
  resets, and the ready outputs are gated by them, against 1,120 ps from the
  reset pins and 3,000 ps outside (``reset_outputs.rst``). The functional
  paths of r8 are gone.

Design
  ``structure``: "35 unread inputs not listed under [[allow]]"
  (``ahb_hburst[2:0]``, ``ahb_hprot[3:0]`` and more). They need logic that
  reads them or an ``[[allow]]`` entry with the reason.

Nothing that the layout flow can mend is left. The IR figure is still fed
over all M9 straps without the macro power: with the bump feeds and the
macro power of ``ir_grid.rst`` the same database read 1.56% on VDD and
1.60% on VSS.
