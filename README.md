# Kinghorn-RTE

Kinghorn-RTE is the acknowledgment and retransmission engine of one 200 Gb/s
port of an offload NIC, at 1.12 ns (893 MHz) on ASAP7, with a 1.00 ns (1 GHz,
224 Gb/s) speed grade. It keeps the reliable
transport state of 2,048 connections in 16 SRAM macros, applies send records
from the transmit scheduler and ACKs from the receive parser at one of each per
three-cycle frame, and answers with retransmit requests, send credit and
completions. A two-level timing wheel in two more macros times out connections
whose packets stay unacknowledged. Configuration and counters sit behind an
AHB-Lite port on a 400 MHz fabric clock.

![Routed layout](runs/kinghorn_rte.png)

Six releases stand: 1.0, the block as first signed off; 1.1, the same
layout changed by one ECO so that a write clears `LAG_MAX` (`runs/eco1.rst`);
1.2, release 1.1's function laid out anew for `core_clk` at 1.00 ns in the
same outline and pins (`runs/speed_grade_1ghz.rst`); and 1.3, release 1.2's
layout changed in metal only, with its spare cells, so that `TIME_INC` resets
to its 1.00 ns value (`runs/release_1.3.rst`):

![Routed layout of release 1.2](runs/kinghorn_rte_1ghz.png)

