.. ============================================================================
.. r05_bank_cts_grt.rst
.. Bank clock tree and global route
.. ============================================================================

=====================================
r05 Bank clock tree and global route
=====================================

The placed bank of run r03b was taken through the clock tree and global
route (``make bank-cts`` and the first stage of ``make bank-route``). The
SRAM clock pins were taken off the net while the register tree was built
and then hung on it, with the clock wires estimated on M5. The constraints
were read again with ``clock_tree_built`` set before repair, and repair
used the SS and FF corners together.

The insertion delay falls inside the specification's range at both
corners, and no clock pin exceeds the slew limit.

.. code-block:: text

   corner   sinks        count    min_ps   mean_ps    max_ps spread_ps
   SS       registers     2605     181.9     205.6     244.8      62.9
   SS       macros          16     182.2     207.0     230.4      48.2
   FF       registers     2605      97.6     112.8     138.8      41.2
   FF       macros          16      99.8     120.5     141.1      41.3
   corner      pins  worst_ps    over
   SS          2621      45.7       0

Global route had no overflow on M2 to M6 (22% of the tracks used). Before
repair, setup at SS missed by 159.7 ps on the sweep's range compare: the
registered criterion copy (``g_way[0].u_match.tlbi_kind[2]``) drove 28.6 fF
of estimated wire with a 459 ps slew. Repair at global route buffered that
net and closed setup and hold at both corners.

.. code-block:: text

   M6              245616         54536           22.20%             0 /  0 /  0
   Total          1354456        299916           22.14%             0 /  0 /  0

.. list-table:: Bank timing by stage (propagated clocks from the tree on)
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Worst setup SS (ps)
     - Worst hold FF (ps)
     - Cells
   * - clock tree, after repair
     - 0.0
     - +33.7
     - +10.0
     - 15,851
   * - global route, before repair
     - -159.7
     - -159.7
     - -4.3
     - 15,851
   * - global route, after repair
     - 0.0
     - +12.6
     - +10.1
     - n/a

The SRAM paths are estimates (typical-only view, 10% derate). Detailed
routing had not converged when this record was written: a first attempt
stopped at 12 markers after 15 iterations and was restarted, so no routed
database, DRC count, extracted timing or sign-off run is recorded yet.
