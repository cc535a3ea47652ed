Kinghorn-RTE layout flow
========================

The block is laid out flat by a small Tcl library (``flow/lib``), the block's
own setup, floorplan, clock and ECO files (``flow/blocks/kinghorn_rte``) and
one script per stage (``flow/stages``), driven by make. Every stage starts
from the database that the stage before it saved and writes a database, a
DEF and a netlist. A stage runs again only when the content of its inputs
changes. Which tool runs each stage is listed in ``tools/README.rst``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - ``floorplan``
     - Outline from the synthesized netlist at 52% utilization on a 1.5:1
       core, bank columns, wheel macros, pins by side, taps, power grid.
   * - ``global_place``
     - Scan flops swapped in, timing-driven global placement, chains stitched
       by location, flow gates (constraints, endpoints, macros, supplies).
   * - ``place``
     - Port buffers, design repair, hold repair of the port paths, setup
       repair with the placement margin, legalization. Ideal clocks carry
       the clock model.
   * - ``cts``
     - Clock gates placed, clock tree, constraints read again with the built
       tree, latency by class of sink reported, setup and hold repair with
       the tree's margins.
   * - ``route``
     - Global route (it stops on any overflow), setup and hold repair on
       global-route wires that changes only the cells of failing paths,
       detailed route, router DRC and antenna counts.
   * - ``final``
     - ECO repair on extracted wires, leakage recovery, fill, markers
       counted, database saved, then extraction to ``final.spef``.
   * - ``gds``
     - KLayout merges the kit's cell layouts into the final DEF.
   * - ``handoff``
     - Abstract LEF, Liberty for each corner, netlist, SPEF, GDS and
       constraints in ``build/kinghorn_rte/handoff``.

Clock tree
----------

The design specification (Clocks and clock gating) puts the coarse gates
near the root and each macro gate beside its macro. The tree builder, left alone, moves gates toward their loads, so
the clock file places them and fixes them before the tree is built:

- the nine coarse gates (event pipeline, output queues, start queue,
  registers) stand together just inside the core above the ``core_clk``
  port,
- the two skid-buffer gates stay at their port edges,
- each of the 18 macro gates sits 1.5 um from its macro's clock pin, in the
  channel on the pin's side.

The macro clock pins stay on their own gates while the tree is built, and
the builder balances each macro branch through its gate against the
registers. We also built the tree with the macro pins taken off their gates
and put back afterwards. The gates were then timed as register sinks, and
the gate delay into the 25 fF macro pin came on top: skew over all sinks
rose to 94 to 158 ps, against 16 ps with the pins left on. The tree uses
BUFx4 to BUFx16f, with BUFx16f at the root. It aims at 50 ps of skew, which
leaves 30 ps of the 80 ps limit for extraction and the other corners. Clock
wires are estimated on M5 and routed on M4 to M7. ``scan_en`` gets its
buffer tree from design repair, because the flow leaves it free.

Power grid
----------

The grid is built in the floorplan stage from the block's setup:

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Layer
     - Width, pitch (um)
     - Use
   * - M1, M2
     - 0.018, rows
     - cell rails
   * - M5
     - 0.12, 5.4 (2.16 over macros)
     - reaches the macros' M4 supply bars
   * - M6
     - 0.288, 5.4
     - spreads current over the core
   * - M7
     - 0.544, 10.8
     - halved pitch for the drop at the wheel macros
   * - M8, M9
     - 1.6, 21.6
     - main grid, supply pins on M9

With the requirements' SRAM power and the rails fed at bumps on a 40 um
pitch, the drop was 3.2% with M7 at a 21.6 um pitch and 1.7% at 10.8 um
(``runs/ir_grid.rst``), against the 3% that the block shares with the chip.

Routing
-------