![Release 1.3's change: the 33 rerouted nets between the two spare clusters and the TIME_INC flops](runs/kinghorn_rte_1ghz_eco2.png)

Release 1.4 adds the six-bank part, `kinghorn_rte_b6`, for a port that
needs 1,536 connections: release 1.1's function at six banks, laid out on an
outline of its own (`runs/six_bank_part.rst`, `runs/release_1.4.rst`).

Release 1.5 mends two faults in every part that ships: a register read cut
by a core reset could end OKAY with 0, and a timer kept in its coarse bucket
by a lowered filing floor could fire 8,191 us late. The 1.12 ns and 1.00 ns
parts take it as a functional ECO of 179 cells on the layouts of releases
1.1 and 1.3; the six-bank part is laid out again (layout B7)
(`runs/release_1.5.rst`):

![Routed layout of the six-bank part (B7)](runs/kinghorn_rte_b6.png)

![Release 1.5's change on the 1.00 ns part: the 327 nets it touched, between the host's registers and u_regs](runs/kinghorn_rte_1ghz_eco3.png)

The specification is in `doc/`: `plan.rst` (architecture, floorplan, clocking
and the derived budgets), `interface.rst` (ports, records, registers, event
rules and resets), `integration.rst`, `design_review.rst`, `constraints.rst`,
`models.rst` and `flow.rst`. Runs and their records are in `runs/`.

## Targets and results

### Release 1.0

Figures come from layout r25, built by commit 014325b, its sign-off run S13
(`runs/closure_rework.rst`), the bench and function checks of the same RTL,
and the project's own checks on that layout.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, functional | 1.12 ns at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup +87.9 ps (SS), +233.5 ps (TT), +301.7 ps (FF) | sign-off `slack` |
| Hold | 8 ps uncertainty, every corner, FF included | +4.8 ps (FF), +17.9 ps (TT), +32.5 ps (SS); 1,495 hold cells, under half of r18's 3,608 (`make check-hold-cells`) | sign-off `slack` |
| Fabric clock | 2.5 ns, asynchronous to the core | met in the same runs; crossings bounded at 1.12 ns | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | setup +99.1 ps (SS), hold +4.8 ps (FF) | sign-off `slack` (shift) |
| Port budgets and edges | ACK 560 ps in, send 450, retransmit 450, completions 500, AHB 1.25 ns; ACK west, send and retransmit east, the rest south | budgets as limited, minimum delays of -25 ps for the chip's hold margin, port skew 12.3 ps at SS; pins on their edges | sign-off `sdc`, `clocks`; `make check-floorplan` |
| Core skew | within 80 ps over all `core_clk` sinks | 33.4 ps at SS, 21.6 ps at typical, 17.9 ps at FF, with the 18 macro clock pins | `make check-clock` |
| Macro clock-pin slew | 60 ps at typical | 19.1 ps | `make check-clock` |
| Outline and utilisation | 1.5:1, 52% at the start | core 239.652 x 159.57 um, die 243.972 x 163.89 um; 52.2% at the floorplan, 54.2% routed | `make check-floorplan`; sign-off `placement` |
| Layers | signals M1 to M7, power M8 and M9 | as required | sign-off `routing`; `make check-floorplan` |
| Static IR drop | within 2.2% per rail, the block grid's share of the 3% limit (`doc/integration.rst`, Power) | 2.11% on VDD, 1.58% on VSS (14.7 mV at 0.7 V), fed at bumps with the SRAM estimates (S13, against 3%; S35 against 2.2%) | sign-off `ir` (bump feeds, SRAM power estimates) |
| SLVT share | at most 35% of cells | 2.8% at the end (12.6% at placement, 21 to 24% with the old 250 ps margin) | `make check-cells` |
| Idle standard-cell power | at most 15% of full load | 10.85% at typical; 12.28% at SS, reported only | `make power-ratio` |
| Line rate | one send record and one ACK a frame (goal 990 permille) | 1000 permille | bench `test=workload` |
| ACK to retransmit request | within 11 cycles | 10 cycles | bench, largest over the runs |
| Layer RC before routing | within 5% per layer of extraction | within 2.8% on every layer, resistance and capacitance (fitted on r22) | `make check-rc` |
| Stage setup margins | 500 worst endpoints at most 30 ps optimistic at placement and after the tree | largest -25.6 ps (placement, margin 99 ps) and -8.7 ps (tree, margin 67 ps), margins from the measured spread (`doc/flow.rst`) | `make check-margins` |
| DRC, LVS | clean | 0 markers beyond the stock classes; LVS clean | sign-off `drc`, `lvs` |
| Size | planned 18,432 cells after synthesis (corrected from the first estimate of about 50,000; locked ceiling 37,000) | 18,432 cells after synthesis as sign-off counts them, 23,000 placed cells (see `runs/synthesis_size.rst`) | synthesis, sign-off `size` |
| Verification | sign-off bench, coverage and mutant bars | 12 runs pass; 99.7% of lines, 98.9% of branches; 29 of 30 mutants and 20 of 20 in control logic | sign-off `bench`, `coverage`, `mutants` |

### Release 1.1 (ECO level `kinghorn_rte_eco1`)

Figures come from layout E3, r25 changed by the ECO stage, built by commit
df2f98a (its ECO files are unchanged since), its sign-off run S14 with
`signoff/kinghorn_rte_eco1.toml`, and the own checks on E3 (`runs/eco1.rst`).
Every target of the table above was checked again on E3 with the same limits;
the rows below are those that moved or are the ECO's own.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, functional | as 1.0 | setup +87.9 ps (SS), +233.6 ps (TT), +301.3 ps (FF); the 14 changed endpoints +76.4 ps at SS on the flow's extraction (+105.6 before) | sign-off `slack` |
| Hold | as 1.0 | +4.4 ps (FF), +18.0 ps (TT), +32.5 ps (SS) | sign-off `slack` |
| Scan shift | as 1.0 | setup +99.2 ps (SS); 8 chains shift through the ECO netlist | sign-off `slack` (shift), `make scan-sim` |
| Skew, slew, IR, idle power, SLVT | as 1.0; IR held to 3% when S14 ran, 2.2% since | skew 33.4 / 21.6 / 17.9 ps, macro slew 19.1 ps, IR 2.11% / 1.58%, idle 10.85% TT (12.28% SS), SLVT 2.8% | own checks, sign-off `ir` |
| Cells added | at most 21, the growth of the change's cone in a synthesis of `rte_regs` (`make eco-size`) | 9 | sign-off `frozen`, `goals` |
| Cells removed, moved | 0; the change replaces nothing | 0 and 0 (0 resized) | sign-off `frozen`, `goals` |
| Nets rerouted | at most 27, the nets whose pins the change touches | 27, on M1 to M5 | sign-off `frozen`, `goals` |
| Frozen | ports, pins, pin order, outline, placement, clock tree, layers M6 to M9 as in release 1.0 | unchanged | sign-off `frozen` |
| Equivalence | ECO netlist equal to the patched synthesis and RTL | proved (sign-off `equiv`, `rtl`; own proof in 13 s) | sign-off `equiv`, `rtl`; `make lec ECO=eco1` |
| Verification | bench, coverage and mutant bars on the patched RTL; faults planted in the change caught | 12 runs pass; 99.7% lines, 98.9% branches; 29 of 30 and 20 of 20 mutants; both planted faults fail the bench | sign-off `bench`, `coverage`, `mutants`, `faults` |
| Hand-off views | the views read as the chip reads them | largest difference 0.79 ps (3.14 ps before the check read an output's extreme arrival, commit 6ea12f1); port arcs within 0.2 ps of 1.0's | `make check-handoff ECO=eco1`, `make compare-views ECO=eco1` |

### Release 1.2 (speed grade `kinghorn_rte_1ghz`)

Figures come from layout G1-H, built by commit c362103 and rebuilt byte for
byte from the release commit cb64b1c, its sign-off run S17 with `signoff/kinghorn_rte_1ghz.toml`, the bench
at `+period_ns=1.00`, and the own checks on G1-H (`runs/speed_grade_1ghz.rst`).
The function is release 1.1's; every target of release 1.0's table was
checked again at 1.00 ns with the same limits.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, functional | 1.00 ns at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup +9.3 ps (SS, ACK input into a skid flop), +130.7 ps (TT); slow view's `minimum_period` 924.3 ps | sign-off `slack`; `make handoff` |
| Hold | every corner, -25 ps port minimums | +7.1 ps (FF), +16.3 ps (TT), +27.7 ps (SS); 1,295 hold cells | sign-off `slack`; `make check-hold-cells` |
| Fabric clock, crossings | 2.5 ns; crossings bounded at 1.00 ns | met | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | setup +90.7 ps (SS), hold +7.1 ps (FF); 8 chains shift through the final netlist | sign-off `slack` (shift), `make scan-sim` |
| Port budgets | absolute: ACK 560 ps in (440 inside), send 450, retransmit 450, completions 500, AHB 1.25 ns | as limited; port skew 15.0 ps at SS | sign-off `sdc`, `clocks` |
| Drop-in | outline, ports, pin shapes, pin order, layers and power feed points of release 1.0 | unchanged | sign-off `frozen` (ports, pins, pin_order, outline); `make check-pins` |
| Core skew | within 80 ps over all `core_clk` sinks with the macro pins | 46.2 ps SS, 33.4 TT, 29.7 FF | `make check-clock` |
| Insertion delay | aim 280 ps at SS (derived, `doc/plan.rst`) | 249.5 ps mean (r25: 327.7) | `make check-clock` |
| Static IR drop | within 2.2% per rail, the block grid's share of the 3% limit | 2.11% VDD, 1.96% VSS (S17, against 3%; S36 against 2.2%) | sign-off `ir` |
| SLVT share | at most 35% of cells | 12.2% at the end (16.6% placed) | `make check-cells` |
| Idle standard-cell power | at most 15% of full load | 13.35% at typical; 16.36% at SS, reported only | `make power-ratio` |
| Spare cells | count, mix and spread derived in `doc/plan.rst` | 32 clusters, 576 cells; every point of the core within 34.1 um of a cluster | `make check-floorplan` |
| Stage margins | every stage by the flow's rule | setup 113 / 87 / 6 / 17 ps, hold 8 / 15 / 9 ps; each passes its check | `make check-margins` |
| Line rate, ACK to retransmit | 990 permille; 11 cycles | 1000 permille; 10 cycles | bench at 1.00 ns |
| Verification | bench, coverage and mutant bars on the patched RTL, at 1.00 ns | 12 runs pass; 99.7% of lines, 98.9% of branches; 29 of 30 mutants and 20 of 20 in control logic | sign-off `bench`, `coverage`, `mutants` |
| Equivalence | layout netlist equal to synthesis and RTL | proved | sign-off `equiv`, `rtl`; `make lec` (21 s) |
| Hand-off views | read as the chip reads them | largest difference 0.85 ps | `make check-handoff` |
| Size, power | 37,000 cells at most | 19,246 cells after synthesis, 24,189 placed (with the spares); 60.9 mW | sign-off `size`, `power` |

### Release 1.3 (metal-only ECO level `kinghorn_rte_1ghz_eco2`)

Figures come from the ECO layout on G1-H (final DEF MD5 `b4b285e0...`),
built by commit 8dd69e9 and rebuilt byte for byte from the release commit
0c90763, its sign-off run S20 with
`signoff/kinghorn_rte_1ghz_eco2.toml`, the bench at `+period_ns=1.00`, and
the own checks on that layout (`runs/release_1.3.rst`). Every target of
release 1.2's table was checked again with the same limits; the rows below
are those that moved or are the change's own.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| `TIME_INC` at reset | 34,359,738 on the 1.00 ns part; 1.0 and 1.1 keep 38,482,907 | 34,359,738, read after every core reset in every run; `test=time_base` checks `send_time` at every cycle, `NOW`, and two timeouts to their bucket at that rate without writing it | bench (12 sign-off runs and `test=time_base`, `banks7`); sign-off `faults` |
| Metal only | no cell added, removed, moved or resized, fill included; no threshold voltage swapped | 0, 0, 0, 0; base layers and placement unchanged | sign-off `frozen`, `goals` |
| Layers held | every layer above the change's top layer, with its vias | V4 to M9 unchanged; the change uses M2 to M4, so a re-spin needs M1 to M4 and V1 to V3 | sign-off `frozen`; `scripts/def_layers.py` |
| Nets rerouted | at most the plan's 33 | 33 | sign-off `frozen`, `goals` |
| Spares | the plan: two clusters, about fifteen cells | 16 used (10 in cluster 18, 6 in cluster 14), 560 of 576 left | `make check-floorplan ECO=eco2` |
| Core clock, functional | 1.00 ns at SS | setup +9.3 ps (the ACK input, as on G1-H), TNS 0; the twelve changed flops at least +35.5 ps on the flow's extraction, +48.4 ps with sign-off's | sign-off `slack`; `scripts/eco_timing.tcl` |
| Hold | every corner | +7.1 ps (FF), as on G1-H; changed flops at least +59.3 ps | sign-off `slack` |
| Scan shift | 100 MHz | setup +48.6 ps (SS, G1-H +90.7: the `TIME_INC` data paths), hold +7.1 ps; 8 chains shift through the ECO netlist | sign-off `slack` (shift), `make scan-sim` |
| Reset | no register follows a reset pin within a cycle | 16 endpoints, all in the synchronisers or masked outputs; four-state check passes | `make check-reset`, `xcheck` |
| Static IR drop | within 2.2% per rail, the block grid's share of the 3% limit (3% when S20 ran) | 2.10% VDD, 1.95% VSS | sign-off `ir` |
| Equivalence | ECO netlist equal to the resynthesised patched RTL and to the RTL | proved; the G1-H netlist against the new RTL differs at `send_time[0]` | sign-off `equiv`, `rtl`; `make lec ECO=eco2` |
| Power, SLVT, idle ratio | as 1.2 | 60.6 mW; SLVT 12.2%; idle 13.21% of full load at typical (16.23% at SS, reported only) | sign-off `power`; `make check-cells`, `power-ratio` |
| Hand-off views | read as the chip reads them | largest difference 0.85 ps; every arc within 0.80 ps of release 1.2's | `make check-handoff`, `make compare-views` (with `DESIGN=kinghorn_rte_1ghz ECO=eco2`) |

### Release 1.4 (six-bank part `kinghorn_rte_b6`)

The six-bank part is release 1.1's function at `NUM_BANKS` = 6 (1,536
connections) as a product of its own, on its own outline, built from a copy of
the released RTL in which every module carries the prefix `kinghorn_rte_b6_`.
Figures come from layout B4, built by commit b448415 and rebuilt byte for
byte from the release commit 369e624 (final DEF MD5 `c04b071d...`), its
sign-off runs S25 (layout checks) and S29 (the whole run with `--record`,
with the bench of commit e0741ab, whose workload run holds the walker's
catch-up in random order, id order and grouped by bank), the release runs
S30 and S31, the part's bench and the own checks on that layout
(`runs/six_bank_part.rst`, `runs/release_1.4.rst`).

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Capacity | 1,536 connections; ids 1,536 to 2,047 dropped at intake and counted | every run sends records and ACKs above the capacity and checks `ID_REJECTED` against the model; a debug read of id 1,536 returns bit 30 set and moves no counter | bench (12 sign-off runs) |
| Core clock, functional | 1.12 ns at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup +55.4 ps (SS), +205.6 ps (TT), +279.2 ps (FF), TNS 0 | sign-off `slack` |
| Hold | 8 ps uncertainty, every corner | +7.4 ps (FF), +15.8 ps (TT), +27.3 ps (SS); 1,126 hold cells | sign-off `slack`; `make check-hold-cells` |
| Scan shift | 100 MHz, 7 chains on `core_clk`, 1 on `fab_clk` | setup +125.1 ps (SS), hold +7.4 ps; chains of 643 (x7) and 107 flops, every chain shifted in simulation | sign-off `slack` (shift); `make scan-sim` |
| Port budgets and edges | as the block's | as the block's; ACK west, send and retransmit east, the rest south | sign-off `sdc`, `clocks`; `make check-floorplan` |
| Core skew | within 80 ps with the macro pins | 35.2 ps (SS), 29.9 ps (TT), 27.7 ps (FF); insertion 339.3 ps mean at SS against r25's 327.7 | `make check-clock` |
| Outline | 1.5:1 at 52% from the first synthesis; die 31,732 to 31,733 um2, the frozen outline (was 30,000 to 32,700 until S29) | core 212.922 x 141.750 um, die 217.242 x 146.070 um = 31,732.5 um2; 52.4% at the floorplan (52.0% without spares) | sign-off `goals`; `make check-floorplan` |
| Size | about 18,000 cells after synthesis; ceiling 36,000 | 18,728 cells (18,714 as sign-off counts them), 4% over the estimate | synthesis, sign-off `size` |
| Static IR drop | within 2.2% per rail, the block grid's share of the 3% limit (3% when S29 ran) | 1.88% with bump feeds and the SRAM estimates (S29; 2.06% in S26, whose shorter workload run averaged more power) | sign-off `ir` |
| SLVT share | at most 35% | 3.7% at the end (16.2% at placement) | `make check-cells` |
| Power | reported | 40.97 mW on the workload with the SRAM estimates (S29; 45.3 mW in S26, over the workload run before the catch-up cases) | sign-off `power` |
| Idle standard-cell power | at most 15% of full load at TT | 11.96% at TT (13.64% at SS, reported only) | `make power-ratio` |
| Line rate, ACK to retransmit | 990 permille; within 11 cycles | 1000 permille on all 1,536 connections; 10 cycles | bench `test=workload`, sign-off `goals` |
| `LAG_MAX` | within 16 us for a bucket whose steps wait for their bank at most one in two; 21 us for any order, below the 32 us at which ticks drop (`doc/interface.rst`) | 2 us in the workload, 5 us with all 1,536 timers in one bucket; in the worst catch-up (every connection popped and filed again from one bucket) 11 us in random order, 10 us in id order (bound 16 us each) and 20 us grouped by bank (bound 21 us); pairs of one bank 12 us in `test=catch_up` | bench `test=workload`, `test=catch_up`; `make walker-lag` |
| Verification | sign-off's bench, coverage and mutant bars | 12 runs pass; 99.7% of lines, 99.2% of branches; 29 of 30 mutants, 20 of 20 in control logic (S29) | sign-off `bench`, `coverage`, `mutants` |
| Chip with both parts | a chip holds the part beside the eight-bank block | elaborates; fails with the prefix left off; hand-off views name only the part | `make check-chip-top`, `check-part-names` |
| Hand-off views | read as the chip reads them | largest difference 0.81 ps | `make check-handoff` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |

### Release 1.5 (the held answer and the floor limit, on every level that ships)

Figures come from the recording runs S32 (`kinghorn_rte_eco1`, release
1.5's ECO on E3) and S33 (`kinghorn_rte_1ghz_eco2`, on release 1.3's
layout), from the release run S38 for the six-bank part (layout B7 as a
clean clone of commit 623a074 builds it; S37 signed off the working
checkout's build, see the open items), the bench of each level, and the own
checks on those layouts (`runs/release_1.5.rst`). Every target of the
earlier tables was checked again; the rows below are those that moved or
are the change's own.

| Target | Requirement | 1.12 ns, `kinghorn_rte_eco1` | 1.00 ns, `kinghorn_rte_1ghz_eco2` | Six banks, `kinghorn_rte_b6` | Source |
|---|---|---|---|---|---|
| Read cut by a core reset | ERROR, or OKAY with the value from before the reset; ERROR at an unmapped address | every cut read so: 31 OKAY and 29 ERROR of 60 mapped reads, all 60 unmapped ERROR | 24 OKAY, 36 ERROR; unmapped ERROR | 31 OKAY, 29 ERROR; unmapped ERROR | bench `test=core_reset`; sign-off `faults` (the reset of the answer planted back) |
| Timer kept by a lowered floor | fires at its cascade, late by at most the old floor less the new one | both cases time out at the cascade's walk (within 35 us of its tick; the walker held to a lag of 32 us, and for 16 us) | as at 1.12 ns | as at 1.12 ns | bench `test=wheel`; sign-off `faults` (the limit planted out) |
| Core clock, functional | 1.12 ns (1.00 ns for the grade) at SS | setup +76.4 ps (SS, the floor register from the write data), +234.2 (TT), +301.3 (FF) | +9.3 ps (SS, the ACK input, as before), +129.8 (TT), +192.2 (FF) | +39.6 ps (SS, the ACK input), +192.8 (TT), +272.4 (FF); B4 read +55.4 at SS | sign-off `slack` |
| Hold | every corner | +4.5 ps (FF), +18.5 (TT), +32.6 (SS) | +7.1 ps (FF), +16.4 (TT), +27.7 (SS) | +7.9 ps (FF), +20.5 (TT), +34.6 (SS) | sign-off `slack` |
| Scan shift | 100 MHz | setup +76.4 ps (SS, the floor path, which the shift constraints bound as the functional ones; +99.2 in S14), 8 chains shift | +40.1 ps (the `TIME_INC` paths; +48.6 in S20), 8 chains | +130.0 ps, 8 chains | sign-off `slack` (shift); `make scan-sim` |
| Static IR drop | within 2.2% per rail, the block grid's share of the 3% limit | 2.11% VDD, 1.58% VSS | 2.10% VDD, 1.95% VSS | 1.63% VDD, 1.29% VSS | sign-off `ir` |
| Power | reported | 58.79 mW | 60.63 mW | 41.07 mW | sign-off `power` |
| The change in the layout | goals from the changes' scripts | 188 cells added (9 of release 1.1, 179 of 1.5), none removed or moved; 350 nets rerouted (at most 386); placement, clock tree, ports, pins and V6 to M9 as in release 1.0 | 179 cells added, none removed, moved or resized; 374 nets rerouted (at most 392); placement, clock tree, ports, pins and V6 to M9 as in release 1.2 | a new run with B4's settings, the layer fit and two stage margins renewed; outline and die area as frozen | sign-off `frozen`, `goals` |
| Equivalence | layout netlist equal to the mended RTL | proved (sign-off `equiv`, `rtl`; own proof with a checked certificate) | proved | proved | sign-off `equiv`, `rtl`; `make lec` |
| Verification | bench, coverage and mutant bars; planted faults caught | 12 runs; 99.7% lines, 98.9% branches; 29 of 30 and 20 of 20 mutants; 4 of 4 faults | 12 runs and `test=time_base`; 99.7%, 98.9%; 29 of 30, 20 of 20; 4 of 4 | 12 runs; 99.7%, 99.2%; 29 of 30, 20 of 20; 2 of 2; the catch-up runs of `make walker-lag` pass | sign-off `bench`, `coverage`, `mutants`, `faults` |
| Skew, SLVT, idle power, hold cells | as before | 33.4 / 21.6 / 17.9 ps; 2.8%; 10.85% TT; 1,495 | 46.2 / 33.7 / 30.0 ps; 12.2%; 13.22% TT; 1,295 | 23.6 / 19.4 / 18.6 ps; 6.2%; 14.49% TT (16.79% SS, reported only); 1,437 | `make check-clock`, `check-cells`, `power-ratio`, `check-hold-cells` |
| Hand-off views | read as the chip reads them | largest difference 0.80 ps | 0.84 ps | 0.98 ps | `make check-handoff` |
| DRC, LVS | clean | clean | clean | clean | sign-off `drc`, `lvs` |

## Status

The outline is frozen (core 239.652 x 159.57 um, die 243.972 x 163.89 um).
The RTL was frozen with it and changed once since, for four faults of the
second design review (R12, R14, R15 and R16 in `doc/design_review.rst`).

The sign-off command gives **SIGNOFF PASS** (28 checks passed; frozen, antenna,
rebuilt, levels and faults not applicable) on layout r25, in the recording run
S13, whose figures stand in `runs/signoff.csv`. Placement now times the clock
as the tree builds it, each stage's setup margin is the measured spread of its
500 worst endpoints against sign-off (99 ps at placement, was 250), and hold
is repaired by class where it arises: 1,495 hold cells against r18's 3,608.
Global routing ends with no overflow (`runs/closure_rework.rst`).

The ECO level `kinghorn_rte_eco1` gives **SIGNOFF PASS** (30 checks passed;
antenna, rebuilt, levels and record not applicable, record writing its rows)
on release 1.5's layout in its recording run S32, with `frozen`, `equiv`,
`rtl`, `faults` and the goals of both changes. The layout is E3, release
1.1's (r25 changed by `eco1`), changed again by release 1.5's `eco3`; its RTL
and bench are `rtl/` and `tb/` with `eco/kinghorn_rte_eco1.patch` and
`eco/answer_floor.patch` applied by make. `rtl/` itself stays as released,
and make still rebuilds r25 and E3 byte for byte (E3 signed off as release
1.1 in S14).

The speed grade `kinghorn_rte_1ghz` (release 1.2) gives **SIGNOFF PASS** (29
checks passed; antenna, rebuilt, levels, faults and record not applicable,
record writing its rows) on layout G1-H in its recording run S17, with
`frozen` holding the ports, pins, pin order and outline of release 1.0. Its
RTL and bench are release 1.1's patched copies; the layout is new: bitmap
macros against the logic band, an LVT tree with 32-sink leaves (insertion
249.5 ps at SS against r25's 327.7), 32 spare clusters, and every stage's
margin by the flow's rule measured on this level (`doc/plan.rst`, The 1.00 ns
speed grade; `runs/speed_grade_1ghz.rst`).

The ECO level `kinghorn_rte_1ghz_eco2` gives **SIGNOFF PASS** (30 checks
passed; antenna, rebuilt, levels and record not applicable, record writing
its rows) on release 1.5's layout in the recording run S33, with `frozen`
holding the placement, clock tree, ports, pins, pin order, outline and
layers V6 to M9 of G1-H, `equiv`, `rtl`, `faults` and the goals of both
changes. The layout is release 1.3's (G1-H with sixteen spare cells rewired
in metal only by `eco2`, signed off in S20) changed by `eco3`, which adds
cells, so a re-spin of a 1.3 part now needs the base layers and M1 to M6.
Its RTL and bench are release 1.1's patched copies with
`eco/kinghorn_rte_1ghz_eco2.patch` and `eco/answer_floor.patch` applied
after them (`runs/release_1.3.rst`, `runs/release_1.5.rst`, `doc/flow.rst`,
Metal-only and Functional ECOs).

The six-bank part `kinghorn_rte_b6` gives **SIGNOFF PASS** on layout B7,
release 1.5's new run of the part: 30 checks in the release run S38 (frozen,
antenna, rebuilt and levels not applicable) on B7 as a clean clone builds it,
and 29 in its recording run S37 on the working checkout's build, with
`faults`, the bench's walker catch-up in random order, id order and grouped
by bank, and the die area within the locked 31,732 to
31,733 um2 (B4, release 1.4's layout, signed off in S29). Its RTL and bench
are release 1.1's with the part's bench patch and `eco/answer_floor.patch`,
renamed with the prefix `kinghorn_rte_b6_` and set to six banks by make; it
has its own outline, central-band floorplan, spares, clock model and margins
(`doc/plan.rst`, The six-bank part; `runs/six_bank_part.rst`,
`runs/release_1.4.rst`, `runs/release_1.5.rst`).

Release 1.5 was signed off at every level with the static drop held to the
block grid's 2.2% share of the 3% limit: the three levels above in S32, S33
and S37, release 1.0's r25 in S35 and release 1.2's G1-H in S36, each
SIGNOFF PASS (S34, on B6, passed too; that layout was not kept), and all five
again from a clean clone of the release commit in S38 and S39. Nothing
stands in `tb/pending` or `signoff/pending`.

Closed:

- specification, design review table (`doc/design_review.rst`, R1 to R16
  each covered by a named test or run), the two Murphi models and the
  reference model;
- the full RTL at 8 banks, the self-checking testbench with its twelve
  sign-off runs and the seven-bank run, coverage and mutants in CI;
- constraints for both modes, the flow from synthesis to GDS and hand-off
  views, scan stitched by location, the designed clock tree, leakage
  recovery after the ECO;
- the project's own checks: scan shift through every chain, four-state reset
  check, reset assertion check, idle power ratio, clock skew with the macro
  pins, SLVT share, layer RC correlation, stage margin table, hold cells by
  class, floorplan and scan targets, equivalence of the placed netlist with
  the RTL, the hand-off views read as the chip reads them, and the library
  check that the flow names nothing of the block;
- a flow library that a new block starts from with its own setup,
  floorplan, clock and ECO files (`doc/flow.rst`, Starting a new block; a
  trial block in `runs/new_block_trial.rst`);
- release 1.1: the `LAG_MAX` clear specified beside 1.0's behaviour, made as
  a functional ECO of nine cells on the released routed database, with its
  patched bench and model, planted faults, own sign-off configuration and
  goals, own checks, hand-off views, and the ECO level in CI
  (`runs/eco1.rst`, `doc/flow.rst`, Functional ECOs);
- release 1.2, the 1.00 ns speed grade: r25 read at 1.00 ns by path class,
  the timing budget, floorplan, clock tree, stage margins and spare cells
  derived in `doc/plan.rst` and measured on the new layout by the project's
  own scripts (`make path-classes`, `check-clock`, `check-margins`,
  `check-floorplan`, `check-pins`); SIGNOFF PASS at 1.00 ns with the drop-in
  held by sign-off's `frozen`; own checks and hand-off views; the level in
  CI through global placement (`runs/speed_grade_1ghz.rst`, `doc/flow.rst`,
  Speed grades);
- release 1.3: `TIME_INC` resets to 34,359,738 on the 1.00 ns part, made in
  metal only with the spares of release 1.2 (16 cells of two clusters, 33
  nets on M2 to M4, no cell added, moved, removed or resized); the start
  rebuilt from the grade's own patched copy and checked by MD5; the patch
  written so that it cannot apply to 1.0's files (`make check-patch-order`);
  the data cones checked before the edit, with planted faults that stop the
  stage; the plan timed before routing and after in both modes; every other
  net held while routing; the masks reported; the patched bench with the
  `TIME_INC` read after every reset, `test=time_base` and two planted
  faults; the floorplan check counting used spares, with a planted
  half-made spare; the library check passing at every level; the level in
  CI (`runs/release_1.3.rst`, `doc/flow.rst`, Metal-only ECOs);
- the six-bank part: the prefixed copy and the chip top with both parts,
  the first synthesis and the outline frozen at 52%, the central band judged
  at placement, spares with clock gates and reset taps, SIGNOFF PASS with
  every own check and the hand-off views, the part in CI, and the gaps that
  it found in the new-block notes mended in the library
  (`runs/six_bank_part.rst`, `doc/flow.rst`, Parts);
- release 1.4, the six-bank part released: the frozen die area in the
  locked limits; the walker's catch-up by list order (random, id order,
  pairs of one bank, grouped by bank) measured at six banks and, outside the
  locked bench, on release 1.1's engine at eight banks at 1.12 and 1.00 ns,
  with a timer-slot trace of each run that shows which steps wait for their
  bank; the lag of each order derived in `doc/plan.rst` (Lateness by list
  order), the 16 us bound's condition and the bound for any order in
  `doc/interface.rst`, and each case checked against its order's bound
  (`make walker-lag`, `runs/release_1.4.rst`, review row M1);
