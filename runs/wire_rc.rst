Wire resistance and capacitance before routing
===============================================

Runs r1 to r15 (working tree).

Cause
-----

The flow estimated wires before routing with the kit's values, which were
correlated on other designs. ``make check-rc`` fits each signal net's
extracted resistance and capacitance to its routed length on each layer and
compares the fitted values per micron with those in use. On r1:

.. code-block:: text

   layer   r_used  r_extracted   r_diff   c_used  c_extracted   c_diff
   M2       46.23        29.71    55.6%   0.1845       0.2108   -12.5% FAIL
   M3       36.33        31.27    16.2%   0.1540       0.1455     5.8% FAIL
   M4       20.31        18.03    12.6%   0.1894       0.1657    14.3% FAIL
   M6       11.86        11.87    -0.1%   0.1761       0.1335    32.0% FAIL
   M7       12.53        12.51     0.2%   0.1470       0.0994    47.9% FAIL

Resistance is in ohm and capacitance in fF per micron. The kit's value for
signal wires at placement (32.3 ohm and 0.173 fF per micron) was 67% high on
resistance against the mean of the layers weighted by routed length.

Fix
---

The fitted values went into the block's setup (``parasitics(layer,...)`` and
``parasitics(signal)``), and ``flow/lib/kit.tcl`` applies them after the
kit's. Resistance is fitted exactly, and the fitted via resistances (17.1,
11.7 and 8.1 ohm) equal the kit's, which confirms the fit. Capacitance moved
between layouts. The first fit took vias in for capacitance too and swung by
up to 30% on M7, because via counts follow the lengths of the layers around
them. From r3 the capacitance fit uses the wires alone, and from r7 each net
is weighted by the inverse of its length. The values in use are the mean of
five layouts (r3 to r7), and each of those lies within 5% of the mean except
M7 in r6 (7.5% low).

In r9 the M7 power straps went to half their pitch (``ir_grid.rst``). The
capacitance of M7 signal wires then fell 9% (0.1437 to 0.1316 fF/um), and
M7 was fitted again on the layouts with the new straps. With the smaller
netlist of r13, M4 and M7 moved by 6 to 7% once more (r14: M4 0.1634 against
0.1734 in use, M7 0.1473 against 0.1375), so all layers were fitted again on
r14. The capacitance per micron thus follows the netlist, and the values
are fitted again after each change of the RTL.

After
-----

On r15, with the values fitted on r14:

.. code-block:: text

   layer   length_um  r_used  r_extracted  r_diff  c_used  c_extracted  c_diff
   M2          29899   29.71        29.70    0.0%  0.2023       0.2066   -2.1% PASS
   M3          52926   31.27        31.26    0.0%  0.1648       0.1659   -0.6% PASS
   M4          54696   18.03        18.03    0.0%  0.1634       0.1674   -2.4% PASS
   M5          44900   18.99        18.99    0.0%  0.1865       0.1806    3.2% PASS
   M6          93539   11.87        11.87   -0.0%  0.1572       0.1595   -1.4% PASS
   M7          19124   12.51        12.51    0.0%  0.1473       0.1453    1.4% PASS
   signal     295083   19.33        19.42   -0.5%  0.1678       0.1692   -0.8% PASS

The check failed on r7 (M7 7.6% off before the mean was taken), on r9 and
r10 (M7 9.2% and 5.3%, with the new straps), on r13 and r14 (M7 5.8% and
6.7%, M4 6.1%, after the netlist changed) and with ``RC_LIMIT_PCT=1`` on
r8. The extraction is the flow's own, with the kit's rules. Between two
layouts of one netlist the capacitance still moved by up to 4% on a layer,
which leaves little of the 5% for a change of the RTL.