Signals use M2 to M7 (M1 holds only the cells' pins), and M8 and M9 carry
only the power grid. Global routing must end without overflow, or the
stage stops. The router's log also gives the overflow after its main rounds
and before its extra rounds (up to 19 tracks in r19 to r24), which the first
extra round has always cleared; the final congestion report, from which
detailed routing starts, has read zero in every run. The router's DRC markers and the antenna violations are counted
after detailed routing and again after the ECO, in
``reports/route.markers.rpt`` and ``reports/final.markers.rpt``. ASAP7 has no
antenna rules, so that count is zero by construction.

Wire resistance and capacitance before routing
----------------------------------------------

Estimates before routing use a resistance and a capacitance per micron for
each layer (global route) and one value for signal wires (placement). The kit
gives values correlated on other designs. We measure our own from the routed
block: ``make check-rc`` fits each signal net's extracted resistance and
capacitance, by least squares over the nets, as the sum of its routed length
on each layer times a value per micron (vias take part in the resistance
fit). The signal value is the mean of the layers weighted by routed length.
The fitted values are entered in the block's setup, and the check holds the
values in use to the next extraction within 5% on every layer.

On r24, with the values fitted on r22:

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Layer
     - Routed length
     - R in use (ohm/um)
     - R extracted
     - C in use (fF/um)
     - C extracted
   * - M2
     - 30,770 um
     - 0.02969
     - 0.02969
     - 0.2083
     - 0.2090 (-0.3%)
   * - M3
     - 54,781 um
     - 0.03125
     - 0.03125
     - 0.1647
     - 0.1664 (-1.0%)
   * - M4
     - 54,758 um
     - 0.01802
     - 0.01803
     - 0.1744
     - 0.1745 (0.0%)
   * - M5
     - 46,373 um
     - 0.01899
     - 0.01899
     - 0.1848
     - 0.1871 (-1.2%)
   * - M6
     - 94,231 um
     - 0.01187
     - 0.01188
     - 0.1573
     - 0.1589 (-1.0%)
   * - M7
     - 20,104 um
     - 0.01251
     - 0.01251
     - 0.1507
     - 0.1466 (+2.8%)
   * - Signal
     - 301,017 um
     - 0.01945
     - 0.01948
     - 0.1708
     - 0.1717 (-0.5%)

The fit of r18 read M4's capacitance 6.3% low on r22, after the flow's
changes moved the netlist, so it was fitted again. The resistance fit returns the extraction rules exactly. Capacitance depends
on the neighbours. It moves by up to 4% between layouts of one netlist, and
by up to 7% on M4 and M7 when the netlist changes, so the capacitance is
fitted again after each change of the RTL (``runs/wire_rc.rst``). The kit's
values were up to 56% off on resistance (M2) and up to 48% on capacitance
(M7).

Clock model at placement
------------------------

Placement times ideal clocks, and the tree then adds 300 to 380 ps of
insertion at the slow corner. The coarse gates stand at the ``core_clk``
port, so their clock pins are reached 60 to 190 ps after the root, and the
registers behind them over 300 ps after it. With every sink at zero, the
paths into the gates' enables, the port paths and the paths between branches
read at placement what they do not read after the tree. Before the tree the
flow therefore gives each sink the latency that the tree builds for its
class (``clock(estimate)`` in the block's setup):

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Class of sink
     - Sinks
     - Estimate (ps)
     - Built in r24 (ps)
   * - Registers
     - 4,511
     - 329.9
     - 331.0 to 354.1
   * - Macro clock pins
     - 18
     - 333.1
     - 337.2 to 353.6
   * - Macro gates
     - 18
     - 244.4
     - 245.5 to 261.7
   * - Port gates
     - 9
     - 65 to 166, by gate
     - 93.3 to 191.9
   * - Edge gates
     - 2
     - 211.6 and 270.6
     - 199.4 and 286.3
   * - ``fab_clk`` registers
     - 109
     - 77.9
     - 78.3 to 78.9

Each sink pin gets its own latency, because an ideal latency set on a gate's
clock pin would otherwise pass to the registers behind it. The clock's own
latency is that of its registers, so the port delays count from it, as they
count from the mean arrival once the tree stands. Early and late values take
the constraints' 5% clock derates, with no credit for a common path. The
estimate is taken off once the tree is built, since a latency on a pin would
override the tree's arrival there. The tree stage writes the built latency
by class to ``reports/cts.clock_classes.rpt``, from which the estimate was
taken (r19); the port gates get one value each, since their depth in the
tree follows their fan-out.

Margins by stage
----------------

Each stage repairs to a setup margin of its own and reads its slack less
that margin. ``make check-margins`` compares the 500 worst setup endpoints
of placement and of the tree stage with extracted timing of the routed block
and requires that none reads more than 30 ps more optimistic there. A
stage's setup margin is the mean optimism of its 500 worst endpoints against
sign-off plus three deviations, pooled over r21 to r23 (1,500 endpoints a
stage):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Stage
     - r21 mean + 3 dev.
     - r22 mean + 3 dev.
     - r23 mean + 3 dev.
     - Pooled, margin
   * - Placement
     - 46.6 + 48.0 ps
     - 50.3 + 39.9 ps
     - 47.1 + 63.0 ps
     - 48.0 + 51.3 = 99 ps
   * - Clock tree
     - 28.7 + 30.9 ps
     - 11.9 + 48.0 ps
     - -6.0 + 20.4 ps
     - 11.5 + 54.9 = 67 ps

The margins after the tree are kept from the earlier table
(``runs/stage_margins.rst``): 25 ps at global route and 10 ps in the ECO,
which times the flow's own extraction. Measured on r25 after each stage's
repair, the rule above would give 65 ps at global route and 67 ps in the
ECO, where the optimism is the leakage recovery's, so it was not applied
(``runs/closure_rework.rst``). On r24, built with the margins above,
the check reads:

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 34

   * - Stage
     - Margin
     - Mean optimism
     - Mean + 3 dev.
     - Largest after margin
   * - Placement
     - 99 ps
     - 40.2 ps
     - 92.8 ps
     - -25.6 ps, 0 of 500 over 30 ps
   * - Clock tree
     - 67 ps
     - 18.0 ps
     - 89.1 ps
     - -8.7 ps, 0 of 500 over 30 ps

The losses between stages show where the optimism arises. On r24 the 500
worst endpoints of placement lose 9.2 ps on average (deviation 6.9 ps) when
the tree is built; the largest loss, 98.5 ps, is at the enable of a port gate
whose depth the estimate misses. From the tree to global route they lose
6.5 ps (deviation 19.7 ps). The rest of the optimism is slack that later
repairs and the leakage recovery give away.

The speed grade ``kinghorn_rte_1ghz`` takes every margin, global route and
the ECO included, from the rule measured on its own runs against the whole
sign-off run's extraction (``scripts/margin_rule.py``, which
``make check-margins`` runs where a block lists ``MARGIN_RULE_STAGES``). The
route stage writes its endpoints after its repair (``route_repaired``), and
the ECO stage after the leakage recovery, on its own extraction (``eco``), so
that the ECO's figure is the timer's optimism and not the slack that the
recovery spends. Two refinements apply on that level: a stage's setup margin
is at most the largest optimism measured, since a mixed population widens
the deviation beyond any endpoint (on G1-E, a group of register-file
endpoints, ``rto_max_q`` among them, read about 270 ps pessimistic at
placement, and mean plus three deviations came to 274 ps where the largest
optimism was 82 ps); and it is at least 0. The hold margin is the largest hold optimism of the stage's 500 worst
hold endpoints. The measurement moves with the margins it is made under
(``runs/speed_grade_1ghz.rst``, Stage margins); the level's values (setup
113, 87, 6 and 17 ps at placement, after the tree, at global route and in
the ECO; hold 8, 15 and 9 ps) pass the check on the layout they built.

