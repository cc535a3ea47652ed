Size at the first synthesis and the bank count
==============================================

Synthesis of the full RTL at ``NUM_BANKS`` = 8, slow corner, commit 0ee56b4
(``build/kinghorn_rte/reports/synth_results.txt``)::

    cells 18293
    registers 4575
    area 19418.037

Of the area, 17,292.7 um² are the 18 macros and 2,125 um² are cells. After
placement the block holds 25,700 placed instances with taps, port and repair
buffers (fourth and fifth sign-off runs), and about 100,000 with fill.

The first estimate was about 50,000 instances, with 6 to 8 banks to be taken
after trial synthesis. Every bank removed takes two macros and their read path
away, so 8 banks stay (2,048 connections, the requirements' capacity).

The planned size is corrected to the frozen design's count: 18,432 cells
after synthesis, as the sign-off ``size`` check counts them, with a locked
ceiling of 37,000 (twice that). The 50,000 was an estimate made before the
first synthesis. Nothing was added to reach either figure and no function was
cut; the corrected plan follows the design, not the other way round.

The outline at 52% starting utilisation is a core of 239.652 x 159.57 um in a
die of 243.972 x 163.89 um, 52.2% on the floorplan. It is frozen with the RTL.

After the fixes of the second review (commit a53725f) synthesis gives 18,450
cells, 4,620 registers and 19,443.9 um² with the macros
(``build/kinghorn_rte/reports/synth_results.txt``). The 45 new registers are
the two reset assertion stages of each domain, the wheel time (14), the
filing floor (14) and the held address phase of the AHB slave (13). The
outline stayed as frozen, at 52.2% on the floorplan.