- release 1.5, at every level that ships: the crossing's answer and
  acknowledge held through a core reset, and the filing distance stopped at
  8,160 us, in one RTL and bench patch; bench cases that fail on release
  1.1's RTL and pass with the mend at 1.12 ns, 1.00 ns and on the six-bank
  part; planted faults for both at each level; a functional ECO of 179 cells
  on the layouts of releases 1.1 and 1.3, built as ECO levels that stand on
  those levels and check their DEFs by MD5, with the levels' own checks, the
  equivalence proofs and the hand-off views; the six-bank part laid out
  again (B7) with its layer fit and two stage margins renewed; sign-off configurations whose
  crossing reasons and goals are true of the mended layouts
  (`runs/release_1.5.rst`, review rows F1 and F2);
- every level's static drop held to the block grid's 2.2% share of the 3%
  limit, in the locked limits and each targets table;
- the specification's gaps of send and ACK order across edges, a stopped
  `fab_clk`, `ca_count`'s compare, slower core clocks (up to 4.0 ns), the
  lag bounds at 1,792 connections, the first transfers after a fabric
  reset, the length of a reset pulse and the first edge that takes a record
  after a core reset, each stated where a reader looks for it.

Open, and noticed:

- Release 1.5: the acknowledge's part of the mend (a core reset never raises
  `ack_q`) is told apart by no bench run: without it a read retaken after a
  short reset ends ERROR, which the rule allows. It closes a retake while
  the fabric is still reading the answer, a metastable window that
  simulation cannot show.
