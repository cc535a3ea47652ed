Setup margins by stage
======================

Runs r1 to r16 (working tree). The margins chosen here held until r18; from
r19 on they are derived from the measured spread (``closure_rework.rst``).

Cause
-----

``make check-margins`` takes the 500 worst setup endpoints at placement and
after the clock tree, each at the slow corner as that stage times it, and
compares them with extracted timing of the routed block. A stage reads its
slack less its own setup margin, and no endpoint may read more than 30 ps
more optimistic than the routed block. With the flow's first margins (0 ps
at placement, 10 ps after the tree), on r1::

    FAIL  place  margin   0.0 ps  mean optimism    9.4 ps  largest after margin  111.7 ps (u_cpl_out.head_data_q[42]$_SDFFE_PP0P_/D)  161 of 500 over 30 ps
    PASS  cts    margin  10.0 ps  mean optimism  -49.0 ps  largest after margin   15.6 ps (u_merge.wb_early[58]$_DFF_P_/D)  0 of 500 over 30 ps

Diagnosis
---------

Three effects part placement from the routed block, and none is an error
of the wire estimates:

- Placement times ideal clocks. The built tree has 320 to 360 ps of
  insertion at the slow corner with 5% derates, and the gated branches part
  at the port, so paths between branches lose some 30 ps. Ports lose more:
  their budgets count from the mean arrival, and ``cpl_ready`` to
  ``u_cpl_out.head_data_q[42]`` lost 68 ps of clock and 34 ps of hold buffer.
- Hold repair after the tree puts in over a thousand buffers, most at the
  macro inputs, which need about 50 ps of hold. One on
  ``g_bank[3].u_bank.u_state.u_ram/wd_in[102]`` cost 112 ps of setup.
- Each repair gives away the slack above its own margin for area and
  leakage, so slack that a stage shows above its margin is gone later.

The third effect is why a larger placement margin alone did not converge: it
raised placement slack, and the tree stage gave the surplus back. Margins at
the later stages keep sign-off slack near theirs, so the route and ECO
margins were raised too.

Fix
---

.. list-table::
   :header-rows: 1
   :widths: 12 34 27 27

   * - Run
     - Margins: place, tree, route, ECO (ps)
     - Place: largest, over 30
     - Tree: largest, over 30
   * - r1
     - 0, 10, 0, 0
     - 111.7, 161
     - 15.6, 0
   * - r2
     - 85, 10, 0, 0
     - 76.2, 51
     - 92.7, 74
   * - r3
     - 85, 10, 0, 0 (tree hold margin 20)
     - 118.2, 224
     - 46.3, 2
   * - r4
     - 175, 30, 0, 0 (ECO on extracted wires)
     - 68.3, 32
     - 44.4, 11
   * - r5
     - 250, 50, 0, 0
     - 8.2, 0
     - 83.3, 8
   * - r6
     - 250, 50, 25, 10
     - -33.6, 0
     - 16.5, 0
   * - r7
     - 250, 50, 25, 10
     - 11.6, 0
     - 51.8, 3
   * - r8
     - 250, 75, 25, 10
     - -17.5, 0
     - 15.4, 0
   * - r9
     - 250, 75, 25, 10 (new RTL, denser M7 straps)
     - -17.5, 0
     - 61.7, 9
   * - r10
     - 250, 75, 25, 10 (hold margins 30 after the tree, 5 at route)
     - -18.2, 0
     - -16.3, 0
   * - r11
     - 250, 75, 25, 10 (hold margins 25 and 5)
     - -13.7, 0
     - 16.2, 0
   * - r12 to r16
     - 250, 75, 25, 10 (hold margins 25 and 5, new RTL)
     - -40.7 to -24.2, 0
     - -12.6 to 20.2, 0

In r2 the wire values changed as well (``wire_rc.rst``). In r9 the worst
reading after the tree was again a macro input that got a 109 ps delay cell
at global route (``g_bank[3].u_bank.u_state.u_ram/wd_in[119]``). The hold
margin after the tree went up, so that hold is repaired there, and the one
at global route down, so that the route stage adds little:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Run
     - Hold margins, tree / route
     - Hold cells, tree
     - Hold cells, route
   * - r9
     - 20 / 10 ps
     - 1,313
     - 1,294
   * - r10
     - 30 / 5 ps
     - 4,315
     - 659
   * - r11
     - 25 / 5 ps
     - 3,325
     - 720

After
-----

r15::

    PASS  place  margin 250.0 ps  mean optimism  141.2 ps  largest after margin  -31.3 ps (u_ack_in.tail_data_q[101]$_DFFE_PP_/D)  0 of 500 over 30 ps
    PASS  cts    margin  75.0 ps  mean optimism   -2.4 ps  largest after margin  -12.6 ps (g_bank[2].u_bank.u_state.u_ram/wd_in[109])  0 of 500 over 30 ps

The 250 ps placement margin makes placement repair push hard. SLVT rose to
21 to 24% of the cells at placement, and the later stages gave most of it
back (8% at the end of r15). The hold cells cost area: the standard cells
grew from 3,424 um² (r9) to 3,548 um² (r11) on one netlist. Over r12 to r16
the tree stage kept 10 to 43 ps against the limit. r7 and r9 failed, so the
table can move with the netlist.

The reference is the flow's own extraction of the routed block. Sign-off
extracts afresh with the same rules, and on r8 its slow-corner extraction
(``SIGNOFF_SPEF=build/signoff/kinghorn_rte/parasitics/SS.spef``) read
4.7 ps more slack on average over 11,070 endpoints. Against it the largest
readings after margin were -28.5 ps at placement and 2.9 ps after the tree.
The check was seen to fail with ``MARGIN_LIMIT_PS=0``.
