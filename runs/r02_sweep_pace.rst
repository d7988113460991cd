.. ============================================================================
.. r02_sweep_pace.rst
.. Workload run below the lookup rate at the planned sweep pace
.. ============================================================================

==================================
r02 Sweep pace and lookup rate
==================================

The first full workload run (``+test=workload``, back-to-back ASID and VMID
sweeps, 5% miss ratio) completed too few lookups.

.. code-block:: text

   FIGURE lookups_per_kcycle 1497
   FIGURE sweep_cycles 244
   FIGURE lookup_latency_cycles 6
   BENCH FAIL cycle 13452 (workload): lookups_per_kcycle 1497 below 1500

The sweep was lagging for most of each invalidation. Each bank is asked
for by a lookup in about 44% of cycles, so the free slots (about 0.56 a
cycle) only just cover the planned pace of one set every 1.85 cycles
(0.54 a cycle), and a lagging sweep takes its slot from a lookup. The
measured start and drain of a sweep is 7 cycles, well below the 19 cycles
that the plan held in reserve under the 256-cycle limit.

The pace was changed to one set every 1.9 cycles (20 credits a cycle
against 38 a set in ``stlb_tlbi_engine``). A sweep then ends by
128 x 1.9 + 7 = 251 cycles. The same run was repeated with only that
change.

.. list-table:: Workload figures before and after
   :header-rows: 1

   * - Pace (cycles a set)
     - Lookups per 1,000 cycles
     - Longest sweep (cycles)
   * - 1.85
     - 1,497
     - 244
   * - 1.9
     - 1,533
     - 250

With the later testbench the signoff bench run gives 1,571 and 250 (run
``signoff run signoff/stlb.toml --only bench``). The margins are thin on
both sides: 4.7% on the lookup rate and 2.3% on the sweep bound.
