.. ============================================================================
.. r01_trial_synthesis.rst
.. First synthesis of both levels and the choice of WAYS
.. ============================================================================

===============================
r01 First synthesis and WAYS
===============================

Both levels were synthesized at full size with ``WAYS`` = 8 (``make
bank-synth top-synth``, Yosys with the SS Liberty of the RVT, LVT and SLVT
flavours, DFFHQx4 kept out). The bank report reads as follows.

.. code-block:: text

   synthesis at WAYS=8: cells of stlb_bank, Liberty areas
   kind          count     area_um2
   total         14014       7482.2
   cells         13998       1978.4
   flops          2603        759.0
   icgs            263         69.0
   macros           16       5503.8

The top level synthesized to 5,243 cells with 1,496 flops, 8 clock gates
and the four bank instances. The design as placed therefore holds about
4 x 14,500 + 6,500 = 64,500 cells, against the plan's estimate of about
92,000.

The planned count was reached by none of the accepted values, and the
largest accepted value comes nearest to it, so ``WAYS`` stays 8. The trial
synthesis at 7 and 6 ways gave 10,711 and 9,536 bank cells. The shortfall
is in the bank, whose cells are 1,978 um2 against the plan's 2,600 um2, so
the bank outline was sized from the measured area (run r03).

.. list-table:: Cell counts by WAYS (bank, trial synthesis without the flow's dont-use list)
   :header-rows: 1

   * - WAYS
     - Bank cells
     - Bank flops
     - Macros per bank
     - Design as placed (estimate)
   * - 8
     - 12,030
     - 2,603
     - 16
     - 64,500
   * - 7
     - 10,711
     - 2,341
     - 14
     - 59,000
   * - 6
     - 9,536
     - 2,079
     - 12
     - 54,000
