ECO 1: LAG_MAX cleared by a write
=================================

Release 1.1 changes one register. A write of any value to ``LAG_MAX``
(0x120) restarts it from the lag of the core cycle that takes the write
(interface specification, "LAG_MAX in release 1.1"). The change is made as
an ECO on the routed database of release 1.0 (r25), which make rebuilds byte
for byte from the frozen RTL and scripts. The level is ``kinghorn_rte_eco1``:
``make final ECO=eco1`` builds it, and ``signoff/kinghorn_rte_eco1.toml``
signs it off.

The change
----------

The RTL change is three lines in ``rte_regs``: ``lag_max_q`` also loads
``lag_us`` when a write to 0x120 is taken. The patch in
``eco/kinghorn_rte_eco1.patch`` holds it together with the bench change, and
make applies it to a copy in ``build/kinghorn_rte_eco1/src``.

In the released netlist the 14 ``lag_max_q`` flops load ``lag_us`` when a
hold select from the comparator ``lag_us > lag_max_q`` is low. Bit 13 is the
exception: synthesis made it ``lag_us[13] | lag_max_q[13]``, which equals the
larger value whenever a load needs ``lag_us > lag_max_q``, and has no select.
The ECO script (``eco/kinghorn_rte_eco1.tcl``) adds nine cells:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cells
     - Masters
     - Function
   * - ``eco1_restart_address``, ``_access``, ``_upper``, ``_lower``, ``_last``, ``_all``
     - NOR2, NOR3, AND5 x2, AND3 x2
     - ``restart = req_sync & ~ack_q & write_q & ready_core & (addr_q == 0x120)``
       from the QN pins of 16 registers
   * - ``eco1_restart_inv``
     - INVx1
     - ``restart`` inverted
   * - ``eco1_lag_hold``
     - AND2x2 (LVT)
     - the hold select held low during a restart
   * - ``eco1_top_kept``
     - OR2x2
     - bit 13 sees its stored bit as 0 during a restart

An address of 0x120 is mapped, so ``ready_core`` is the only term of the
access error left. The decode reads the fabric side's address and write
flag, as the register file's other write enables do, under the synchronised
request; sign-off ``crossings`` finds them under the existing ``qualified``
entry.

Placement and routing
---------------------

Release 1.0 carries no spare cells, so the change cannot be made in metal
alone. ``flow/stages/functional_eco.tcl`` places the nine cells at the centre
of the pins that they connect to and legalises them with every released cell
held. Only fill stood in those sites: 12 fill cells under the new cells were
taken out and the gaps refilled. No released cell is moved, removed or
resized, and the clock tree is unchanged. Only the 27 nets whose pins
changed lose their wires and are routed again: 9 new nets, the 16 register
outputs that the decode reads, the old hold select and bit 13's stored bit.
The router's incremental run took under a second and left no marker.

The new wires stay on M1 to M5. The layers that change from release 1.0 are
therefore the base layers of the nine cells and the refilled sites, and M1
to M5 with their vias; M6 to M9 with V5 to V8 are those of release 1.0,
which sign-off ``frozen`` holds (``layers``).

Size of the change and the goals
--------------------------------