- Release 1.5: the floor limit's corner with no margin (a filing at
  `W[7:0]` = 32, a floor of 1 and a lag of 32, 8,191 us behind `W`) is
  derived, not run; writes cut by a core reset are not in the new case.
- Release 1.5: the router's incremental repairs move a few wires of nets
  that the change did not touch (12 and 15 nets, some on V5 and M6), so the
  ECO levels hold V6 to M9 only, and a re-spin of a 1.1 or 1.3 part needs
  the base layers and M1 to M6.
- Release 1.5: the six-bank part took three new runs. B5 failed the layer
  fit by 0.3 points on M7; B6, with the fit renewed, signed off at +8.5 ps
  setup (S34) but failed the stage-margin check at placement and after the
  tree; B7, with those margins by the rule, passes both and signs off at
  +39.6 ps setup (S38, a clean clone of the release commit).
- Release 1.5: the detailed router, given the same database, scripts and
  thread count, routes B7 differently in the working checkout and in a clean
  clone (2,640 against 2,474 violations after its first iteration; final
  DEF MD5 `1f630547...` against `d2692454...`); each checkout repeats its
  own result, and the other six layouts rebuild byte for byte. The cause was
  not found. S37 (`--record`, +38.5 ps, +8.1 ps) signed off the working
  checkout's B7; the clean clone's passed in S38 and S39 with `record`
  within S37's figures, and is the release's.
