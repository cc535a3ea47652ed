A new block through global placement
====================================

The flow's library, stages, scripts and tools were cleared of every name of
Kinghorn-RTE, and the block's values moved to ``flow/blocks/kinghorn_rte``
(``setup.tcl`` section OWN CHECKS, and the new make fragment ``block.mk``).
To see whether another block can start from its own files alone, we added
one to a scratch copy of the working tree, outside the repository, and took
it through global placement with the library as it stands in the working
tree. Nothing of the trial block is committed.

The trial block
---------------

``fletcher_pipe`` is a four-stage Fletcher checksum (modulo 255) over a
stream of 32-bit words, with one clock at 600 ps, a synchronous reset and
no macros. Its own files were the RTL and its list, the constraints, and
``setup.tcl``, ``floorplan.tcl``, ``clock.tcl``, ``eco.tcl`` and
``block.mk`` under ``flow/blocks/fletcher_pipe``. Its RTL carries the scan
ports that the flow stitches (``scan_en``, ``scan_mode``, and two chains on
``scan_in[1:0]`` and ``scan_out[1:0]``). The fragment gives only
``RTL_LIST``, ``SDC`` and ``SIGNOFF_CONFIG``.

The scratch copy was made from the working tree's committed and changed
files, without ``build/``, and the library in it was compared with the
working tree's before each run. The commands were::

    $ make global_place DESIGN=fletcher_pipe THREADS=4
    $ make check-floorplan DESIGN=fletcher_pipe THREADS=4
    $ make check-library DESIGN=fletcher_pipe

What the trial found
--------------------

Two of the failures were the trial block's own. Its constraints used a
command that synthesis does not know (``remove_from_collection``), and
synthesis stopped on it. Its first setup took Kinghorn-RTE's M8 and M9
straps (21.6 um pitch, 10.8 um offset), which do not fit a 12.7 um core,
and the grid generator stopped. The block's setup now gives those layers a
5.4 um pitch. The other findings were in the library and were fixed there,
in the working tree.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Place
     - Before
     - After
   * - Flow gate after global placement (``flow/lib/report.tcl``)
     - ``GATE FAIL macro: the design has no macro``: a block had to have
       macros
     - each master in ``design(macros)`` must be placed; an empty list
       needs none
   * - Power grid (``flow/lib/power.tcl``)
     - the macro grid was defined with no macros (PDN-1051 warning)
     - the macro grid is built only when the setup lists macros
   * - Floorplan check (``scripts/check_floorplan.tcl``)
     - ``macro_orientation`` failed for a design without macros
     - it requires as many macros as the setup lists
   * - Library check (``scripts/check_library.py``)
     - a function argument of the top module was taken for a port, the
       other blocks' folders were searched, and a 600 ps period matched
       a 600 s time limit
     - ports come from the module less its functions and tasks, every
       folder under ``flow/blocks`` is left out, and whole numbers of
       fewer than four digits are not searched
   * - Cell lists (``Makefile``), seen in the makefile rather than in a run
     - one file, ``build/flow/cells.tcl``, for every block; a block built
       after another would read the other's lists, because its own stamp
       had not changed
     - ``build/NAME/cells.tcl`` for each block

With these fixes, a fresh scratch copy took the trial block through
global placement at the first attempt, and the floorplan check and the
library check passed on it.

Global placement of the trial block
-----------------------------------

Figures from the last trial run on the fresh scratch copy
(``reports/global_place.rpt`` and the stage's log).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells after synthesis
     - 654, 85 of them registers, 76.8 um²
   * - Core
     - 12.74 x 12.69 um, utilisation 49.2% at the floorplan
   * - Instances, utilisation after global placement
     - 758, 53.7% (logic 84.1 um², taps 2.7 um²)
   * - Setup slack, slow corner, ideal clock
     - +8.6 ps, TNS 0
   * - Hold slack, fast corner
     - -10.1 ps (no hold repair before the tree)
   * - Placement
     - HPWL 1,340 um, final overflow 0.098
   * - Scan
     - 85 flops swapped, chains of 42 and 43 flops

The floorplan check passed every item at both stages (utilisation 0.492
and 0.537, 59 ports on their sides, no macros, signals up to M7, chains
``clk 42/43``).

Kinghorn-RTE after the move
---------------------------

From a clean build of the working tree, ``make floorplan global_place
check-floorplan check-detects THREADS=4`` and ``make check-reset
check-reset-detects RESET_STAGE=global_place THREADS=4`` gave the same
verdicts as at commit 6da2d41. The synthesized netlist, the floorplan and
global placement DEFs, netlists and databases are byte for byte the same,
and so are all stage reports but the run time and memory in
``synth_results.txt``. Two messages changed wording: the planted macro
orientation fault now reads ``is placed MX, where fakeram_256x128 allows
only R0, MY``, and the planted reset fault is announced as ``the assertion
stages of u_core_reset bypassed``. Scan shift, the four-state check and the
equivalence check on the placed netlist, and their planted faults, gave the
same results as before.

Not checked
-----------

- The trial block was not simulated, and it has no bench, scan or
  four-state testbench and no sign-off configuration, so only the layout
  targets up to global placement and the two checks above were run on it.
- No stage after global placement was run on the trial block, so its
  clock and ECO files were read by no stage.
- The reset assertion check does not apply to a block without
  asynchronous resets, and ``ci-flow`` runs it for every block.
- Kinghorn-RTE was not taken past global placement after the move, so the
  changed ``rc_correlation.tcl`` (signal layers taken from the setup) and
  ``stage_margin.tcl`` (endpoint count from ``MARGIN_ENDPOINTS``) were not
  run.
