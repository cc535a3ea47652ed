Reset pins reach the AHB outputs
================================

Runs r7 and r8 (working tree), with the top-level RTL that drives
``ahb_hreadyout`` and ``ahb_hresp`` from the synchronised fabric reset.

Failing paths
-------------

From r7 on, setup failed at every stage by about 229 ps on two endpoints::

    Startpoint: fab_rst_n (input port)
    Endpoint: ahb_hreadyout (output port clocked by fab_clk)
       2.8    2.8 v fab_rst_n (in)
      17.8   20.6 v input3646/Y (BUFx6f_ASAP7_75t_SL)
      38.1   58.7 v _19800_/Y (OA222x2_ASAP7_75t_SL)
      15.7   74.4 ^ _19812_/Y (NAND2x1p5_ASAP7_75t_SL)
      19.0   93.4 ^ output3728/Y (BUFx6f_ASAP7_75t_SL)
    1120.0 1120.0   max_delay
   -1250.0 -130.0   output external delay
                -224.0   slack (VIOLATED)

The second sign-off run reports the same paths, and in the shift mode six
more from ``core_rst_n`` (``send_ready`` and others), by up to 2.2 ns.

Diagnosis
---------

The outputs are now the registered value OR-ed with the synchronised reset.
The reset synchroniser's scan bypass (``scan_mode ? rst_pin_n : sync_q``) was
mapped to an OA222 with the consensus term ``rst_pin_n | !sync_q``, so the
reset pin reaches the output through a cell that case analysis on
``scan_mode`` does not close. In the shift mode the bypass is open by
design. The constraints bound every path from the reset pins to 1,120 ps
and give the AHB outputs 1,250 ps outside (3,000 ps in the shift mode), so
the required time is below zero and no layout can meet these paths. The
repair tried at every stage, and SLVT rose to 26% of the cells at placement
against 21% in r6.

Fix
---

This is outside the layout flow. From r9 on, the RTL builds the bypass from
kit cells, so that ``scan_mode`` closes it in the functional mode, and the
functional paths are gone (r9 ended at +52.8 ps). The shift-mode paths from
the reset pins to the outputs remain open by design: they need either a
register on the way, or an exception in the shift constraints with its
reason.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Final, slow corner, flow extraction
     - r6
     - r8
   * - WNS, all endpoints
     - +82.7 ps
     - -227.4 ps
   * - WNS without the two AHB outputs
     - +82.7 ps
     - +44.8 ps
   * - SLVT share, final
     - 5.2%
     - 15.1%