Hold repair
-----------

Hold is repaired where each class of path can be judged:

- Port paths carry the chip's hold margin in the constraints (every port
  minimum is -25 ps). They are repaired at placement, with paths between
  registers set aside, so that setup repair sees the cost of their cells.
- Paths between registers are repaired after the tree, with a margin of
  21 ps. The largest optimism of the tree stage's 500 worst hold endpoints
  against sign-off was 20.2 ps (r19c, built with a 4 ps margin), and
  21.2 ps on r24, 0.2 ps over the margin, which the later stages' hold
  repair covers; the mean is under 1 ps.
- At global route the margin is 7 ps, the largest optimism measured there
  (6.6 ps), and in the ECO 5 ps. The ECO times the flow's own extraction,
  which on r24 read hold 2.6 ps better than sign-off at FF; with a 2 ps
  margin sign-off read +0.05 ps there, with 5 ps +4.8 ps (r25).

The repair changes only the ends that miss their margin: the router's repair
otherwise pads ends that meet it narrowly. After the tree only the cells of
failing paths change, since a repair that resizes every cell for area took
the hold slack of the tree stage. ``make check-hold-cells`` counts the hold
cells by the class of the worst hold path through each
(``runs/closure_rework.rst``).

Leakage recovery
----------------

At the slow corner over a third of the idle cell power is leakage. After the
ECO's route, the wires are extracted again and every cell whose outputs keep
more than 110 ps of setup slack moves to the next slower threshold voltage
(SLVT to LVT, LVT to RVT), largest slack first. Each cell's slack is read
again just before its move, so the moves already made on its paths count,
and a move that leaves the cell's paths more than 10 ps under the threshold
is taken back. Two rounds are run, so a cell can move twice. The flavours
share footprint and pins, so no wire changes. If the worst slack ends under
both the 40 ps margin and where it started, the last moves are undone, a
hundred at a time. The threshold was 75 ps until r18. At 75 ps the recovery
took paths that placement had read at 200 ps down to 45 ps, more than the
margin check allows; at 110 ps it keeps them within it. The flow's own power recovery was tried first and works on all
paths at once, kept or taken back whole, which left either 10 ps or nothing.
The procedure is ``recover_leakage`` in ``flow/lib/leakage.tcl``; the block's
setup file gives the margin, the threshold, the rounds and the flavour order.

GDS and hand-off views
----------------------

``make gds`` streams the final DEF with the kit's layer map and merges the
kit's cell layouts, with the cells kept as instances. The layer map's own
LEF paths count from the DEF's folder, so the script names the LEF files
with full paths, and it stops if a via or a cell other than an SRAM macro
comes out empty. The SRAM macros have no layout in the kit and stay black
boxes.

