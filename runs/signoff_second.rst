Second sign-off of the routed block
===================================

``signoff run signoff/kinghorn_rte.toml --only timing,layout,decks,logic`` on
r8 (working tree), 22 minutes on six cores, 5.6 GB at most for one process.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First run (r1)
     - Second run (r8)
   * - Setup slack, functional, SS
     - +13.9 ps
     - -223.2 ps (two AHB outputs)
   * - Hold slack, functional, SS / TT / FF
     - +8.0 / +4.8 / +6.0 ps
     - +30.2 / +22.0 / +13.0 ps
   * - Clock skew, latency (SS)
     - 21.9 ps, 316 ps
     - 22.8 ps, 337 ps
   * - Clock slew at typical
     - 26.1 ps
     - 25.1 ps
   * - Port skew
     - 12.0 ps
     - 11.4 ps
   * - Utilization, cell area
     - 54.1%, 3,289 um²
     - 54.3%, 3,307 um²
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - IR drop (over all M9 straps, no macro power)
     - not run
     - 0.65%
   * - Power at typical, leakage
     - not run
     - 16.9 mW, 2.4 mW

18 checks passed, among them electrical (the port buffers), power, ir,
macros, rtl, routing, drc and lvs.

Failures by class
-----------------

Design and constraints
  ``slack``: "fab_rst_n to ahb_hreadyout; 2 of 198 endpoints miss" in the
  functional mode, and "core_rst_n to send_ready; 6 of 198 endpoints miss"
  by up to 2.2 ns in the shift mode. The reset pins reach these outputs
  through logic, against a bound of 1,120 ps from the reset pins and an
  output delay of 1,250 ps (3,000 ps in the shift mode). See
  ``reset_outputs.rst``. No layout can meet them.

Sign-off configuration
  ``crossings``: "3919 crossings with no [[crossing]] entry", for the reset
  synchronisers, the AHB request, acknowledge and busy synchronisers, the
  qualified AHB data, and now also the resets into ``u_writeback`` and
  ``u_host``. Each needs an entry with its scheme and reason.

Design
  ``structure``: "41 unread inputs not listed under [[allow]]"
  (``ack_data[127]``, ``ack_data[59]`` to ``ack_data[62]`` and more).

The IR figure is optimistic. Sign-off fed each rail over all its M9 straps,
and the SRAM macros counted only their Liberty power, because the
configuration gives neither bump points nor the macro power of the
requirements. ``ir_grid.rst`` takes both in.
