First sign-off of the routed block
==================================

``signoff run signoff/kinghorn_rte.toml --only timing,layout,decks,logic`` on
the layout of the clock tree run (working tree, r1 settings), 21 minutes on
six cores, 5.6 GB at most for one process.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Setup slack, functional, SS / TT / FF
     - +13.9 / +218.0 / +292.7 ps
   * - Hold slack, functional, SS / TT / FF
     - +8.0 / +4.8 / +6.0 ps
   * - Clock skew, latency (SS)
     - 21.9 ps, 316 ps
   * - Clock slew at typical
     - 26.1 ps
   * - Port skew
     - 12.0 ps
   * - Utilization
     - 54.1%
   * - Router violations, DRC
     - 0, 0 (43,546 stock markers)

Passed: placement, grid, routing, drc, lvs, parasitics, slack, corners,
constrained, clocks, exceptions, sdc, equiv, size.

Failures by class
-----------------

Layout flow
  ``electrical``: "60 ports meet logic with no buffer or pad between". The
  flow put no buffer on the ports. ``place.tcl`` now runs ``buffer_ports``
  with BUFx2, and the second run passes.

Configuration
  ``rtl``, ``macros`` (model/fakeram_*), ``power`` and ``ir`` stopped with
  "the design needs Verilog: list it in files" and "the design's bench needs
  top and files", because ``design.json`` listed neither. It lists both now.

Sign-off configuration
  ``crossings``: "2939 crossings with no [[crossing]] entry", for the two
  reset synchronisers and the AHB request, acknowledge, busy and data
  crossings. Each needs a ``[[crossing]]`` entry with its scheme and reason.

Design
  ``structure``: "41 unread inputs not listed under [[allow]]"
  (``ack_data[127]``, ``ack_data[59]`` to ``ack_data[62]`` and more). They need
  either logic that reads them or an ``[[allow]]`` entry with the reason.

Not checked in this run: the bench, coverage, mutants and the other groups
that ``--only`` left out. The layout judged here was rebuilt while the run
went on, so the second run is the one that counts for the flow.