- Release 1.5: releases 1.0 and 1.2 keep both faults; their layouts are the
  starts of the shipping levels, and their sign-off configurations say so
  in the crossing's reason.
- One mutant survives (29 of 30 caught): a stuck clock-gate enable in the
  completion queue, which only costs power.
- The AHB slave holds new requests for seven fabric cycles after a fabric
  reset, against a late answer to a request cut by the reset. At the
  specified 1.12 ns core clock (and the faster 1.00 ns of release 1.2) the
  answer is always visible 1.64 ns or more before the first new request, so
  the guard never acts: a bench sweep of 1,920 cut
  accesses passes on a copy without it, which fails from a 2.0 ns core clock
  on. The guard is kept for a slower core clock.
- A transfer that a master presents on the first two fabric edges after
  `fab_rst_n` falls can still be taken, because the slave's registers see the
  reset through the two assertion stages. The specification says so; the
  fabric's master is reset by the same reset and presents none.
- At the specified clocks the slave's ack, busy and settle terms cover one
  another: copies of the slave without busy, without ack, or without busy and
  settle pass every bench run, and only a slower core clock (2.5 ns) or a
  synchroniser that resolves a cycle late would tell them apart.
- The crossing payload assertion reaches inside the block, which the sign-off
  bench does not allow. It runs in `make bench` and the simulator's runs only.
