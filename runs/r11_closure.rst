.. ============================================================================
.. r11_closure.rst
.. Closure runs after change C3 and the budget views
.. ============================================================================

=========================================
r11 Closure runs after C3 and budget views
=========================================

Run r10 left the top with setup -9.8 ps at SS on the invalidation request
paths and flat timing failing on those paths and on the bank input budget.
Both levels were rebuilt from an empty build folder, the bank at commit
59e1cce and the top at 3ddddc3 (r11a), then the top again from its clock
tree stage at 1e6c961 (r11b). The commits between change no input of the
bank's stages, and make's content stamps kept its stages, so its database
is the one that a build at 1e6c961 gives. ``make signoff`` then ran at
1e6c961 with every stage kept. It gave SIGNOFF PASS for ``stlb_bank`` and
FLAT TIMING PASS, and the top failed only its pending list, whose row for
the setup miss of r10 no longer matched anything. With that row and the
flat timing row removed (6f2405a), the top's sign-off ran again on the same
database and gave SIGNOFF OPEN, 28 checks passing, with the M4.W.3 tool row
as the one open item. ``make handoff HANDOFF_BANK_RUN=r11
HANDOFF_TOP_RUN=r11`` then built 31 views and read them back.

Causes and fixes
----------------

The request pins arrive 610 ps into the cycle by their port budget, and
the kind decode then had to reach the sweep registers of all four banks in
the same cycle. After three attempts in the flow (r09 and r10) the engine
now starts the sweep a cycle later from the criterion registers (change C3,
specification sections 5.3 to 5.6 and 8, design review rows C3 to C3.5).
The bench, the cycle model and the specification moved with it. An address
request that reads one set completes in a+9 instead of a+8 and a full sweep
by a+252, within 256. The bench measured 1,566 lookups per 1,000 cycles and
sweeps of 251 cycles.

The top's constraints time a bank input against the bank's Liberty arc,
which is looser than the 620 ps budget wherever the bank's input path has
slack, so neither the flow nor sign-off held that budget and r10 reached
the pins up to 703 ps after the bank's registers. ``flow/stlb/bank_views.tcl``
now writes a budget copy of each view, which the clock tree, routing and ECO
stages read (specification, section 13.3). Its setup arcs are raised to
the period less the setup uncertainty, the insertion and the budget (296.7
ps at SS). In r11a the inputs then arrived within 531.6 to 590.9 ps, but
two other budgets broke, so the copy now also gives each output the load at
which it departs 250 ps after the bank's registers (15.2 to 27.7 fF at SS)
and, at SS only, raises each clock-to-output delay so that the top's own
path from the pin is held to 700 ps. The fast view keeps its
clock-to-output delays, which would otherwise hide hold misses at the top.

With the C3 netlist the tree's first taps fed the north banks 34 ps late at
SS, and the clock stage stopped at its 30 ps limit. A feed's long wire
slows the tap that it loads, which the choice of taps did not see. Banks
still late after that choice are now fed from the root net and trimmed
with buffers (-2.9 to +14.7 ps at SS in r11b). The tree's double-spacing
rule also lay on ``ring_clk``'s port net, whose pin has neighbours one M7
track away, and the router left one spacing marker there in r11a. Port
nets are now routed at the default rule. In r11b the second global route
let the hold of some L2 fill inputs slip to -5.6 ps at FF, below the floor
for detailed routing, so the route stage repairs hold once more in that
case.

Results
-------

