.. ============================================================================
.. r15_release.rst
.. Clean-checkout run with the spare clock branch and the ECO rounds
.. ============================================================================

===============================================================
r15 Clean-checkout run, spare clock branch and top ECO rounds
===============================================================

``make signoff`` ran in a fresh git worktree beside the project at commit
80cc3c8, with an empty build folder and ``lock`` inside the sign-off runs,
from 15:48 to 18:33 (about 2 h 45 min). Against run r14 the commit hangs
the spare flops on a clock branch of their own (specification, section
16.1), repeats the top's ECO round while hold at FF misses its floor or a
router marker is left, draws the bank views' output load limits 20 ps
inside the 250 ps budget, and adds four further DRC draws of each level
as a step.

The following table gives the steps.

=================  ======  =========  ==================================================
Step               Exit    Time       Result
=================  ======  =========  ==================================================
bank_build         0       2,206 s    bank synthesis to GDS
bank_signoff       0       586 s      SIGNOFF PASS stlb_bank, 28 checks, lock among them
top_build          0       3,465 s    bank views, top synthesis to GDS, two ECO rounds
top_signoff        1       1,177 s    SIGNOFF FAIL stlb: slack, routing; drc open
eco1_build         0       1,273 s    resynthesis, nets, ECO stage, final views
checks             0       565 s      floorplan rules with spares, X check, scan flushes, SLVT, pin order
eco1_signoff       1       1,022 s    SIGNOFF FAIL stlb_eco1: slack; frozen and drc open
flat_timing        0       105 s      PASS, base top
eco1_flat_timing   0       106 s      PASS, ECO'd top
nested_drc         0       24 s       PASS on both tops
checks_selftest    0       350 s      every bad input caught
drc_draws          143     1,887 s    bank draws done; top draws stopped, see below
=================  ======  =========  ==================================================

Figures
-------

==============================  ==================  ==================  ==================
Figure                          stlb_bank           stlb (base)         stlb_eco1
==============================  ==================  ==================  ==================
verdict                         PASS                FAIL                FAIL
setup at SS                     +39.7 ps            -8.6 ps             -9.3 ps
hold at FF                      +1.3 ps             +8.9 ps             +8.8 ps
router markers                  0                   0                   0
DRC, judged                     0                   M4.W.3 4,592        M4.W.3 4,592
static drop                     0.48%               1.64%               1.64%
power at TT                     61.0 mW             248.8 mW            248.8 mW
placed cells, cell area         16,706, 2,451 um2   9,278, 1,299 um2    9,278, 1,299 um2
mutants, all and control        29/30, 20/20        29/30, 17/20        29/30, 17/20
==============================  ==================  ==================  ==================

The bank's own clock report gives the sinks at SS from 180.6 to 246.4 ps
about a mean of 202.1 ps (r14: up to 280.3 ps); the latest sinks are now
registers of the bank's select stage, no longer spare flops. Flat timing
passes in all four sessions of both tops: setup +29.6 ps at SS and hold
+7.6 ps at FF on the ECO'd top, bank sink spread -21.5 to +44.1 ps (limit
70 ps), bank outputs 228.1 to 240.7 ps (limit 250 ps).

The top's ECO stage ended its first round with no router marker and hold
at -3.6 ps at FF after extraction; its second round, of hold alone,
brought hold to +11.0 ps. Both pending rows of the base top (hold, router
markers) therefore failed as rows with nothing under them. The one miss is
setup at SS on ``scan_out[3]``, -8.6 ps at sign-off and -11.3 ps in the
stage's own report: the path from ``u_bank_ne/scan_out[1]`` runs through
``wire4393``, a BUFx2 of the first round's slew repair driving 26.8 fF
with a 180 ps edge. The second round did not repair setup.

ECO 1 took 21 spares, added, removed, resized and moved no cell, and
inherits the setup miss (-9.3 ps). Its route added a VIA67 to three nets
that it did not touch (``_1797_``, ``_2124_``, ``net1665``), so the frozen
layers V6 and M7 fail.

DRC draws: the bank's default draw and seeds 21 to 24 covered 36, 35, 36,
36 and 35 windows of 169, 75 distinct, with no judged marker. The top's
four draws (of ``stlb_eco1``) were stopped after 22 minutes to free the
machine for run r16 and give no figure.

Changes that followed, in commit 8e39c7b: each ECO round of the top
repairs setup as well and a further round follows while setup at SS is
negative; ECO 1 holds every untouched net's wires on M7 to M9 and the vias
up to them. The bank layout is in ``runs/img/r15_bank_final.png``.