- Under load the bench checks timer firing within the lag bounds, not to the
  bucket. The wheel time cannot be read there, so the bench bounds it from
  `NOW` and `WALKER`, and turns the late checks off while the walker is held.
  Two directed cases of `test=wheel` keep the walker in step and check each
  firing to the bucket against the model: one walk of fourteen connections
  (timeouts, a failure, a refiling and two idle timers), compared as a set
  because the pop order is free, and timers left in their fine or coarse
  bucket when `RTO_MIN` or `RTO_MAX` lowers the filing floor. The `link` field
  and the order of pops within a bucket are not checked.
- The layer RC values are fitted to the routed block and must be fitted
  again after a netlist change.
- Releases 1.0 and 1.1: the hold margins at global route and in the ECO are
  derived; the setup margins at global route (25 ps) and in the ECO (10 ps)
  are kept from the earlier table. Measured on r25, mean optimism plus three deviations is
  65 ps at global route and 67 ps in the ECO, the latter from the leakage
  recovery; neither was applied (`runs/closure_rework.rst`, Not done).
- Releases 1.0 and 1.1: the clock estimate at placement misses single port gates by up to 26 ps,
  and the enable of one of them loses 98.5 ps when the tree is built; the
  tree stage repairs it. Its cause was not traced. The estimate comes from an
  earlier tree, and the registers' built latency moved between 303 and
  383 ps over r19 to r25.
- Sign-off hold is +4.8 ps at FF (+4.4 ps in release 1.1), on a scan input
  path from `scan_in`; +7.1 ps in release 1.2, on a scan shift path.
- Release 1.1: the bench bounds, and does not fix, the value that a write
  stores in the same cycle as a rising lag (about 1 us wide), and shows that a
  write refused in reset or sweeping cleared nothing only by its ERROR
  answer, since the reset clears `LAG_MAX` anyway. A write that the core
  takes on the first two edges after `core_rst_n` falls (OKAY, then undone
  by the reset) and a write cut off by a fabric reset are specified but not
  produced by the bench.
- Release 1.1: the ECO script names the released netlist's hold select of
  `LAG_MAX` (`_09992_`) and checks it by its loads; a different released
  database stops the stage instead of changing it.
- Release 1.1 has no spare cells to draw on either; a further change will
  again need free sites and base-layer masks.
- The SRAM macros have typical-only timing views, so paths through them are
  estimates (10% derate).
- Release 1.2: sign-off setup is +9.3 ps at SS, on the ACK input into a
  skid-buffer flop (440 ps inside the block, hold cells included); the
  flow's own extraction read +16.0 ps there.
- Release 1.2: the idle power ratio rose from 10.85% to 13.35% at typical
  (16.36% at SS, reported only): the 64 spare flops are clocked at idle, the
  tree cells are LVT, and 12.2% of cells are SLVT against 2.8%.
- Release 1.2: the margin rule did not settle to a fixed point. Measured on
  G1-E, G1-F and G1-G it gave 82 / 135 / 113 ps at placement and 0 / 26 /
  17 ps in the ECO, moving with the margins it was measured under; the
  iteration stopped at G1-H, whose margins pass the rule's check, while the
  rule's values measured on G1-H itself (95, 75, 25 and 8 ps of setup) differ
  from those in use (`runs/speed_grade_1ghz.rst`, Stage margins).