``make handoff`` writes the views for integration. Each corner's Liberty is
written in a session with that corner alone, from the constraints less
their ``set_driving_cell`` lines. Several corners in one session gave the
fast view the slow minimum periods (``runs/handoff_views.rst``), and a
driving cell at the clock port counts into every figure of the block timed
with it.

Own checks
----------

Each check takes its limits from the make command line, so that it can be
run against a limit that it must miss, and each fails when it cannot run.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Check
     - Limit and its source
   * - ``check-clock``
     - Arrival at every ``core_clk`` sink, registers and macro clock pins, in
       one session per corner (slow, typical, fast), on the stage's
       extraction. Skew is the latest less the earliest arrival. The slew at
       the macro clock pins is held at the typical corner.
     - ``SKEW_LIMIT_PS=80`` (requirements, core skew),
       ``CLOCK_SLEW_LIMIT_PS=60`` (sign-off limit for ASAP7 clock pins)
   * - ``check-cells``
     - SLVT share of the cells at each stage, and the utilization at the
       floorplan.
     - ``SLVT_LIMIT_PCT=35``, ``UTILISATION_PCT=52`` within 2 points
       (requirements, targets)
   * - ``check-rc``
     - Resistance and capacitance per micron in use before routing against
       the fit to the extraction of the routed block.
     - ``RC_LIMIT_PCT=5`` (requirements, flow demonstrations)
   * - ``check-margins``
     - The 500 worst endpoints of placement and of the tree stage, less
       each stage's margin, against the routed block at the slow corner;
       on a level that lists ``MARGIN_RULE_STAGES``, every listed stage's
       setup and hold margin by the rule, against sign-off's extraction.
     - ``MARGIN_LIMIT_PS=30`` (requirements, flow demonstrations)
   * - ``check-hold-cells``
     - Hold cells of the routed block by the class of the worst hold path
       through each (SRAM address, write word and enables, scan shift and
       enable, port inputs and outputs, crossings, other), at the fast
       corner with the scan enable free.
     - ``HOLD_CELL_LIMIT=1800``, half of r18's hold cells
   * - ``check-reset``
     - Every pin that a reset pin reaches within a cycle, timed with the
       preset and clear arcs enabled: only the synchronisers' own pins and
       the masked handshake outputs may be among them.
     - none may be outside (specification, resets);
       ``check-reset-detects`` plants a reset joined straight to its
       synchroniser
   * - ``check-library``
     - Every file outside the blocks' folders (``flow/blocks``, ``rtl``,
       ``constraints``, ``tb``, ``tests``, ``models``, ``formal``,
       ``signoff``, ``doc``, ``runs``, ``README.md``, ``design.json``) is
       searched for the block's names: design, modules, instances and
       generate labels, top ports, macros, its own files, clock periods and
       the frozen outline.
     - none may be found; ``check-library-detects`` plants one name of
       each kind in a copy of a library file
   * - ``check-handoff``
     - The hand-off views read as the chip reads them: the Liberty of each
       corner as one instance in a wrapper made from the LEF's pins, against
       the netlist with its SPEF and the kit's libraries, at 25 ports and
       for the minimum periods; the GDS outline against the LEF.
     - ``HANDOFF_TOLERANCE_PS=2``, ``HANDOFF_TOLERANCE_PCT=1`` (derived in
       ``runs/handoff_views.rst``); ``check-handoff-detects`` plants five
       faults

Each check writes its report to ``build/kinghorn_rte/reports``. The checks
were each seen to fail once against a limit they must miss (for example
``make check-clock SKEW_LIMIT_PS=1``). ``check-margins`` reads the flow's own
extraction of the routed block, or sign-off's when ``SIGNOFF_SPEF`` names
its slow-corner SPEF.

Starting a new block
--------------------