The following table compares r10 with both r11 runs. Top figures are from
its sign-off at SS for setup and FF for hold, and flat figures from
``make flat-timing``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r10
     - r11a
     - r11
   * - top setup, SS
     - -9.8 ps (6 endpoints)
     - +59.1 ps
     - +62.2 ps
   * - top hold, FF
     - +9.6 ps
     - +4.1 ps
     - +5.4 ps
   * - top router markers, DRC rules broken
     - 0, M4.W.3
     - 1 (rule spacing at ``ring_clk``), M4.W.3
     - 0, M4.W.3
   * - flat setup and hold
     - -26.5 ps SS, +8.7 ps FF
     - +42.2 ps SS, +8.7 ps FF
     - +56.5 ps SS, +7.8 ps FF
   * - bank input max, four contexts
     - 627 to 703 ps
     - 532 to 591 ps
     - 551 to 585 ps
   * - bank output max
     - 228 to 235 ps
     - 229 to 267 ps
     - 229 to 236 ps
   * - outside the banks
     - 469 to 548 ps
     - 408 to 710 ps
     - 395 to 595 ps
   * - top placed cells, cell area
     - 10,465, 1,432 um2
     - 9,217, 1,263 um2
     - 9,285, 1,268 um2
   * - top static drop, power
     - 1.63% VDD, 247.6 mW
     - 1.63% VDD, 247.4 mW
     - 1.63% VDD, 1.06% VSS, 247.5 mW
   * - bench
     - 1,575 lookups, sweeps of 250
     - 1,566, 251
     - 1,566, 251

The bank's database is that of r10, rebuilt, with the same figures: setup
+44.5 ps at SS, hold +6.6 ps at FF, 0.47% drop, 60.7 mW, mutants 29 of 30
and now 20 of 20 in control. The top's mutants are 29 of 30 and 17 of 20,
the survivors those that ``formal/README.rst`` argues equivalent.

Flat timing
-----------

Flat timing on both levels' sign-off folders passed in all four sessions
(SS and FF, ``func`` and ``shift``):

.. code-block:: text

   ok:   setup                    worst slack 56.5 ps at u_tlbi_engine.u_criterion_gate.u_icg/ENA
   ok:   hold                     worst slack 23.3 ps at u_l2_fill_pipe.stage1_data[129]$_DFF_P_/D
   ok:   u_bank_ne input max      584.7 ps at req_tag[12] from u_arbiter.fill_wait[1]$_SDFFE_PP0N_/QN, limit 620 ps
   ok:   u_bank_sw output max     235.7 ps at large_held, limit 250 ps
   ok:   u_bank_se outside        594.9 ps from rsp_hit to itlb_rsp_ppn[1]$_SDFF_PN0_/D, limit 700 ps
   ok:   u_bank_nw skew           18.8 ps (bank 360.5, top 341.7), limit 70 ps
   ok:   u_bank_nw insertion      mean 162.0 ps over 2621 sinks (from 145.2 to 193.4 ps), limits 150 to 300 ps
   FLAT TIMING PASS

In r11a the same check failed on ``large_held`` of the south banks (267.0
and 259.6 ps against 250) and on u_bank_sw's ``rsp_hit`` to
``itlb_rsp_attr[3]`` (709.6 ps against 700), which the output half of the
budget views then closed. Hold at FF, worst +7.8 ps at a scan input of the
top, and the bank inputs' minimum of +30.6 ps pass.

Open items
----------

The top's DRC breaks M4.W.3 at 5,465 places. ``make nested-drc-check``
finds all 6,904 marker edges of the 156 window reports over one of the 64
SRAM outlines, where the top's run draws the bank's supply via arrays
without the SRAMs' M4 pins, and the bank's own DRC passes. The row was
tried again with signoff 1.6d, as the machine's notes asked for every
``tool:`` row, with the same result as 1.6 in r10.

The hand-off manifest names commit 6f2405a with four tracked files changed:
the integration notes, the two pin tables written from the same databases
and ``runs/signoff.csv``, none of which is an input of a view.

Not checked
-----------

The antenna check is not applicable on ASAP7. The DRC deck ran on 156 of
the top's 780 windows, as sign-off samples them. The figure of a+252 for a
full sweep is derived in section 8 of the specification; the bench checks
the specification's 256 and measured 251.

.. image:: img/r11_top_final.png
   :width: 70%
