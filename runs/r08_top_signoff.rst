.. ============================================================================
.. r08_top_signoff.rst
.. First complete sign-off run of the top
.. ============================================================================

==================================
r08 First complete top sign-off run
==================================

The top was taken from synthesis to GDS on the routed bank's views
(``make bank-views top-final``, flow at commit 1442130) and run through every check
(``signoff run signoff/stlb.toml --record``, 17 minutes). The verdict was
SIGNOFF FAIL with 22 checks passing. Bench, coverage, mutants, gate
simulation, equivalence, power, clocks, constraints and the levels check
(the bank's r07 run) passed.

A first routed top, with a 36 um spine and the banks balanced by the
clock-tree-path attributes of their views, had left 189 router markers in
the L2 fill bus pin fields and missed setup by 32.8 ps. The spine is now
48 um wide, and the banks are balanced by their mean register insertion,
which each view session writes beside its view. The feed buffers then put
every bank's registers 4 to 7 ps after the top's at SS after the tree.

The following table lists the failing checks with their figures.

.. list-table:: Failing checks of r08
   :header-rows: 1

   * - Check
     - Figure
     - Cause and next step
   * - routing
     - 39 markers, 6 shorts
     - All at the north and south die edges, where pins on M5 to M7 sit on
       the via stacks that the spine's M7 straps drop to the end rows. The
       floorplan now keeps pins 0.2 um clear of those straps; checked
       through placement, not yet routed.
   * - drc
     - 8 rules
     - The same edge geometry, one V6 spacing at (152.69, 252.88) and one
       M6 width at (216.45, 166.99).
   * - lvs
     - 1 item
     - The bank was an empty cell in the top's GDS. The final stage now
       merges the bank's GDS into the top's.
   * - crossings
     - 265 unlisted
     - The ring handshake had no ``[[crossing]]`` entries. They are now
       listed, and ``--only crossings`` passes on the same layout.
   * - slack
     - setup -27.3 ps (SS), hold -1.7 ps (FF)
     - Setup misses at four endpoints fed from the walker pins in the cycle
       a fill is offered (``tlbi_done``, ``walk_fill_ready``); hold at two
       scan inputs.
   * - electrical
     - 24 pins over 320 ps slew, worst 357.6 ps
     - The top has no slew repair on extracted parasitics yet, as the bank
       has.
   * - ir
     - 4.86% on VDD, 3.73% on VSS
     - Worst over ``u_bank_ne`` and ``u_bank_sw``, with 60.7 mW in each
       bank and one feed point for each rail every 50 um.

Timing passed at TT (setup +117.5 ps) and in shift mode (setup +616 ps at
SS). Clock latency was 327 ps and skew 84 ps at the top's registers, and
the power 247.7 mW, of which 242.9 mW is the four banks.

``make flat-timing`` on this run's folders and the bank's r07 folders gave
FLAT TIMING FAIL. The bank registers sat 10 to 17 ps after the top's at SS
and 11 to 17 ps at FF (limit 70 ps), and the bank outputs left within
231 to 241 ps at SS (limit 250 ps). Setup was -42.4 ps at ``tlbi_done`` at
SS and hold -1.7 ps at FF. The bank inputs were reached 667 to 743 ps after
the mean arrival at SS (budget 620 ps), on paths from ``fill_valid``,
whose clock comes about 45 ps late. One bank output took 702 ps outside
the bank (budget 700 ps). Measured from the bank's clock pin in place, the
insertion was 145 to 194 ps at SS (mean 162 ps), below the 150 ps floor
at its earliest sinks.

.. image:: img/r08_top_final.png
   :width: 70%
