.. ============================================================================
.. r09_top_eval.rst
.. Top evaluation run on the r07 bank after r08's fixes
.. ============================================================================

=====================================
r09 Top evaluation run after r08
=====================================

The top was rebuilt from synthesis to GDS on a copy of the r07 bank
(``make top-final TOP_BANK_DB=build/bank_r07/6_final.odb``, RTL and flow
from commits d9e249f to 067e88c, ECO and final stages run by hand with the
stage scripts of 4be26d9) to judge the fixes of r08 before a run from a
clean checkout. It was checked with ``signoff run signoff/stlb.toml --only``
on placement, grid, routing, antenna, power, ir, parasitics, corners,
slack, clocks, electrical, crossings, drc and lvs, and with
``make flat-timing`` against the r07 bank's run folder. Bench, coverage,
mutants and gate simulation were left out, because the testbench did not
yet follow the RTL change of the walker port.

The changes against r08 were these:

* The walker's offer is registered and compared with the open invalidation
  one cycle later (specification, sections 4.1, 4.5 and 5.6, design review
  rows C2 to C2.7), so no path from a walker pin passes through the
  compare. The late clocks of three registers were removed.
* The grid has M7 straps over the banks every 3.2 um, M8 and M9 straps
  every 5.4 um and bump feeds of 16 um (section 12, rows G1 to G7).
* Pins keep 0.2 um clear of the spine's M7 straps, and M6-M7 via arrays
  narrower than 0.1 um at a bank strap's end are removed.
* The banks' clock feeds come from a tap ahead of their target and are
  trimmed with buffers.
* An ECO stage repairs slew and hold on the extracted, routed database.

The following table compares the checks that failed in r08.

.. list-table:: r08 and r09 on the checks that failed in r08
   :header-rows: 1

   * - Check
     - r08
     - r09
   * - routing
     - 39 markers, 6 shorts at the die-edge pins
     - 1 router marker after detailed route (M7, ``ring_clk`` and
       ``ring_out_data[7]`` at the south edge); routing check passes
   * - lvs
     - 5 shorts
     - passes, GDS merged with the bank's
   * - electrical
     - 24 pins over 320 ps, worst 357.6 ps
     - passes; the ECO found 61 slew misses on its own estimate and
       inserted 43 buffers on 59 nets
   * - ir
     - 4.86% VDD, 3.73% VSS
     - 1.63% VDD, 1.06% VSS
   * - slack
     - setup -27.3 ps at SS (walker paths), hold -1.7 ps at FF
     - setup -4.7 ps at SS at 2 endpoints, from ``tlbi_req_kind[0]`` to
       ``sweep_valid[0]``; hold passes at FF in both modes
   * - drc
     - 8 rules
     - 1 rule, M4.W.3, over the banks (see below)

The walker paths no longer appear among the worst paths. The worst are now
the invalidation request pins, 610 ps into the cycle by the locked port
budget, through the kind decode into the sweep registers. The route
stage's repair worked on global-route estimates and left -41.9 ps there in
its own view, in which both corners are loaded and the port budgets count
from a reference register chosen for both. Read as sign-off reads it, the
routed database had -5.3 ps before the ECO, which repaired no setup. The
ECO stage now repairs setup on the extracted parasitics (commit 23cc242).
In shift mode at FF the ECO's own report showed -0.2 ps at
``l2_fill_in_valid``, and its hold margin is now 12 ps (commit 5e7553d).

The die-edge items of r08 are gone. The DRC found one rule, M4.W.3 (an M4
shape's height an even multiple of the minimum width), at 5,092 places over
the banks. The merge of the bank's GDS read every standard cell and via
cell twice. With that fixed (commit a3d2889) a second DRC run on the same
database found the same 5,092 markers, so the doubled cells were not their
cause. Every marker of the rule in the window reports of both runs (6,416
marker edges in 156 windows) lies over an SRAM outline: they are the bank's
M4-M5 via arrays onto the SRAMs' M4 supply pins. The bank's own DRC draws the SRAM black box's
pins, which merge with those arrays, and the top's DRC does not draw a
black box inside a hardened block. The item is a tool row in
``signoff/pending``, with ``make nested-drc-check`` standing in.

Flat timing of this top with the r07 bank gave FLAT TIMING FAIL:

.. code-block:: text

   FAIL: SS func  setup                    worst slack -20.6 ps at sweep_valid[0]$_SDFFE_PN0P_/D
   FAIL: SS func  u_bank_ne input max      707.8 ps at req_tag[15] from itlb_head_bank[1]$_DFF_P_/QN, limit 620 ps
   FAIL: SS func  u_bank_nw input max      684.3 ps at req_tag[22] from dtlb_head_bank[0]$_DFF_P_/QN, limit 620 ps
   FAIL: SS func  u_bank_se input max      695.3 ps at req_vmid[10] from dtlb_head_bank[3]$_DFF_P_/QN, limit 620 ps
   FAIL: SS func  u_bank_sw input max      628.2 ps at req_set[0] from dtlb_head_bank[2]$_DFF_P_/QN, limit 620 ps
   FAIL: FF func  u_bank_nw input min      -0.3 ps at rst_n from bank_rst_n$_DFF_P_/QN, limit 0 ps
   ok:   SS func  u_bank_nw insertion      mean 162.0 ps over 2621 sinks (from 145.3 to 193.4 ps), limits 150 to 300 ps
   ok:   SS func  u_bank_nw skew           34.2 ps (bank 379.7, top 345.5), limit 70 ps
   ok:   SS func  u_bank_se outside        560.1 ps from rsp_hit to dtlb_rsp_ppn[30]$_SDFF_PN0_/D, limit 700 ps

The paths from ``fill_valid`` that broke the bank input budget in r08 are
gone. The budget is now broken by the lookup requests from the ports' head
registers through the arbiter, by up to 88 ps at the north-east bank. The
top's constraints time these paths only against the bank's Liberty arcs,
which count the bank's short path from the pin to its input register, so
neither the top's flow nor its sign-off sees the 620 ps budget. The bank
insertion, judged by its mean as section 11.3 now derives, and the sink
spread pass in every context. The north banks ended 34 ps after the top's
registers at SS, where the clock stage's estimate gave 16 ps after two trim
buffers.

.. image:: img/r09_top_eval.png
   :width: 70%
