Speed grade 1.00 ns: runs G1-A to G1-H
======================================

The level ``kinghorn_rte_1ghz`` is release 1.1's function laid out anew for
``core_clk`` at 1.00 ns (``doc/plan.rst``, The 1.00 ns speed grade, for the
derivations). Every run below starts from the same synthesis of the patched
RTL against the 1.00 ns constraints (19,264 cells), keeps release 1.0's pins
and outline (``make check-pins``: identical at every run), and was judged at
placement and after the tree before it was routed. Slack is in ps at SS; the
flow's figures read its own estimates and extraction, sign-off's are from
``signoff run --only timing`` on the run's final DEF, or from the whole run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 14 18 16

   * - Run
     - What changed, and why
     - Global placement WNS, TNS
     - Placement WNS, SLVT
     - Tree: registers, macros, macro gates; WNS after its repair
     - Final (flow) setup, hold, SLVT; sign-off setup, hold
   * - G1-A
     - r25's floorplan (state macros against the band), tree settings (RVT,
       24 sinks in 40 um, 80 um), clock model and margins, at 1.00 ns
     - -142.4, -6.0 ns
     - +72.1, 18.4%
     - 381.0, 392.3, 304.9; +2.1
     - not routed
   * - G1-B
     - bitmap macros against the band: the clock and control joint 42 um
       nearer the band
     - -165.0, -10.7 ns
     - +94.2, 23.8%
     - 342.6, 341.5, 250.4; +0.2
     - not routed
   * - G1-C
     - tree cells in LVT; clock model from G1-B's tree
     - -169.4, -7.7 ns
     - +47.9, 22.8%
     - 328.9, 306.5, 228.6; +0.5
     - +40.1, +1.3, 9.2%; not signed off
   * - G1-D
     - leaf clusters of 32 sinks within 50 um, trunk buffers up to 120 um
       apart (from trials T1 to T6 below); clock model from G1-C
     - -36.0, -0.5 ns
     - +71.3, 23.7%
     - 272.4, 261.9, 184.9; +2.3
     - +41.6, +5.2, 6.3%; not signed off
   * - G1-E
     - clock model from G1-D's tree
     - -133.9, -3.0 ns
     - +5.3, 18.9%
     - 253.3, 239.0, 164.0; +0.5
     - +26.4, +10.3, 14.6%; +24.3, +0.8
   * - G1-F
     - margins by the rule measured on G1-E (below); clock model from G1-E
     - -63.3, -1.0 ns
     - +82.5, 17.6%
     - 269.4, 253.3, 176.9; +31.3
     - +20.5, +5.4, 10.2%; +10.8, +6.9
   * - G1-A2
     - G1-F with r25's order in the columns, to compare the floorplans with
       this level's tree
     - -144.9, -26.7 ns
     - +78.4, 17.6%
     - 266.7, 254.4, 180.5; +4.9
     - +36.6, +1.2, 9.4%; +28.0, -5.9 (hold at FF, ``scan_in[5]``)
   * - G1-G
     - margins by the rule measured on G1-F; clock model from G1-F
     - -91.8, -0.4 ns
     - +119.0, 25.2%
     - 249.9, 257.9, 176.4; +52.4
     - +45.4, +1.7, 12.8%; +47.6, -1.4 (hold at FF, ``ack_data[123]``)
   * - G1-H
     - setup margins by the rule measured on G1-G, hold margins the largest
       measured on G1-E to G1-G; clock model from G1-G
     - -67.0, -0.7 ns
     - +87.6, 16.6%
     - 253.0, 243.6, 176.4; +0.4
     - +17.3, +6.1, 12.2%; +9.3, +7.1

G1-H is the layout of release 1.2 (final DEF md5 3fd3da33...). Its whole
sign-off run is S17 below.

Clock tree trials
-----------------

On G1-C's placement, the tree alone was built with each setting and judged by
its latency and the worst path before repair (a scratch script; not kept):