The library, the stages, the scripts and ``tools/`` name nothing of a
block. A block NAME is laid out by adding its own files, and make is
pointed at it with ``DESIGN=NAME`` (for example
``make global_place DESIGN=NAME``). Without ``DESIGN``, make takes the top
named in ``design.json``. Each block's layout builds in ``build/NAME``,
cell lists included. The folders of the simulation and equivalence checks
(``checks`` and ``lec``) are under the level's build folder too.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``flow/blocks/NAME/setup.tcl``
     - Settings by stage, as variables only, because cell lists, synthesis,
       every stage and every check source it.
   * - ``flow/blocks/NAME/floorplan.tcl``
     - Sourced by the floorplan stage after the netlist and constraints are
       read. It sets the outline (``initialize_floorplan``), makes the kit's
       tracks, calls ``set_layers``, places the macros with
       ``place_macro_fixed``, the pins with ``place_pins_by_side`` (one
       stretch of edge per side in ``pins``), the taps with ``place_taps``
       and the grid with ``build_power_grid $design(macros)``.
   * - ``flow/blocks/NAME/clock.tcl``
     - Sourced by the tree stage on the placed design. It places and fixes
       any clock gates and sets ``clock(buffers)``, ``clock(root_buffer)``,
       ``clock(sink_cluster_size)``, ``clock(sink_cluster_diameter)`` and
       ``clock(buffer_distance)``, and ``clock(max_skew)`` if the skew is to
       be bounded.
   * - ``flow/blocks/NAME/eco.tcl``
     - Sourced by the final stage on the routed database: repair on
       extracted wires, routing of the changed nets, and any recovery. The
       stage then adds fill, counts markers and saves.
   * - ``flow/blocks/NAME/block.mk``
     - Make variables of the block (below). It holds no rule, because it
       is read before the default goal is set.
   * - RTL, constraints, bench
     - The RTL and its list, the constraints, the bench and its script,
       the scan and four-state benches, the floorplan fault file and
       ``signoff/NAME.toml``. The constraints must set propagated clocks
       when ``clock_tree_built`` is set and leave the scan enable free when
       ``flow_leave_scan_free`` is set. The scan ports are buses with one
       bit per chain. The bench must have runs ``idle`` and ``workload``
       that print ``FIGURE <run>_start_ns`` and ``FIGURE <run>_end_ns``.

