.. ============================================================================
.. r17_release.rst
.. Release run with the fill disable in the RTL and three RTL faults mended
.. ============================================================================

===========================================================================
r17 Release 1.3 run: fill disable in the RTL, WAYS, flag watch, ring re-arm
===========================================================================

``make signoff`` ran in a git worktree beside the project at commit
27a0e95, from an empty build folder, with ``lock`` inside the sign-off
runs. The top carries the ``CONTROL[1]`` fill disable in its RTL, passes
``WAYS`` to its banks, watches ``large_held`` in a+2 and a+3 only and
re-arms its ring registers after 15 quiet cycles. The bank's RTL and flow
are those of r15 and r16.

The bank's sign-off in that run failed its design check, because the
bench counted the top's ``WAYS`` override on the bank as the bench
changing the design, and its gate-level runs could not build the override
against the bank's netlist. Commit 300f5dd gives the bank's bench a copy
of the top without the override. The worktree was moved to 300f5dd while
the top was being built (that commit changes no flow input), and the
bank's sign-off was run again there by hand. So the bank's verdict comes
from 300f5dd and every other step from 27a0e95. The top's sign-off started
while the bank's second run was finishing, and its levels check read the
bank's failing report.

The following table gives the steps of ``make signoff``.

=================  ======  =========  ===================================================
Step               Exit    Time       Result
=================  ======  =========  ===================================================
bank_build         0       4,642 s    bank to GDS, ECO stage and final stage
bank_signoff       1       616 s      SIGNOFF FAIL stlb_bank: design, gatesim, power, ir, mutants (the override)
top_build          0       7,926 s    top to GDS, two ECO rounds and final stage
checks             0       675 s      floorplan rules with spares, X check, scan flushes, SLVT, pin order
top_signoff        1       1,940 s    SIGNOFF FAIL stlb: gatesim, levels; drc open
flat_timing        0       155 s      PASS in all four sessions
nested_drc         0       23 s       PASS
checks_selftest    0       719 s      every bad input caught
drc_draws          0       3,825 s    bank and top draws, seeds 21 to 24
=================  ======  =========  ===================================================

The bank's sign-off at 300f5dd took 1,533 s and gave SIGNOFF FAIL with
27 checks passing and gatesim failing. The machine also ran a trial of
the same bank and top in the project's own build folder and the function
runs of the testbench, so the stage times are longer than in r15.

Figures
-------

==============================  ==================  ==================
Figure                          stlb_bank           stlb
==============================  ==================  ==================
verdict                         FAIL (gatesim)      FAIL (gatesim, levels)
setup at SS                     +39.7 ps            +36.7 ps
hold at FF                      +1.3 ps             +8.3 ps
slew and capacitance            pass                pass
router markers                  0                   0
DRC, judged                     0                   M4.W.3 4,784 (tool row)
static drop                     0.48%               1.64%
power at TT                     61.0 mW             249.5 mW
placed cells, cell area         16,706, 2,451 um2   9,126, 1,326 um2
mutants, all and control        29/30, 19/20        29/30, 17/20
==============================  ==================  ==================

The top's ECO stage gave setup +10.3 ps at SS and hold -3.9 ps at FF with
one slew miss after its first round, and +10.7 ps, +8.5 ps and no miss
after its second. The slew miss of r16 is gone, because a round now also
repeats on slew and capacitance misses.

Flat timing passed at SS and FF in both modes. At SS in ``func`` the
worst setup slack was +17.1 ps, the banks' sink spread -21.5 to +44.2 ps
(limit 70 ps), bank inputs up to 604.2 ps (limit 620 ps) and outputs up to
234.7 ps (limit 250 ps).

The DRC draws covered 75 of the bank's 169 windows with no judged marker,
and 417 of the top's 780 windows with M4.W.3 alone (4,288 to 6,015 markers
a draw), every marker of the sign-off draw over an SRAM outline by
``make nested-drc-check``.

Miss
----

Both sign-off runs fail gatesim in one run, ``+test=fill_order`` with
Verilator's random initial values and seed 2 (``+verilator+rand+reset+2
+verilator+seed+2``), at the synthesized and at the final netlist: at
cycle 24,289 a lookup of VPN 8a793c37b that the model expects to hit
misses. The RTL bench fails the same run, and passes with the default
seed. The same run passed at cb2dbea, before the new ways test was put at
the start of ``fill_order``. The fault is the bench's: its back-to-back
fill case did not clear the set that it fills (``runs/r18_release.rst``). The top's levels check fails because it reads the
bank's failing report.

Not run
-------

No ECO 1 stage, since the fill disable is in the RTL. The hand-off and
pin tables were made from this run's databases after it.