.. list-table::
   :header-rows: 1
   :widths: 10 40 16 16 18

   * - Trial
     - Setting
     - Registers (ps)
     - Worst path before repair
     - Clock buffers
   * - T1
     - 24 sinks in 40 um, 80 um, LVT (G1-C's)
     - 328.9
     - -2.9
     - 349
   * - T2
     - 32 sinks in 50 um, 120 um, LVT
     - 272.4
     - +20.8
     - 272
   * - T3
     - 40 sinks in 60 um, 150 um, SLVT
     - 296.7
     - +28.5
     - 241
   * - T4
     - 40 sinks in 60 um, 120 um, LVT
     - 314.6
     - +10.1
     - 258
   * - T5
     - 32 sinks in 50 um, 160 um, LVT
     - 295.2
     - +18.5
     - 280
   * - T6
     - 28 sinks in 45 um, 120 um, LVT
     - 306.5
     - +21.7
     - 300

The tree builder balances every branch against the deepest, the pipeline
gate's 3,000 registers behind one gate at the root: with 24-sink leaves that
branch had six buffer levels below the gate, and the ungated registers got up
to ten levels of delay buffers to match. 32-sink leaves in 50 um take a level
out of that branch, and trunk buffers 120 um apart keep the long trunks to
the macro gates and the east end to one buffer. Larger leaves (T3, T4) slow
the leaf nets more than they save, and longer trunks (T5) slow the trunk. T2
was kept; in G1-D the tree the flow built with it matched the trial within
0.1 ps.

Clock model and register latency
---------------------------------

Placement times the clock as the previous run's tree built it. How far the
registers' latency moved between the model and the tree: G1-C 342.6 to 328.9
(-13.7 ps, the LVT cells), G1-D 328.9 to 272.4 (-56.5, the new clusters),
G1-E 272.4 to 253.3 (-19.1), G1-F 253.3 to 269.4 (+16.1), G1-G 269.4 to 249.9
(-19.5), G1-H 249.9 to 253.0 (+3.1). The last four moved with the margins,
which change how much repair the placement does before the tree.

Stage margins
-------------

Each run's margins were checked, and the next run's measured, with
``scripts/margin_rule.py`` against the run's sign-off extraction (500 worst
endpoints; setup: mean optimism plus three deviations, at most the largest
optimism, at least 0; hold: the largest optimism; ps):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Measured on
     - Place setup
     - Tree setup
     - Route setup
     - ECO setup
     - Tree, route, ECO hold
     - Check of the margins in use
   * - G1-E (99, 67, 25, 10; 21, 7, 5)
     - 82.0
     - 21.9
     - 12.6
     - 0 (-3.2)
     - 7.9, 14.8, 9.0
     - hold at route and ECO missed
   * - G1-F (82, 22, 13, 0; 8, 15, 9)
     - 134.8
     - 90.2
     - 39.2
     - 25.5
     - 4.0, 8.6, 3.2
     - setup at placement (10 of 500) and tree (39 of 500) over 30 ps
   * - G1-G (135, 91, 40, 26; 4, 9, 4)
     - 112.7
     - 86.7
     - 5.8
     - 16.8
     - 7.6, 12.1, 5.8
     - hold at every stage missed
   * - G1-H (113, 87, 6, 17; 8, 15, 9)
     - 94.9
     - 74.8
     - 25.3
     - 8.3
     - 5.2, 9.8, 2.8
     - passes: no setup endpoint over 30 ps after its margin, every hold
       margin covers its optimism

The measurement moves with the margins it is made under: with small margins
before the tree, the later stages do the repair and the early stages read
optimistic (G1-F); with large ones the reverse. The margins of G1-H are the
rule's values from G1-G for setup and the largest of G1-E to G1-G for hold;
measured on G1-H itself they pass the flow's check, and the iteration stopped
there. Release 1.0 kept 25 and 10 ps at global route and in the ECO; on this
level the rule gives 6 and 17 ps.

Sign-off and own checks of G1-H
-------------------------------