The setup must give the arrays below. Every name is read by the library
or a check, and a missing one stops the stage that reads it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Array
     - Entries
   * - ``design``
     - ``top``, ``macros`` (may be empty), ``vts`` (the first gives flops
       and clock cells), ``synth_vts``, ``slvt_share_max``,
       ``clock_buffers``, ``port_buffer``, ``tap``, ``scan_map``,
       ``vt_slower``
   * - ``floorplan``
     - ``site``, ``utilisation``, ``aspect``, ``tap_distance``,
       ``macro_halo``, and ``core_size`` once the outline is frozen
   * - ``pins``
     - one or more of ``west``, ``east``, ``south`` and ``north`` (port
       patterns, which must give every port a side), ``horizontal_layer``,
       ``vertical_layer``
   * - ``power``
     - ``rail_width``, ``M5`` to ``M9`` (width, spacing, pitch, offset,
       which must fit the core), ``cut_pitch``, and ``macro_M5`` when there
       are macros
   * - ``layers``
     - ``signal_min``, ``signal_max``, ``clock_min``, ``power``,
       ``supply_pins``
   * - ``scan``
     - ``enable``, ``in``, ``out``, ``mode``, ``out_gate``, ``out_buffer``,
       ``chains`` (clock port and chain count, per domain), ``never_last``,
       ``balance_tolerance``
   * - ``parasitics``
     - optional: ``layer,M2`` and up, ``signal``, ``clock_layer``; the
       kit's values are used where none is given
   * - ``placement``
     - ``density``
   * - ``timing``
     - ``setup_margin,place``, ``setup_margin,cts``,
       ``setup_margin,route``, ``hold_margin,cts``, ``hold_margin,route``,
       and whatever the block's ECO file reads
   * - ``target``
     - floorplan check: ``utilisation``, ``utilisation_tolerance``,
       ``growth_after_floorplan``, ``aspect``, ``sides``, ``signal_max``,
       ``power_layers``, ``chains``, ``channel_min``,
       ``macro_orientations`` (master and its allowed orientations); skew
       check: ``skew_clock``
   * - ``reset``
     - ``ports``, ``synchronisers``, ``masked_outputs``, and ``plant_pin``
       and ``plant_source`` inside a synchroniser for the planted fault
   * - ``clock``
     - ``root_port``, ``edge_gates``, ``estimate`` (latency by class of
       sink, from the block's built tree) and ``estimate_derate``, read by
       placement's clock model and the tree stage's class report
   * - ``spares``
     - only with spare cells: ``cluster``, ``clock``, ``clock_pins``,
       ``tie_high_pins``, and ``clock_gate`` and ``reset_tap`` where the
       clusters carry them; ``target(spare_cluster)``,
       ``target(spare_clusters_min)`` and ``target(spare_distance)`` for the
       floorplan check
   * - ``hold_classes``, ``path_classes``
     - the hold-cell classes of ``make check-hold-cells``, and
       ``path_class_clock`` with the classes of ``make path-classes``

The make fragment gives ``RTL_LIST`` and ``SDC``, which every stage needs,
and the values of the checks: ``SIGNOFF_CONFIG``, ``MODEL_DIR``,
``BENCH_SCRIPT``, ``BENCH_TOP``, ``BENCH_LIST``, ``BENCH_FILES``,
``MACRO_MODELS``, ``OWN_BENCH_RUNS``, the limits of the own checks,
``FLOORPLAN_FAULTS`` and ``FLOORPLAN_FAULT_ITEMS``, ``RESET_PLANT_SYNC``,
``SCAN_BENCH`` and ``SCAN_BENCH_TOP``, the ``XCHECK_`` bench and planted
fault, ``POWER_SCOPE`` and ``POWER_FOREIGN_SCOPE``, and the ``LEC_``
clocks, constants, removed ports and fault register.
``flow/blocks/kinghorn_rte`` is the full example. A block of a few hundred
cells without macros was taken through global placement on a scratch copy
(``runs/new_block_trial.rst``), and the six-bank part was the first product
started from these notes; the gaps it found are listed in
``runs/six_bank_part.rst`` and mended here (Parts).

Functional ECOs
---------------

A change asked for after release is made on the released routed database,
whose RTL and scripts stay as they are, so that make still rebuilds it byte
for byte. Each change is an ECO level ``NAME_ECO`` with these files:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``eco/NAME_ECO.patch``
     - The RTL and bench change, for ``patch -p1`` on a copy of ``rtl/``
       and ``tb/``. ``make sources ECO=ECO`` writes the patched copy and
       its file lists to ``build/NAME_ECO/src``.
   * - ``eco/NAME_ECO.json``
     - The design description of the level, naming the patched copy.
   * - ``eco/NAME_ECO.tcl``
     - The change in the layout, sourced by ``flow/stages/functional_eco.tcl``
       with the procedures of ``flow/lib/eco.tcl``: ``eco_net`` and
       ``eco_cell`` add nets and cells, ``eco_move_loads`` and
       ``eco_reconnect`` move pins, and ``eco_register_output`` and
       ``eco_driver`` find the registers and gates that the change reads,
       which keep their names through the flow. ``eco(signal_max)`` keeps
       the change's wires below the top signal layers.
   * - ``signoff/NAME_ECO.toml``
     - The level's sign-off with the locked limits, a ``[frozen]`` table
       whose start is the released ``final.def``, and the goals of the
       change.
   * - ``flow/blocks/NAME/block.mk``
     - ``ECO_LEVELS``, and for each ECO the module that holds the
       change, its files, the changed registers and the clock period
       (``ECO_MODULE``, ``ECO_MODULE_FILES``, ``ECO_REGISTERS``,
       ``ECO_MODULE_PERIOD``, with ECO for the prefix) for
       ``make eco-size``.

``make final ECO=ECO`` first brings the released layout up to date, then
runs the ECO stage on a copy of its final database. The stage places each
new cell at the centre of the pins that it connects to, or beside the
register that ``eco_anchor`` names for it, legalises it with every released
cell held, takes out only the fill under it, and removes the wires of the
nets whose pins changed before the router's incremental run, so that no
other net is routed again. A level's top layer (``ECO_TOP_LAYER``) is set
before that run starts; set after the change, it let rerouted nets reach M6
and M7.

A change may stand on another ECO level (``ECO_START``, with ``ECO_PATCH``,
``ECO_SCRIPT`` and ``ECO_SIGNOFF`` naming shared files and the sign-off
configuration of the level that it replaces): it starts from that level's
routed database, checked by MD5 (``ECO_START_MD5``), applies that level's
patches before its own, and is synthesised with that level's operator
choices. ``ECO_SHIPPED`` names the levels that CI and ``make signoff`` run;
a level that only serves as a start is built as one. Release 1.5's change
(``eco3``, ``eco/answer_floor.*``) stands so on release 1.1's ECO and on
release 1.3's; ``ECO_START_CHECKS`` keeps the start's own detection checks
in CI. The level's synthesis builds its
operators as the released synthesis did (``tools/``), because sign-off's
``equiv`` compares the ECO netlist with it and found no verdict against a
synthesis built otherwise. ``make signoff`` runs every level, and
``make ci`` each ECO level's lock, design and bench, its layout, equivalence
and early sign-off. ``make compare-views ECO=ECO`` reports how far the
level's Liberty views moved from the released ones.


Speed grades
------------

A new layout of a released block at another core clock is a block folder of
its own, ``flow/blocks/NAME_GRADE`` (``kinghorn_rte_1ghz`` for release 1.2),
listed in the released block's ``SPEED_GRADES``. Its ``block.mk`` sets every
value with ``:=``, so that what a calling make exports for another level
does not reach it, and names:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Setting
     - Use
   * - ``BLOCK_TOP``
     - The top module, which differs from the folder's name. Views, GDS and
       constraints go under the top's name.
   * - ``RELEASED_LIST``, ``RELEASED_BENCH_LIST``, ``SOURCE_PATCH``
     - The RTL and bench are patched copies, made as for an ECO level
       (``build/NAME_GRADE/src``); the speed grade of release 1.1 takes the
       first ECO's patch.
   * - ``SDC``, ``SIGNOFF_CONFIG``
     - The level's constraints (``constraints/NAME_GRADE.sdc`` and its
       ``_shift`` twin) and sign-off configuration.
   * - ``START_DESIGN``, ``START_MAKE_ARGS``
     - The released layout that this one replaces: ``make start-layout``
       brings it up to date with the released sources, sign-off's
       ``[frozen]`` table compares ports, pins, pin order and outline with
       its DEF, and ``make check-pins`` compares them too.
   * - ``LEVEL_FLOW_SOURCES``
     - The library parts that only this level uses (``flow/lib/variant.tcl``
       and the pin list), which stamp its stages and no other level's.
   * - ``BENCH_PERIOD_NS``
     - The core period for the bench and the power activity.
   * - ``MARGIN_RULE_STAGES``, ``MARGIN_SIGNOFF_DIR``
     - The stages whose margins ``make check-margins`` judges by the
       flow's rule, against the whole sign-off run's extraction.