``make eco-size ECO=eco1`` synthesises ``rte_regs`` alone from the released
and the patched RTL and counts the cells in the fan-in cone of ``lag_max_q``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Effort
     - Released: module / cone
     - Patched: module / cone
   * - medium
     - 2,813 / 49
     - 2,815 / 66
   * - high (the block's)
     - 2,724 / 49
     - 2,723 / 70

The whole module hardly changes, because the new decode shares the read
select of 0x120, while the cone grows by 17 and 21 cells. The synthesis of
the whole block is no measure: the released RTL gave 18,450 cells, the
patched 19,153, because synthesis kept another of its builds (effort 3
against 2), and 18,338 when built like the released run. The goals in the
level's configuration are therefore:

- ``cells_added`` at most 21, the larger growth of the cone,
- ``cells_removed`` and ``cells_moved`` 0, since the change replaces nothing,
- ``nets_rerouted`` at most 27, the nets whose pins the change touches.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - What it showed
     - What followed
   * - E1
     - Seven cells on the hold select alone; the select gate in RVT cost the
       changed endpoints 39 ps, in LVT 29 ps. Sign-off ``rtl``: 1 of 4,638
       registers' next states differ, ``u_regs.lag_max_q[13]``.
     - Bit 13 traced: it has no select (above). Two cells added for it.
   * - E2
     - Nine cells, wires on M1 to M7. Sign-off ``equiv`` against a plain
       synthesis of the patched RTL had no verdict after 15 minutes, when it
       was stopped (a SAT run on differently built operators). Against a
       synthesis that builds all 54 operators as the released run did
       (``tools/``) it passed in 30 s. Whole sign-off: every check passed but ``record``, which had no
       row yet. One new net, ``eco1_restart``, used M6 and M7 (``VIA56`` and
       ``VIA67``).
     - The change's wires limited to M5; ``frozen`` holds M6 to M9.
   * - E3
     - Nine cells, 27 nets, wires on M1 to M5, no marker. S14, the whole
       sign-off with ``--record``: SIGNOFF PASS, 30 checks.
     - Release 1.1 candidate.

S14 against S13 (release 1.0, the same layout before the change):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S13 (r25)
     - S14 (r25 + eco1)
   * - Setup, SS / TT / FF
     - +87.9 / +233.5 / +301.7 ps
     - +87.9 / +233.6 / +301.3 ps
   * - Hold, FF / TT / SS
     - +4.8 / +17.9 / +32.5 ps
     - +4.4 / +18.0 / +32.5 ps
   * - Shift-mode setup, SS
     - +99.1 ps
     - +99.2 ps
   * - Port skew, SS, ``core_clk``
     - 11.3 ps
     - 11.3 ps
   * - IR drop, VDD / VSS
     - 2.11 / 1.58%
     - 2.11 / 1.58%
   * - Power, workload, TT
     - 58.79 mW
     - 58.79 mW
   * - Cell area
     - 3,257.5 um²
     - 3,258.4 um²
   * - Frozen
     - (not set)
     - 9 added, 0 removed, 0 resized, 0 moved, 27 nets rerouted

The worst paths are those of release 1.0. The changed endpoints, the 14
``lag_max_q`` flops, lost 29.2 ps on the flow's own extraction (+105.6 ps
before, +76.4 ps after, at SS), the delay of the hold-select gate. Hold at FF
fell 0.4 ps on the unchanged ``scan_in[2]`` path, from the extraction of the
rerouted neighbourhood.

Checks of the level
-------------------

The equivalence proof of the ECO netlist against the patched RTL
(``make lec ECO=eco1``) passed in 13 s. The own checks on the ECO layout
(``make own-checks ECO=eco1``): skew 33.4 / 21.6 / 17.9 ps at SS / TT / FF
with the macro pins, macro clock slew 19.1 ps, idle ratio 10.85% at typical
and 12.28% at SS, SLVT 2.8%, 1,495 hold cells, reset assertion (16
endpoints, and the planted bypass found), scan shift through all eight chains
of the final netlist, the four-state check on the patched RTL and the final
netlist, the floorplan check at final, and the seven-bank run on the patched
RTL. Every one passed.

Release 1.0's bench, unchanged, passes all twelve runs on the patched RTL
(sign-off ``bench`` with the level's configuration before the bench change
was added to the patch). The patched bench runs twelve runs on the patched
RTL, with the 1.1 cases in
``test=registers``, ``test=core_reset`` and ``test=wheel``. Coverage 99.7% of
lines and 98.9% of branches; mutants 29 of 30 and 20 of 20 in control logic,
the survivor being mutant 28 of release 1.0. The two faults planted in the
change (``tests/cases/eco1_write_no_clear.patch`` and
``eco1_read_clears.patch``) each fail ``test=registers`` and ``test=wheel``,
as sign-off ``faults`` shows.

Not done or not seen
--------------------

- The bench bounds, and does not fix, the value stored by a write in the same
  cycle as a rising lag, and shows that a write refused in reset or sweeping
  cleared nothing only by its ERROR answer, since the reset clears the
  register anyway. A write that the core takes on the first two edges after
  ``core_rst_n`` falls (OKAY, then undone by the reset) and a write cut off
  by a fabric reset are not produced by the bench.
- The script names the released netlist's hold select (``_09992_``) and
  checks it by its two loads before it changes anything; a different start
  database stops the stage.