- Release 1.2: the floorplan was chosen at placement (global placement WNS
  -63 against -145 ps, TNS -1.0 against -26.7 ns, with this level's tree).
  After routing, r25's order in the columns (G1-A2) ended 17 ps better in
  sign-off setup but failed hold by 5.9 ps, and the bitmap-down order costs
  6% more wire (the state macros' read buses).
- Release 1.2: two aims of the clock design are missed: the clock's part on
  the macro write (51 ps against 40) and on forwarding (20 against 10), and
  the registers' uncommon launch latency is 204.6 ps against 200; the repair
  kept those classes within their budgets for cells and wire instead.
- Release 1.2 parts reset `TIME_INC` to the 1.12 ns value, so their time
  base runs 12% fast until software writes 34,359,738; release 1.3 fixes it
  for new parts (`doc/integration.rst`, Release 1.2).
- Release 1.2: the derivations in `doc/plan.rst` (The 1.00 ns speed grade)
  were written alongside and after runs G1-A to G1-H, not before the first
  layout; r25's reading at 1.00 ns, from which they start, was made first.
- Release 1.2: the clock tree trials T1 to T6 ran from a scratch script on
  one placement, which is not kept; their settings and figures are in the
  run record.
- Release 1.2 carries the bench gaps of release 1.1 above (its RTL and bench
  are release 1.1's, locked for this job).
- Release 1.3: sign-off's bench takes twelve runs at most, all of them the
  released runs, so `test=time_base` is not among sign-off's bench, coverage,
  mutant or fault runs. It runs in `make bench`, the own checks and CI. The
  planted faults fail every sign-off run through the `TIME_INC` read after
  reset.
- Release 1.3: the time checks catch a wrong rate, but a fault in the low
  bits of `TIME_INC` (bit 1 inverted moves the rate by 2 parts in 34
  million) shows only in the register reads. `test=time_base` checks
  `send_time` exactly to the pipeline (five edges from the release to the
  first counted unit, seen in the simulation, not stated by the
  specification), has no core reset inside, and its first `NOW` reads, in
  the first 1 to 2 us, cannot tell the two rates apart.
- Release 1.3: after the two-cycle reset of `test=core_reset`, the bench's
  own microsecond count is 2^21 too high (it counts the time base's return
  to 0 as a forward wrap), so the checks after that reset that use it run
  with a wrong value. Found while writing `test=time_base`; the released
  bench has it too.
- Release 1.3: the seven-bank run keeps its 1.12 ns clock and does not take
  `+period_ns`, so it has not run at 1.00 ns (releases 1.2 and 1.3).
- Release 1.3: shift-mode setup at SS fell from +90.7 to +48.6 ps on the
  `TIME_INC` data paths, which the shift constraints bound like the
  functional ones; it is not the block's worst.
- Release 1.3: the ECO script names its spare cells, the tap `net2698` and
  the register by name, and checks each before it edits; another database
  stops the stage instead of changing it. The cone check draws 64 random
  assignments of the other registers for each case, which is no proof; the
  equivalence proofs of the final netlist are.
- Release 1.3: M1 changes only by the V1 vias' enclosures on the cells' pins,
  which the mask count includes.
- `make check-clock` reports `fab_clk`'s mean arrival since a commit after
  release 1.3 (77.2 / 54.2 / 41.6 ps at SS / TT / FF on r25, 73.0 / 53.1 /
  42.6 ps on release 1.3's layout, run in the working tree, R24 in
  `doc/design_review.rst`); it is reported, not judged, and the release's
  `make signoff` ran the check without it.
- Releases 1.0 to 1.3 (eight banks): the specification's earlier claim
  that the walker's lag stays within 16 us for a full bucket spread over the
  banks is not met at 1.12 ns (releases 1.0 and 1.1): a list that holds
  every bank with neighbours two by two in one bank reads 17 us in the
  catch-up, one step in four waiting for its bank. At 1.00 ns (releases 1.2
  and 1.3) it reads 15 us. The specification now states the condition (at
  most one step in seven waiting) and the bound for any order, 28 us at
  1.12 ns and 25 us at 1.00 ns, below the 32 us at which ticks drop
  (`make walker-lag`, `runs/release_1.4.rst`). The eight-bank figures come
  from an own run of release 1.1's engine outside the locked bench, not from
  a signed-off bench; the random order reads 15 us against its 16 us bound
  and grouped 27 us against 28 us, margins of 1 us. The waits are not
  filled: that is a functional change for a later release.
- Six-bank part: the bench's worst catch-up makes the further step a
  filing from the start queue; a second pop is not produced. A first draft
  of the id-order case read 17 us; the case as run reads 10 us, and the
  draft's set-up is not kept, so that figure is not explained. Debug reads
  above the capacity are checked on a quiet engine only, no record above the
  capacity falls in the line-rate window, the bench fails ACK-to-retransmit
  above 10 cycles (the goal is 11), and the part runs only at 1.12 ns.
  Release 1.1's listed bench gaps hold for it too.
- Six-bank part: the signed-off bench takes its bank count as a parameter
  (six by default) and no longer checks it against the engine's; only the
  catch-up runs of `make walker-lag` do, through the bound trace module.
- Every level: sign-off's `rtl` check (the RTL against the final netlist)
  passes with the note that 96 of its 15,860 compare points (76 of 15,404
  on the six-bank part), the write-data inputs of the last bank's state
  RAM, rest on 20,000 random cycles, not on a proof (S30). The own proof of
  the placed netlist against the RTL (`make lec`) ends with a checked
  certificate; sign-off's `equiv` check carries no such note.
- Six-bank part: one mutant survives (mutant 28, the completion queue's
  clock-gate enable, power only), as on release 1.0.
- Six-bank part: sign-off's power and drop average the whole workload run.
  The catch-up cases added to it after S26 lengthen it with waits, so S29
  reads 40.97 mW and 1.88% where S26 read 45.3 mW and 2.06% on the same
  layout; the figures depend on the run's length, not on the layout, and the
  README quotes S29's.
- Six-bank part: setup at SS is +39.6 ps on B7 (+55.4 ps on B4), on the ACK
  input across the west columns; the tree's mean insertion is 355.6 ps at
  SS, 28 ps over r25's, from a root on the south edge. Its idle power ratio
  is 14.49% of full load at typical, within the 15% limit by 0.5 points
  (11.96% on B4); the placement and tree setup margins were measured again
  on B6, and the others stay as measured on B2, which pass the rule's check.
- Six-bank part: the first placement was judged from the global router's
  report and the placement picture; the congestion picture
  (`runs/kinghorn_rte_b6_first_congestion.png`) is the viewer's placement
  estimate (RUDY), drawn afterwards from B1 rebuilt in a scratch checkout,
  because the map of the router's own congestion stays empty headless.

## Releases

Each release is named by its commit; a tag may stand beside it where tags
travel with the repository.

### Release 1.0: commit 5a320b2

Release 1.0 is commit 5a320b2, with layout r25 (tagged `v1.0` in the
working repository, a tag that the landed history does not carry). From a clean clone
of commit 1288116, whose flow inputs, RTL, constraints, bench and sign-off
configuration are those of the tag, `make signoff` rebuilt r25 byte for byte
and gave SIGNOFF PASS (29 checks, `record` within S13's figures), with every
own check and the hand-off views passing, in 29 minutes; `signoff run
signoff/kinghorn_rte.toml --release` then gave SIGNOFF PASS with nothing open
(`runs/release_1.0.rst`). The targets table shows S13 and the own checks on
r25. Signed off: everything in that table that names a sign-off check. The
own checks stand beside it, and the open items above stay listed.

### Release 1.1: commit ebc8c8a

Release 1.1 is commit ebc8c8a, with layout E3: r25 changed by the ECO of
`runs/eco1.rst`. From a clean clone of that commit, `make signoff` as one
command rebuilt both levels, r25 and E3 byte for byte, and gave SIGNOFF PASS
on each (29 checks on release 1.0, 31 on the ECO level with `frozen`,
`faults` and its goals, `record` within S13 and S14), with every own check
and both levels' hand-off views passing, in 59 minutes. `signoff run
--release` then gave SIGNOFF PASS with nothing open on each level
(`runs/release_1.1.rst`). `frozen`: 9 cells added, none removed, resized or
moved, 27 nets rerouted, and ports, pins, outline, placement, clock tree and
M6 to M9 as in release 1.0. Later commits change only documents and
records. The targets table of release 1.1 shows S14 and the own checks on
E3. Signed off: everything in those tables that names a sign-off check; the
own checks stand beside it, and the open items above stay listed.

### Release 1.2: commit cb64b1c

Release 1.2 is commit cb64b1c, with layout G1-H of the speed grade
`kinghorn_rte_1ghz`: release 1.1's function laid out anew for `core_clk` at
1.00 ns in release 1.0's outline, ports, pins and power feed points
(`runs/speed_grade_1ghz.rst`). From a clean clone of that commit, `make
signoff` as one command rebuilt all three levels, r25, E3 and G1-H byte for
byte, and gave SIGNOFF PASS on each (29, 31 and 30 checks, `record` within
S13, S14 and S17), with every own check and each level's hand-off views
passing, in 71 minutes; `signoff run --release` then gave SIGNOFF PASS with
nothing open on each level (`runs/release_1.2.rst`, with the before-and-after
table of r25 at 1.12 ns against G1-H at 1.00 ns). `frozen` on the speed
grade: ports, pins, pin order and outline as in release 1.0. Later commits
change only documents and records. The targets table of release 1.2 shows
S17 and the own checks on G1-H. Signed off: everything in that table that
names a sign-off check; the own checks stand beside it, and the open items
above stay listed.

### Release 1.3: commit 0c90763

Release 1.3 is commit 0c90763, with the layout of the metal-only ECO level
`kinghorn_rte_1ghz_eco2`: G1-H with sixteen spare cells rewired so that
`TIME_INC` resets to 34,359,738 (`runs/release_1.3.rst`). From a clean
clone of that commit, `make signoff` as one command rebuilt all four levels,
r25, E3, G1-H and the ECO layout, byte for byte, and gave SIGNOFF PASS on
each (29, 31, 30 and 31 checks, `record` within S13, S14, S17 and S20), with
every own check and each level's hand-off views passing, in 102 minutes;
`signoff run --release` then gave SIGNOFF PASS with nothing open on each
level. `frozen` on the ECO level: 0 cells added, removed, moved or resized,
33 nets rerouted, and the base layers, placement, clock tree, ports, pins,
pin order, outline and V4 to M9 as in release 1.2, so a re-spin of a 1.2
part needs the masks of M1 to M4 and V1 to V3. Later commits change only
documents, records, how CI orders its steps, and the clock check, which now
also reports `fab_clk`'s mean arrival. The targets table of
release 1.3 shows S20 and the own checks on the ECO layout. Signed off:
everything in that table that names a sign-off check; the own checks stand
beside it, and the open items above stay listed.

### Release 1.4: commit 369e624

Release 1.4 is commit 369e624, which adds the six-bank part
`kinghorn_rte_b6` on layout B4 beside releases 1.0 to 1.3
(`runs/six_bank_part.rst`, `runs/release_1.4.rst`). From a clean clone of
that commit, `make signoff` as one command rebuilt all five levels, r25, E3,
G1-H, release 1.3's ECO layout and B4, byte for byte, and gave SIGNOFF PASS
on each (29, 31, 30, 31 and 29 checks, `record` within S13, S14, S17, S20
and S29), with every own check, the walker's catch-up runs and
each level's hand-off views passing, in 168 minutes (S30); `signoff run
--release` then gave SIGNOFF PASS with nothing open on each level (S31).
The part's bench holds the walker's catch-up in id order beside the random
and grouped orders, each checked against its order's bound, and the
specification states the walker's lateness by list order. Later commits
change only documents and records. The targets table of release 1.4 shows
S29 and the own checks on B4. Signed off: everything in that table that
names a sign-off check; the own checks stand beside it, and the open items
above stay listed.

### Release 1.5: commit 623a074

Release 1.5 is commit 623a074, which mends the read cut by a core reset and
the timer kept by a lowered floor at every level that ships, and holds every
level's static drop to the block grid's 2.2% share (`runs/release_1.5.rst`):
release 1.5's ECO on E3 (`kinghorn_rte_eco1`) and on release 1.3's layout
(`kinghorn_rte_1ghz_eco2`), and the six-bank part on B7. From a clean clone
of that commit, `make signoff` as one command rebuilt all seven layouts
(r25, E3 and its ECO, G1-H, release 1.3's layout and its ECO, B7) and gave
SIGNOFF PASS on each of the five levels (29, 31, 30, 31 and 30 checks,
`record` within S13, S32, S17, S33 and S37), with every own check, the
walker's catch-up runs and each level's hand-off views passing, in 95
minutes (S38, exit 0). Six final DEFs equal the working checkout's byte for
byte (r25 `bf0239f5...`, E3 `95a6c36c...`, its ECO `1dbd85cc...`, G1-H
`3fd3da33...`, release 1.3's layout `b4b285e0...`, its ECO `2707b96c...`);
B7 is `d2692454...`, routed differently from the working checkout's
`1f630547...` that S37 signed off (see the open items). `signoff run
--release` then gave SIGNOFF PASS with nothing open on each level (S39).
Later commits change only documents and records. The targets table of
release 1.5 shows S32, S33, S38 and the own checks on those layouts. Signed
off: everything in that table that names a sign-off check; the own checks
stand beside it, and the open items above stay listed.

## Building and testing

The test command, which CI runs on every landing:

    $ make ci

It runs the library check, the sign-off command's function checks (lock,
design, bench, coverage, mutants), the flow through global placement with the
floorplan and scan check and the reset assertion check, the equivalence proof
of that netlist against the RTL, and the sign-off command's early run on the
placed design. For each ECO level that ships (release 1.5's, which stands on
release 1.1's) it then applies the patches, runs the sign-off command's
lock, design, bench and fault checks on the patched copy, builds the
released layout, release 1.1's ECO on it and release 1.5's ECO on that,
proves the ECO netlist equal to the patched RTL, and runs the early sign-off
on the ECO layout. For each speed
grade it runs the sign-off command's lock check, the flow through global
placement with the floorplan, scan and reset checks and the comparison of
its pins with the released layout's, the equivalence proof of that netlist
against the patched RTL, and the early sign-off of the placed design. For
each ECO level of a speed grade that ships (release 1.5's, which stands on
release 1.3's) it then runs the sign-off command's lock, design, bench and
fault checks and `test=time_base` on the patched copy, builds the grade's
layout, the metal-only change of release 1.3 on it and release 1.5's change
on that, proves the ECO netlist equal to the patched RTL, runs release 1.3's
floorplan check with its spare count and the planted spare and script
faults, and runs the early sign-off on the ECO layout. For each part (the six-bank part) it elaborates a chip
top that holds the part beside the eight-bank block, and sees that fail
with the prefix left off, runs the sign-off command's lock, design and bench
checks on the part's prefixed copy and the walker's catch-up runs
(`make walker-lag`), and beside them the flow through global
placement with the floorplan, scan and reset checks, the equivalence proof
of that netlist and the early sign-off of the placed design. Every level
runs the library check. The released level's function checks run beside its
layout checks, and its ECO levels beside the speed grades and the parts,
each with folders of its own.

Other targets:

| Target | What it does |
|---|---|
| `make final` | synthesis through routing and the ECO stage (`build/kinghorn_rte/final.*`) |
| `make gds`, `make handoff` | GDS, and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/kinghorn_rte/handoff/` |
| `make check-handoff` | the hand-off views read as the chip reads them and compared with the block's own timing (`runs/handoff_views.rst`) |
| `make signoff` | the whole sign-off of every level (1.0, then each ECO, then each speed grade and its ECOs, then each part) from a clean checkout, with the project's own checks, the hand-off views and their check |
| `make final ECO=eco1` | the ECO level of release 1.1: the patched copy, its synthesis, and the ECO stage on the released routed database (`build/kinghorn_rte_eco1/`); `ECO=eco1` works with the other targets too |
| `make final ECO=eco3` | release 1.5's change on release 1.1's layout (`build/kinghorn_rte_eco3/`), which `signoff/kinghorn_rte_eco1.toml` signs off; with `DESIGN=kinghorn_rte_1ghz`, on release 1.3's layout (`build/kinghorn_rte_1ghz_eco3/`) |
| `make eco-size ECO=eco1` | the changed module synthesised from both RTLs, with the cells of the change's cone |
| `make final DESIGN=kinghorn_rte_1ghz` | the 1.00 ns speed grade of release 1.2 from its patched copy (`build/kinghorn_rte_1ghz/`); `DESIGN=kinghorn_rte_1ghz` works with the other targets too |
| `make final DESIGN=kinghorn_rte_1ghz ECO=eco2` | the metal-only ECO level of release 1.3 on G1-H: the change, its timing before and after routing, the routing with every other net held, and the mask report (`build/kinghorn_rte_1ghz_eco2/`); `ECO=eco2` works with the other targets too |
| `make check-patch-order`, `check-eco-detects`, `check-spares-detects` (with `DESIGN=kinghorn_rte_1ghz ECO=eco2`) | the level's patch refused by 1.0's files, the ECO stage stopped by planted faults in its script, the floorplan check failed by a half-made spare |
| `make final DESIGN=kinghorn_rte_b6` | the six-bank part from its prefixed copy (`build/kinghorn_rte_b6/`); `DESIGN=kinghorn_rte_b6` works with the other targets too |
| `make check-chip-top`, `check-part-names` (with `DESIGN=kinghorn_rte_b6`) | a chip top with the part beside the eight-bank block, and the part's names in its hand-off views, each with its planted fault (`-detects`) |
| `make walker-lag DESIGN=kinghorn_rte_b6` | the walker's catch-up in random order, id order, pairs of one bank and grouped by bank, on release 1.1's engine at eight banks (1.12 and 1.00 ns) and on the part, with a timer-slot trace of each (`tests/walker_lag/`) |
| `make check-pins DESIGN=kinghorn_rte_1ghz` | the speed grade's outline, pin shapes, places and order against release 1.0's DEF |
| `make path-classes DESIGN=kinghorn_rte_1ghz` | the setup budget of the worst path of each class (clock, cells, wire, margins) |
| `make compare-views ECO=eco1` | the largest change of each timing figure between the released and the ECO level's Liberty views |
| `make own-checks` | scan shift through every chain, four-state reset check, idle power ratio, clock skew, SLVT share, layer RC correlation, stage margins, hold cells by class, reset assertion, floorplan check, the seven-bank run |
| `make check-library` | searches the flow, scripts and tools for any name of the block (see `doc/flow.rst`, Starting a new block) |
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
