# Kinghorn-RTE

Kinghorn-RTE is the acknowledgment and retransmission engine of one 200 Gb/s
port of an offload NIC, at 1.12 ns (893 MHz) on ASAP7. It keeps the reliable
transport state of 2,048 connections in 16 SRAM macros, applies send records
from the transmit scheduler and ACKs from the receive parser at one of each per
three-cycle frame, and answers with retransmit requests, send credit and
completions. A two-level timing wheel in two more macros times out connections
whose packets stay unacknowledged. Configuration and counters sit behind an
AHB-Lite port on a 400 MHz fabric clock.

![Routed layout](runs/kinghorn_rte.png)

The specification is in `doc/`: `plan.rst` (architecture, floorplan, clocking
and the derived budgets), `interface.rst` (ports, records, registers, event
rules and resets), `integration.rst`, `design_review.rst`, `constraints.rst`,
`models.rst` and `flow.rst`. Runs and their records are in `runs/`.

## Targets and results

Figures come from layout r16, which commit 979cae8 and later rebuild byte for byte, its sign-off run
(`runs/signoff_whole.rst`), the bench and function checks of the same RTL, and the
project's own checks on that layout.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, functional | 1.12 ns at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup +61.3 ps (SS), +209.4 ps (TT), +287.8 ps (FF) | sign-off `slack` |
| Hold | 8 ps uncertainty, every corner, FF included | +15.4 ps (FF), +22.8 ps (TT), +28.7 ps (SS) | sign-off `slack` |
| Fabric clock | 2.5 ns, asynchronous to the core | met in the same runs; crossings bounded at 1.12 ns | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | setup +308.2 ps (SS), hold +15.4 ps (FF) | sign-off `slack` (shift) |
| Port budgets and edges | ACK 560 ps in, send 450, retransmit 450, completions 500, AHB 1.25 ns; ACK west, send and retransmit east, the rest south | budgets as limited; pins on their edges | sign-off `sdc`; `make check-floorplan` |
| Core skew | within 80 ps over all `core_clk` sinks | 21.9 ps at SS with the 18 macro clock pins (sign-off: 17.2 ps over registers) | `make check-clock`; sign-off `clocks` |
| Macro clock-pin slew | 60 ps at typical | 19.1 ps | `make check-clock` |
| Outline and utilisation | 1.5:1, 52% at the start | core 239.652 x 159.57 um, die 243.972 x 163.89 um; 52.2% at the floorplan, 54.6% routed | `make check-floorplan`; sign-off `placement` |
| Layers | signals M1 to M7, power M8 and M9 | as required | sign-off `routing`; `make check-floorplan` |
| Static IR drop | within 3% per rail | 2.11% on VDD, 1.58% on VSS (14.7 mV at 0.7 V), fed at bumps with the SRAM estimates | sign-off `ir` (bump feeds, SRAM power estimates) |
| SLVT share | at most 35% of cells | 9.8% | `make check-cells` |
| Idle standard-cell power | at most 15% of full load | 10.9% at typical (0.750 of 6.859 mW); 14.7% at SS, reported only | `make power-ratio` |
| Line rate | one send record and one ACK a frame (goal 990 permille) | 1000 permille | bench `test=workload` |
| ACK to retransmit request | within 11 cycles | 10 cycles | bench, largest over the runs |
| Layer RC before routing | within 5% per layer of extraction | within 3.0% on every layer, resistance and capacitance | `make check-rc` |
| Stage setup margins | 500 worst endpoints at most 30 ps optimistic at placement and after the tree | none over (placement margin 250 ps, tree 75 ps) | `make check-margins` |
| DRC, LVS | clean | 0 markers beyond the stock classes; LVS clean | sign-off `drc`, `lvs` |
| Size | about 50,000 instances | 18,293 cells after synthesis, 25,700 placed instances (below plan, see `runs/synthesis_size.rst`) | synthesis, sign-off `placement` |
| Verification | sign-off bench, coverage and mutant bars | 11 runs pass; 99.7% of lines, 98.9% of branches; 28 of 30 mutants and 20 of 20 in control logic | sign-off `bench`, `coverage`, `mutants` |

## Status

