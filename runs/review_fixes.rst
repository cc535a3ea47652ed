Second review: fixes after the freeze, and leakage recovery
============================================================

A second review of the plan brought six cases (R11 to R16 in
``doc/design_review.rst``). Four held on the frozen design and were fixed in
the RTL: clocked reset assertion (R14), the wheel time (R12), the filing floor
(R16) and the crossing payload under a fabric reset (R15). The outline stayed
as frozen. The block was then built again from synthesis (r17) and signed off
(S8). r18 adds a threshold-voltage recovery after the ECO, which S9 signed off.

Cases on the design before the fixes
------------------------------------

Each case got its test first, run on the RTL of commit fe8b9e9:

- ``make check-reset`` on that synthesized netlist: 983 register pins follow
  a reset pin within a cycle through the synchroniser's clear arc, for
  example::

      core_rst_n -> sweep$_SDFFE_PP1P_/D
      core_rst_n -> u_ack_in.ready_q$_SDFF_PP0_/D
      FAIL reset assertion: 983 pins change asynchronously with a reset pin

- ``test=wheel``, a walker held 1 ms: ``conn 1301 timed out 4 us after its
  first packet, sent at the end of the hold, before its RTO of 20 us``, then
  again 5 and 9 us later.
- ``test=wheel``, RTO falling from 1,000 to 20 us while filed: ``timeout
  169 us after the lost packet, 149 us after its deadline``.
- ``test=fabric_reset``: the payload assertion fired 15 times, for example
  ``crossing payload changed from addr 0x014 write 1 data 0x00000514 to addr
  0x000 write 0 data 0x00000000 with req 0 ack 1 busy 1``.
- The credit overlap (R11) and the backoff across the 14-bit wrap (R13)
  passed, as the design already carried the send limit and the RTO cap.

The same bench also fails the old RTL where the specification changed on
purpose (reset end on the fourth edge, ``LAG_MAX`` at most 32 us).

After the fixes all thirteen bench runs pass, and the reset check finds 16
endpoints, all at the synchronisers or the masked handshake outputs. Its
detect target moves the core reset's bypass input back to the synchroniser
and sees 925 pins fail.

Leakage recovery (r18)
----------------------

r17 met every target, but the idle ratio read 15.2% at the slow corner
(reported only; the judged typical corner read 10.9%). At SS the idle power
of the cells is over a third leakage (0.31 of 0.86 mW), and r17 ended with
12.0% SLVT cells. The flow's own power recovery was tried on the routed
database first. It works on all paths at once and is kept or taken back
whole: at a margin of 10 ps it kept 4,168 changes and left 10.2 ps of slack,
and at 25 and 40 ps it was taken back each time.

We wrote our own recovery instead (``flow/lib/leakage.tcl``, called at the
end of the block's ECO file). Each cell whose outputs have more than 75 ps of
slack moves to the next slower flavour (SLVT to LVT, LVT to RVT), largest
slack first, and its slack is read again just before each move. The flavours
share footprint and pins, so no wire changes. Two rounds moved 6,831 cells::

    leakage: round 1 moved 5012 of 5579 cells with over 75 ps, worst slack 52.0 ps
    leakage: round 2 moved 1819 of 2181 cells with over 75 ps, worst slack 43.8 ps
    leakage: 6831 moves kept

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r16 (S7)
     - r17 (S8)
     - r18 (S9)
   * - Cells and registers after synthesis
     - 18,293, 4,575
     - 18,450, 4,620
     - 18,450, 4,620
   * - Setup slack SS, sign-off
     - +61.3 ps
     - +81.8 ps
     - +57.0 ps
   * - Hold slack FF, sign-off
     - +15.4 ps
     - +18.8 ps
     - +18.8 ps
   * - Setup slack at the end of the flow
     - +49.8 ps
     - +54.6 ps
     - +43.4 ps
   * - SLVT share at the end
     - 9.8%
     - 12.0%
     - 1.7%
   * - Idle ratio, typical / slow
     - 10.9% / 14.7%
     - 10.9% / 15.2%
     - 10.5% / 11.8%
   * - Leakage of the idle run at SS
     - not recorded
     - 0.313 mW
     - 0.086 mW
   * - Reset pins reaching registers in a cycle
     - 983
     - 0
     - 0

Stage margins still hold with the lower final slack: the 500 worst endpoints
read at most 1.4 ps (placement) and 16.7 ps (after the tree) more optimistic
than at the end. Global routing in r17 and r18 ends with 3 tracks of overflow
on 3 gcell edges (2 at placement), which detailed routing clears with no
marker.

Sign-off runs S8 and S9
-----------------------

Both are whole runs of ``signoff run signoff/kinghorn_rte.toml --record``
(S8 on r17 at commit 50dca34, S9 on r18), each in about 15 minutes. Both end::

    SIGNOFF PASS kinghorn_rte: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

S9 wrote ``runs/signoff.csv``. Its main items::

    setup/func/SS   0.056983 ns, u_wheel.walker[0] to u_wheel.u_fine.u_ram/addr_in[7]
    setup/func/TT   0.2151 ns;  setup/func/FF 0.28662 ns
    hold/func/FF    0.018818 ns, scan_in[2] to u_regs.rdata_q[8]/SI
    setup/shift/SS  0.069714 ns, u_host.wdata_q[23] to u_regs.rto_floor_q[0]/D
    port_skew/func/SS/core_clk  0.015755 ns (at most 0.056)
    slew/func/TT    25.831 ps (at most 60) at the clock pins
    drop/VDD 2.1069 %, drop/VSS 1.5789 % (at most 3)
    total           58.69 mW on test=workload at TT (42 mW of it SRAM estimates)
    mutants         29 of 30, control 20 of 20; coverage 99.7% lines, 98.9% branches

The worst setup path of S9 runs from the walker's bucket through the filing
target to the fine wheel's address, which the leakage recovery slowed; S8's
ran from ``rtx_ready`` into the retransmit queue. The shift-mode setup slack
fell from 284.6 ps (S8) to 69.7 ps, on a fabric-to-core path through the new
filing floor register that the crossing bound of 1.12 ns holds in both modes.

Not run here: antenna rules (the kit has none), frozen and rebuilt views (none
configured), hierarchy levels (the block is flat) and project faults (none
listed). The DRC deck ran on 85 of the die's 425 windows, as it does by
default.

Clean checkout (S10)
--------------------

``make signoff`` ran as one command on a fresh clone of commit bc3ed53, with
an empty build folder, in 22 minutes. It rebuilt the block from synthesis
(the final DEF equals r18's byte for byte), ran the whole sign-off, the own
checks and the hand-off views, and exited 0::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kinghorn_rte: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

The lock check had nothing to compare there, since the clone has no copy of
the locked limits beside it; the runs in the working checkout passed it.

Hold margin after the tree (tried, not kept)
--------------------------------------------

r18 inserts 3,601 hold buffers, 3,126 of them after the tree with its 25 ps
hold margin. A run from r18's placement with a 10 ps margin after the tree
inserted 631 there, 1,161 at global route and 84 in the ECO (1,876 in all),
for 3.2% less cell area (3,328.8 against 3,437.8 um²) and about the same
setup (+42.2 against +43.4 ps). Its final hold on the flow's extraction fell
from +18.6 to +8.5 ps at the fast corner. We keep the 25 ps margin, so that
the block keeps its hold margin for timing at the chip's top level. The run
was not signed off.