``flow/lib/variant.tcl`` holds what a drop-in layout adds to the library:
``place_pins_as`` puts every signal pin where a list says (the list is
generated from the released DEF by ``scripts/pins_from_def.py``, and a port
that it misses is an error), and ``place_spare_clusters`` builds spare
clusters at anchor points: each cluster is a run of cells on one row, fixed,
inputs tied to the cluster's own tie cells, flop clocks on the named clock,
outputs free, and every gate ``dont_touch`` (flops stay free for the tree
builder). The floorplan check counts the clusters and their mix, ties, free
outputs and spread against the block's ``target(spare_*)`` values.

``make path-classes`` (``scripts/path_classes.tcl``) reads a placed stage
(before the tree, with the clock model) or a stage with a built tree and
reports the worst path of each of the setup's
``path_classes``, split into the launch and capture latency, the part of the
tree both share, the uncommon parts and what the derates cost on them, the
clock's part, cells, wire, setup and uncertainty.

``make signoff`` builds and signs off every level: the released layout, each
ECO level, then each speed grade and its own ECO levels. ``make ci`` runs,
for each speed grade, the library check, the lock, the flow through global
placement with the floorplan, scan and pin checks, the equivalence proof of
the placed netlist against the patched RTL, and the early sign-off of the
placed design, and then the grade's ECO levels as below.


Parts
-----

A part is another product built from a released block's RTL, with a top and
module names of its own, so that a chip can hold it beside the released
block (``kinghorn_rte_b6`` for the six-bank part). It is a block folder,
listed in the released block's ``PARTS``, whose ``block.mk`` sets, beside a
speed grade's ``BLOCK_TOP``, ``RELEASED_LIST``, ``RELEASED_BENCH_LIST``,
``SOURCE_PATCH`` (the release's patch, then the part's bench patch) and its
own sign-off configuration:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Setting
     - Use
   * - ``PART_PREFIX``, ``PART_BASE_TOP``, ``PART_PARAMETERS``
     - After the patches, ``scripts/part_copy.py`` gives every module and
       package of the copy the prefix, renames the released top to
       ``BLOCK_TOP`` (and a bench top that starts with its name, as
       ``kinghorn_rte_tb`` to ``kinghorn_rte_b6_tb``), and sets the top's
       parameter defaults (``NUM_BANKS=6``). It fails on a name declared
       twice, on a parameter that the top lacks, and on an old name left.
   * - ``PART_BENCHES``
     - The scan and four-state benches, which instantiate the top by name,
       copied and renamed alike; ``SCAN_BENCH`` and ``XCHECK_BENCH`` then
       name the copies.
   * - ``CHIP_TOP``, ``CHIP_TOP_MODULE``, ``PART_NEIGHBOUR_PATCHES``
     - A chip top that holds the released block (the released RTL with
       these patches) and the part. ``make check-chip-top`` elaborates it and
       fails on a module declared twice; ``check-chip-top-detects`` must see
       that fail with the prefix left off.
   * - ``BENCH_TOP``, ``OWN_BENCH_RUNS``
     - The bench script builds and runs ``BENCH_TOP`` and runs the block's
       own runs only where ``OWN_BENCH_RUNS`` names them.
   * - ``WALKER_LAG_RUNS``
     - The walker's catch-up in each list order (``test=catch_up``) as
       size:period pairs, ``banks8`` for release 1.1's engine at eight banks
       and ``part`` for the part's copy. ``make walker-lag`` builds each size
       once, with the part's bench patch, and runs it at each period;
       ``make own-checks`` and the part's CI run it.

