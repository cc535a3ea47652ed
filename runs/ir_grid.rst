Static IR drop with bump feeds and macro power
==============================================

Layout r8, grid change in r9, checked on r11, r15 and r16 (working tree).

Cause
-----

The second sign-off run read 0.65% of drop on VDD, but it fed each rail over
all of its M9 straps and counted only the macros' Liberty power. The
requirements give the SRAM power for IR analysis (3 mW per 256x128, 2 mW per
256x64, 1 mW per wheel macro, 42 mW in all), and a flip-chip block is fed at
its bumps.

We repeated the drop analysis by hand (OpenROAD's ``analyze_power_grid``) on
sign-off's database, with the cells' power from that run, the macro power
above, and the rails fed at bump points:

- bumps on a 40 um pitch, VDD and VSS in a checkerboard, 24 in all
  (columns at x = 20 to 220 um, rows at y = 20 to 140 um),
- each bump feeds the nearest M9 strap of its rail at three points 6 um
  apart, under a 16 um pad.

Diagnosis
---------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Grid and feed (r8 database)
     - VDD
     - VSS
   * - All M9 straps, macro power
     - 2.36%
     -
   * - Bumps, macro power, grid as built
     - 3.21%
     - 2.96%
   * - Bumps, M6 straps 0.576 um wide
     - 1.94%
     -
   * - Bumps, M7 straps at 10.8 um pitch
     - 1.71%
     - 1.36%
   * - Bumps, both changes
     - 1.43%
     -

The worst point was the coarse wheel macro (``u_wheel.u_coarse.u_ram``, 1 mW
in 88 um² at the east edge), then the top of the bitmap macros. Its current
comes down through few M7 straps and along the 0.288 um M6 straps, at
1.3 ohm per micron. Even fed over all M9 straps the grid as built lost 2.36%,
which leaves too little of the 3% for the chip above.

Fix
---

The M7 straps moved from a 21.6 um to a 10.8 um pitch. M7 carries the least
signal wire of all layers (about 18,000 um, 5% of its tracks), so the
routing lost little. Global routing of r9 kept M7 at 5.1% use with no
overflow, and the router ended with no marker. The capacitance of M7 fell by
9% with the denser straps, so its value for estimates was fitted again
(``wire_rc.rst``).

On r11, built with the new grid, the same analysis read 1.56% on VDD and
1.60% on VSS with the bump feeds and the macro power, on r15 1.71% and 1.47%,
and on r16 1.71% and 1.32%. The third sign-off
run, fed over all M9 straps and without the macro power, read 0.73% on VDD
and 0.72% on VSS.


Proposed sign-off setting
-------------------------

Sign-off needs the feeds and the macro power in the ``[power]`` table of the
configuration. The points below lie on the M9 straps of r8 and r9, which
did not move.

.. code-block:: toml

   [power]
   mode = "func"
   macro_mw.fakeram_256x128 = 3.0
   macro_mw.fakeram_256x64 = 2.0
   macro_mw.fakeram7_256x32 = 1.0
   macro_mw.fakeram7_64x28 = 1.0
   sources.VDD = [["M9", 15.56, 14.0], ["M9", 15.56, 20.0], ["M9", 15.56, 26.0],
                  ["M9", 101.96, 14.0], ["M9", 101.96, 20.0], ["M9", 101.96, 26.0],
                  ["M9", 188.36, 14.0], ["M9", 188.36, 20.0], ["M9", 188.36, 26.0],
                  ["M9", 58.76, 54.0], ["M9", 58.76, 60.0], ["M9", 58.76, 66.0],
                  ["M9", 145.16, 54.0], ["M9", 145.16, 60.0], ["M9", 145.16, 66.0],
                  ["M9", 209.96, 54.0], ["M9", 209.96, 60.0], ["M9", 209.96, 66.0],
                  ["M9", 15.56, 94.0], ["M9", 15.56, 100.0], ["M9", 15.56, 106.0],
                  ["M9", 101.96, 94.0], ["M9", 101.96, 100.0], ["M9", 101.96, 106.0],
                  ["M9", 188.36, 94.0], ["M9", 188.36, 100.0], ["M9", 188.36, 106.0],
                  ["M9", 58.76, 134.0], ["M9", 58.76, 140.0], ["M9", 58.76, 146.0],
                  ["M9", 145.16, 134.0], ["M9", 145.16, 140.0], ["M9", 145.16, 146.0],
                  ["M9", 209.96, 134.0], ["M9", 209.96, 140.0], ["M9", 209.96, 146.0]]
   sources.VSS = [["M9", 56.16, 14.0], ["M9", 56.16, 20.0], ["M9", 56.16, 26.0],
                  ["M9", 142.56, 14.0], ["M9", 142.56, 20.0], ["M9", 142.56, 26.0],
                  ["M9", 228.96, 14.0], ["M9", 228.96, 20.0], ["M9", 228.96, 26.0],
                  ["M9", 12.96, 54.0], ["M9", 12.96, 60.0], ["M9", 12.96, 66.0],
                  ["M9", 99.36, 54.0], ["M9", 99.36, 60.0], ["M9", 99.36, 66.0],
                  ["M9", 185.76, 54.0], ["M9", 185.76, 60.0], ["M9", 185.76, 66.0],
                  ["M9", 56.16, 94.0], ["M9", 56.16, 100.0], ["M9", 56.16, 106.0],
                  ["M9", 142.56, 94.0], ["M9", 142.56, 100.0], ["M9", 142.56, 106.0],
                  ["M9", 228.96, 94.0], ["M9", 228.96, 100.0], ["M9", 228.96, 106.0],
                  ["M9", 12.96, 134.0], ["M9", 12.96, 140.0], ["M9", 12.96, 146.0],
                  ["M9", 99.36, 134.0], ["M9", 99.36, 140.0], ["M9", 99.36, 146.0],
                  ["M9", 185.76, 134.0], ["M9", 185.76, 140.0], ["M9", 185.76, 146.0]]

With the table in the configuration, ``signoff run ... --only power,ir`` on
r16 read 2.11% on VDD and 1.58% on VSS at 58.9 mW, against 1.71% and 1.32%
by hand. The hand analysis fed a 1.6 um square of strap at each point,
and sign-off feeds the points in its own way. Its figure is the one that
counts, and it leaves 0.9 points of the 3% for the chip above. The macro power is the requirements' estimate, so
the drop is an estimate too.
