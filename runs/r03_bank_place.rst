.. ============================================================================
.. r03_bank_place.rst
.. Bank placement and the bank number tie
.. ============================================================================

=================================
r03 Bank placement at 1.111 ns
=================================

The bank was placed on its designed floorplan (``make bank-place``): a die
of 125.28 x 120.96 um at 52.9% starting utilization, 16 macros in four
columns facing two 16.1 um channels, and a 24.3 um strip on the spine edge.
The die is narrower than the plan's 127 um square because the measured
cell area was smaller (run r01).

Global placement with drive repair alone left the worst path at -205 ps,
and ``repair_timing -setup`` before legalization brought it to -15.5 ps
(r03a). Every one of the ten worst paths then started at ``bank_index``.

.. code-block:: text

   setup_wns             -15.5 ps
   Startpoint: bank_index[0] (input port clocked by clk)
   Endpoint: u_ctrl.c4_ways[2]$_DFF_P_

The tie is used to rebuild an entry's VPN for the sweep's range compare
in C3, and the input budget of 620 ps that every bank input carries leaves
that compare too little time. The tie is constant, so it was registered at
the bank input (``bank_number`` in ``stlb_bank``) and the compare now
starts from a flop (r03b).

.. code-block:: text

   setup_wns               0.0 ps
   setup_worst           117.9 ps
   hold_worst             19.6 ps
   Startpoint: req_valid (input port clocked by clk)
   Endpoint: u_ctrl.fill_drop$_SDFF_PN0_

.. list-table:: Bank placement before and after
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Worst path
     - Cells
     - SLVT share
   * - r03a
     - -15.5
     - bank_index to the sweep compare
     - 14,531
     - 8.1%
   * - r03b
     - 0.0 (+117.9)
     - req_valid to the fill drop flop
     - 14,560
     - 9.9%

The clocks are ideal at this stage. The SRAM paths are estimates, because
the macro has only a typical timing view (10% derate applied).

.. image:: img/r03_bank_place.png
   :width: 60%