``make check-part-names`` holds the hand-off netlist, LEF, Liberty views,
SPEF and GDS to the part's top and prefix, and the constraints to no name
of the released top, and ``check-part-names-detects`` must
fail on a copy of the netlist with a module of the released block added.
``make signoff`` signs off every part after the speed grades, and
``make ci`` runs for each part the library check, the chip top, the lock,
design and bench, and beside them the flow through global placement with
its floorplan, scan and reset checks, the equivalence proof and the early
sign-off (``make ci-parts``).

Spare clusters (``flow/lib/variant.tcl``) take two more settings.
``spares(clock_gate)`` (master, clock pin, gated pin) clocks each cluster's
flops behind a gate of their own whose other inputs sit on the low tie, so
that the flops draw no clock power until a metal change ties the enable
high. Those flops have no clock: the flow's gate, the clock report and
``make check-clock`` count them apart, and only for spare cells where the
setup names the gate. ``spares(reset_tap)`` (master, instance, pin) puts a
buffer on the net of that pin in each cluster, with its output free. The
tree stage never moves a spare gate, and the floorplan check holds each
cluster to one run on one row, each gate off or tied on, each flop behind
its cluster's gate, and each tap on the named pin through buffers and pairs
of inverters. ``scripts/bump_feeds.py`` writes sign-off's feed points from
a DEF's M9 straps for an outline of the part's own.


Metal-only ECOs
---------------

A change on a speed grade's released layout that may alter only wires and
vias is an ECO level of the grade (``ECO_LEVELS`` in the grade's
``block.mk``) whose ``ECO_STAGE`` is ``metal``. It rewires the spare cells
that the grade placed, and adds, moves, removes and resizes nothing, fill
included. Its settings, with the level's name for the prefix:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Setting
     - Use
   * - ``ECO_STAGE``
     - ``metal`` selects the stages below in place of the functional ECO.
   * - ``ECO_TOP_LAYER``
     - The highest layer that the change's wires may use. Every layer above
       it, and the vias between them, must be the released ones.
   * - ``ECO_START_MD5``
     - The MD5 of the released ``final.def``. make rebuilds the grade from
       its own patched copy and stops if the DEF differs, before the change
       touches it.
   * - ``ECO_SPARES_USED``, ``ECO_SPARE_FAULTS``
     - How many spares the change uses, which the floorplan check holds it
       to, and the planted spare faults that the check must catch
       (``make check-spares-detects``).

The patch of such a level applies after the grade's own patch, and both
apply with no fuzz, so the level's patch cannot land on release 1.0's files.
``make final ECO=ECO DESIGN=NAME_GRADE`` then runs:

#. ``flow/stages/metal_eco.tcl`` reads the released database and sources
   ``eco/NAME_GRADE_ECO.tcl``. The change finds its registers by name,
   checks the function of each data cone by evaluating the cells' Liberty
   functions (``flow/lib/metal_eco.tcl``), takes free spares into use
   (``use_spare``, which stops on a spare that is not free), and checks the
   new cones. A cell that was added, moved, removed or resized stops the
   stage. The touched nets lose their wires.
#. The planned wiring is timed in both modes (``scripts/eco_timing.tcl``):
   the touched nets from placement, every other net from the released
   extraction (``scripts/spef_without.py``).
#. ``flow/stages/metal_route.tcl`` reads the changed DEF in a session of its
   own, turns every untouched net into a special net whose shapes are its
   wires and vias, and routes the touched nets on the layers up to
   ``ECO_TOP_LAYER``. The router sees the held nets only as obstructions.
   Wires marked as fixed are not enough: the router moves its neighbours'
   wires whatever their status.
#. ``scripts/splice_def.py`` copies the touched nets' new wires into the
   changed DEF, and ``flow/stages/metal_final.tcl`` makes it the final
   database, extracts it and reports it.
#. The routed wiring is timed in both modes, and ``scripts/def_layers.py``
   compares the final DEF with the released one: cells, pins and special
   nets must be equal, and it lists the rerouted nets and the mask layers
   whose shapes changed, and fails on a change above ``ECO_TOP_LAYER``.

Both timings judge, at the slow corner for setup and the fast corner for
hold, the register pins on touched nets and every path through a touched
net against the ECO stage's margins, and the whole block against those
margins or the released layout's own slack where that was lower. In the
shift mode the reset nets are held by case analysis, so a touched net with
no path there is reported as such; in the functional mode it fails.

The level's own checks add ``make check-patch-order``, ``check-eco-detects``
(planted faults in copies of the change's script, each of which must stop
the stage: ``ECO_SCRIPT_FAULTS``) and ``check-spares-detects``. ``make ci``
runs them with the level's lock, design, bench and, where
``ECO_CI_FAULTS`` is set, fault checks, the runs that the level adds
(``ECO_BENCH_RUNS``), the layout and equivalence proof and the early
sign-off.