The RTL and the outline are frozen (core 239.652 x 159.57 um, die
243.972 x 163.89 um). After the freeze an RTL change needs a reason from a
report, a review finding or a failing test.

The sign-off command gives **SIGNOFF PASS** (28 checks passed; frozen, antenna,
rebuilt, levels and faults not applicable) on layout r16, in the recording run
S7 of `runs/signoff_whole.rst`, whose figures stand in `runs/signoff.csv`. That
layout is what commit 979cae8 and later build, byte for byte. The own checks
listed above pass on the same layout. `make signoff` from a clean checkout, as
one command, has not yet been run end to end; its stages were run one by one.

Closed:

- specification, design review table (`doc/design_review.rst`, R1 to R10 each
  covered by a named test or run), the two Murphi models and the reference
  model;
- the full RTL at 8 banks, the self-checking testbench with its sign-off runs
  and the seven-bank run, coverage and mutants in CI;
- constraints for both modes, the flow from synthesis to GDS and hand-off
  views, scan stitched by location, the designed clock tree;
- the project's own checks: scan shift through every chain, four-state reset
  check, idle power ratio, clock skew with the macro pins, SLVT share, layer
  RC correlation, stage margin table, floorplan and scan targets, equivalence
  of the placed netlist with the RTL.

Open, and noticed:

- The block is at 18,293 cells after synthesis (25,700 placed instances),
  well under the planned 50,000, at the largest bank count allowed. Nothing
  was added to reach the planned size.
- Two mutants survive (28 of 30 caught): a stuck scan_mode at the reset
  synchroniser's bypass, which no functional output can show, and a stuck
  clock-gate enable in the completion queue that only costs power.
- The AHB slave holds new requests for seven fabric cycles after a fabric
  reset, against a late answer to a request cut by the reset. The bench's
  timings never produce that late answer, so this guard is untested.
- The bench checks timer firing within the lag bounds, not to the cycle, and
  does not check the `link` field, the order of pops within a bucket, or
  configuration writes racing with events.
- Idle power is judged at typical (10.9%); at SS the same runs read 14.7%,
  close to the 15% limit.
- The layer RC values are fitted to the routed block and move by up to 7% on
  M4 and M7 when the netlist changes; they must be fitted again after any
  netlist change.
- The placement margin of 250 ps raises the SLVT share to about 21% at
  placement (9.8% at the end), and hold repair after the tree adds over
  3,000 delay cells.
- The SRAM macros have typical-only timing views, so paths through them are
  estimates (10% derate).

## Building and testing

The test command, which CI runs on every landing:

    $ make ci

It runs the sign-off command's function checks (lock, design, bench, coverage,
mutants), the flow through global placement with the floorplan and scan check,
the equivalence proof of that netlist against the RTL, and the sign-off
command's early run on the placed design.

Other targets:

| Target | What it does |
|---|---|
| `make final` | synthesis through routing and the ECO stage (`build/kinghorn_rte/final.*`) |
| `make gds`, `make handoff` | GDS, and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/kinghorn_rte/handoff/` |
| `make signoff` | the whole sign-off from a clean checkout, with the project's own checks and the hand-off views |
| `make own-checks` | scan shift through every chain, four-state reset check, idle power ratio, clock skew, SLVT share, layer RC correlation, stage margins, floorplan check, the seven-bank run |
| `make bench` | every bench run in the simulator of `tests/run_bench.sh` |
| `make model` | the two Murphi models (outside CI; needs the Debian package `rumur`) |

`build/` is the build folder; make it a link to a cache folder if the checkout
should stay small.

## Tools

The project needs the machine's `signoff` command, which is the sign-off: only
its SIGNOFF PASS signs the block off. Synthesis, placement and routing,
simulation and equivalence use the team's tools; `tools/README.rst` gives their
versions and which tool runs each step, and everything that names them stays in
`tools/`. Open tools do the rest: OpenROAD for pictures, KLayout for the GDS
merge, Verilator for the bench, Rumur for the models, and Python 3 and Tcl for
the scripts. The ASAP7 kit and the flow scripts' platform files are read from
`$FLOW_HOME` at build time; nothing of them is copied.