S17, ``signoff run signoff/kinghorn_rte_1ghz.toml --record`` on G1-H
(commit c362103's flow inputs): **SIGNOFF PASS**, 29 checks passed (antenna,
rebuilt, levels, faults and record not applicable; record wrote the level's
rows of ``signoff.csv``). Excerpts of its report::

    setup/func/SS   0.009275 ns (at least 0), ack_valid to u_ack_in.tail_data_q[93]$_DFFE_PP_/D
    hold/func/FF    0.007104 ns (at least 0), u_rtx_out.head_data_q[42]$_SDFFE_PP0P_/QN to u_rtx_out.array_q[13][36]$_DFFE_PP_/SI
    setup/shift/SS  0.090674 ns (at least 0), u_host.wdata_q[30]$_DFFE_PP_/QN to u_regs.rto_floor_q[0]$_SDFFE_PP0P_/D
    min_period/func/SS 0.843 ns (at least 0), g_bank[0].u_bank.u_bitmap.u_ram/clk
    drop/VDD  2.1053 % (at most 3), 14.7 mV at u_wheel.u_coarse.u_ram (234.493, 116.544)
    drop/VSS  1.9627 % (at most 3), 13.7 mV at _21446_ (123.768, 77.76)
    frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    cells  19236 cells (at most 55500), buffers and ties aside; 37000 planned
    figures: power_mw=60.876 cell_area_um2=3346.2 wire_length_um=3.3032e+05 synth_cells=19246

The worst setup path is the ACK input into a skid-buffer flop, 440 ps inside
the block less its hold cells; the flow's own extraction read it at +16.0 ps.

Own checks on G1-H, each with its limit:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make check-clock``
     - skew 46.2 ps at SS, 33.4 ps typical, 29.7 ps fast over 4,593 sinks
       with the 18 macro clock pins (limit 80); macro clock-pin slew 18.2 ps
       typical (limit 60); insertion 223.3 to 269.6 ps at SS, mean 249.5
   * - ``make check-cells``
     - SLVT 0.0% at the floorplan, 16.6% placed, 12.6% after the tree, 12.3%
       routed, 12.2% final (limit 35%); utilisation 52.6% at the floorplan
   * - ``make check-hold-cells``
     - 1,295 hold cells (limit 1,800): 748 on scan shift paths, 448 at port
       inputs, 23 at macro pins, 76 other
   * - ``make check-reset``, ``check-reset-detects``
     - 16 reset endpoints, all inside the synchronisers or masked outputs;
       the planted bypass is detected (925 pins)
   * - ``make check-floorplan``
     - every item passes at the floorplan, global placement and final:
       utilisation, outline, macro orientation, halos, pin sides, layers,
       spares (32 clusters, 576 cells, farthest point 34.1 um from a
       cluster), scan chains (7 x 644 or 645 and 107); ``check-detects``
       catches all six planted items
   * - ``make check-pins``, ``check-pins-detects``
     - die, rows and 467 signal pins as in r25's DEF, in the same order; a
       pin moved in a copy is caught
   * - ``make check-margins``
     - every stage's setup and hold margin passes the rule's check (table
       above); fails when run with ``MARGIN_LIMIT_PS=1``
   * - ``make check-rc``
     - every layer within 4.3% of the extraction (limit 5%)
   * - ``make scan-sim``
     - 8 chains shift through the final netlist at 10 ns, 0 mismatches
   * - ``make xcheck``
     - 14 control outputs known in every sample after reset
   * - ``make power-ratio``
     - idle 13.35% of full load at typical (limit 15%); 16.36% at SS,
       reported only
   * - ``make bench`` (``+period_ns=1.00``)
     - 12 sign-off runs and the seven-bank run pass; line rate 1000
       permille, ACK to retransmit request 10 cycles at most
   * - ``make lec``
     - the placed netlist equal to the patched RTL, in 21 s
   * - ``make handoff``, ``check-handoff``, ``check-handoff-detects``
     - views written a corner a session; slow view's ``minimum_period`` of
       ``core_clk`` 924.3 ps; every figure within tolerance (largest 0.85 ps);
       all planted faults detected

The idle ratio rose from 10.85% on r25 to 13.35%: the 64 spare flops are
clocked at idle like the always-clocked set of about 110 flops, and the tree
is LVT with 12% SLVT cells against 2.8%.
