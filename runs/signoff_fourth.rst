Fourth sign-off: scan outputs without port buffers
==================================================

``signoff run signoff/kinghorn_rte.toml --only timing,layout,decks,logic`` on
r15 (working tree), 18 minutes on six cores, 5.7 GB at most for one process.
The RTL now keeps the reset pins off the outputs in the shift mode, and the
scan outputs sit behind gates that hold them low outside scan mode.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Third run (r11)
     - Fourth run (r15)
   * - Setup slack, functional, SS / TT / FF
     - +55.6 / +231.4 / +319.2 ps
     - +78.3 / +219.9 / +295.7 ps
   * - Hold slack, SS / TT / FF
     - +42.9 / +31.8 / +19.3 ps
     - +33.6 / +27.2 / +19.8 ps
   * - Setup slack, shift, SS
     - -2,293 ps
     - +300.9 ps
   * - Clock skew, latency (SS)
     - 26.7 ps, 293 ps
     - 26.5 ps, 304 ps
   * - Clock slew at typical, port skew
     - 26.4 ps, 10.1 ps
     - 27.2 ps, 9.6 ps
   * - Utilization, cell area, cells
     - 54.6%, 3,547 um², 27,880
     - 54.5%, 3,381 um², 25,483
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - IR drop (over all M9 straps, no macro power)
     - 0.73%
     - 0.58%

19 checks passed, slack among them in both modes.

Failures by class
-----------------

Layout flow
  ``electrical``: "8 ports meet logic with no buffer or pad between:
  scan_out[0], scan_out[1] ...". Each scan output is now driven by its AND
  gate with ``scan_mode``. The constraints hold ``scan_mode`` at 0 in the
  flow, so the gate's output is constant there, and ``buffer_ports`` leaves
  constant ports out. In the shift mode they switch. From r16 the chain
  stitching puts a BUFx2 after each scan-output gate (``flow/lib/scan.tcl``,
  ``scan(out_buffer)``).

Design
  ``structure``: "35 unread inputs not listed under [[allow]]"
  (``ahb_hburst[2:0]``, ``ahb_hprot[3:0]`` and more).

With the bump feeds and the macro power of ``ir_grid.rst`` this database read
1.71% on VDD and 1.47% on VSS.
