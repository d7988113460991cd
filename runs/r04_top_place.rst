.. ============================================================================
.. r04_top_place.rst
.. Top placement against the placed bank's views
.. ============================================================================

==================================
r04 Top placement at 1.111 ns
==================================

The top was placed against the abstract and the SS Liberty of the placed
bank of run r03b (``make bank-views top-place``). The die is 286.6 x
253.0 um, with the four banks at the corners (west R0, east MY), a 10.2 um
empty channel between the two banks of a side and a 36 um spine.

A first run missed by -55.2 ps on ``itlb_rsp_error``. That register feeds
the north port and the ring's error counter in the south, and the scan
stitch after repair gave it a long unbuffered load. Drive repair now runs
again after the stitch, and the miss was gone.

.. code-block:: text

   setup_wns               0.0 ps
   setup_worst             3.1 ps
   hold_worst             -7.8 ps
   Startpoint: tlbi_req_valid (input port clocked by clk)
   Endpoint: sweep_valid[0]$_SDFFE_PN0P_

The worst path uses the invalidation port's 610 ps budget and ends in the
engine at the middle of the spine. The hold figure is with ideal clocks and
is left to the hold repair after the clock tree. The reset bounds have
+497 ps and +513 ps of slack.

.. list-table:: Top placement
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Worst hold (ps)
     - Cells (top only)
     - SLVT share
   * - r04
     - 0.0 (+3.1)
     - -7.8
     - 6,467
     - 8.8%

.. image:: img/r04_top_place.png
   :width: 60%
