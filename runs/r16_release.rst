.. ============================================================================
.. r16_release.rst
.. Run from the top's ECO stage with setup in every round and held wires
.. ============================================================================

==================================================================
r16 Top ECO rounds with setup, ECO 1 with held wires, from r15
==================================================================

``make signoff`` ran in a git worktree beside the project at commit
8e39c7b, with ``lock`` inside the sign-off runs, from 18:21 to 20:30.
Its build folder started as a copy of run r15's bank, bank views and top
(r15: commit 80cc3c8, clean worktree, empty build folder). The make stamps
hash every input of a stage, and found the bank and the top up to routing
unchanged, so those stages were not run again; the top's ECO stage, whose
script changed, and every later step ran. This is therefore not one
clean-checkout run at one commit. Against r15 each ECO round of the top
repairs setup as well as slew and hold, and ECO 1 holds the wires of every
net that it does not touch on M7 to M9.

The following table gives the steps.

=================  ======  =========  ===================================================
Step               Exit    Time       Result
=================  ======  =========  ===================================================
bank_build         0       1 s        every stage kept from r15
bank_signoff       0       1,012 s    SIGNOFF PASS stlb_bank, 28 checks, lock among them
top_build          0       3,439 s    top ECO stage (two rounds) and final stage
top_signoff        1       1,229 s    SIGNOFF FAIL stlb: electrical (one slew pin); drc open
eco1_build         0       1,318 s    resynthesis, nets, ECO stage with held wires, final
checks             0       653 s      floorplan rules with spares, X check, scan flushes, SLVT, pin order
eco1_signoff       1       1,074 s    SIGNOFF FAIL stlb_eco1: electrical, frozen; drc open
flat_timing        0       87 s       PASS, base top
eco1_flat_timing   0       89 s       PASS, ECO'd top
nested_drc         0       18 s       PASS on both tops
checks_selftest    0       353 s      every bad input caught
drc_draws          0       1,880 s    bank and ECO'd top draws, seeds 21 to 24
=================  ======  =========  ===================================================

``make handoff HANDOFF_BANK_RUN=r16 HANDOFF_TOP_RUN=r16`` wrote 32 views
from the bank and the ECO'd top, ``spares.csv`` among them (476 bank
spares, 272 top spares of which 20 drive a load), and the read-back passed
(56 items). ``make pin-tables`` wrote ``doc/pins`` from the same
databases.

Figures
-------

==============================  ==================  ==================  ==================
Figure                          stlb_bank           stlb (base)         stlb_eco1
==============================  ==================  ==================  ==================
verdict                         PASS                FAIL                FAIL
setup at SS                     +39.7 ps            +11.0 ps            +8.4 ps
hold at FF                      +1.3 ps             +6.8 ps             +7.6 ps
slew                            pass                1 pin, 341.9 ps     1 pin, 341.9 ps
router markers                  0                   0                   0
DRC, judged                     0                   M4.W.3 4,410        M4.W.3 4,410
static drop                     0.48%               1.64%               1.64%
power at TT                     61.0 mW             248.8 mW            248.8 mW
placed cells, cell area         16,706, 2,451 um2   9,344, 1,304 um2    9,344, 1,304 um2
mutants, all and control        29/30, 20/20        29/30, 17/20        29/30, 17/20
==============================  ==================  ==================  ==================

The top's ECO stage reported setup -2.0 ps at SS and hold -3.6 ps at FF
after its first round, and +4.4 ps and +8.1 ps after its second, with no
router marker. Its after-report also listed ``wire4647/Y`` at 341.9 ps
against 320 ps, a buffer of the second round's slew repair, which saw its
own new nets without parasitics; the rounds did not repeat on slew. Commit
after this run: the rounds also repeat on slew and capacitance misses (not
yet run in a full build).

ECO 1 took 21 spares and added, removed, resized and moved no cell. It
held 9,948 untouched nets, 789 of them with wires on M7 to M9, and none of
them changed there. Its own new net ``eco1_fill_disable_n`` took one VIA67
at 159.70, 40.72 um, so the frozen layers V6 and M7 fail. Tried first on
run r14's top (stage alone, 4 threads), the held wires put back the clock
via that r14 had redrawn, with no marker before or after, and the wires of
all 784 nets with shapes on M7 to M9 came out equal to the base's.

Flat timing passes in all four sessions of both tops. On the ECO'd top:
setup +39.3 ps at SS, hold +7.6 ps at FF, bank sink spread -21.5 to
+44.1 ps (limit 70 ps), bank outputs 228.1 to 240.8 ps (limit 250 ps).

DRC draws (``scripts/drc_windows.py``), the sign-off run's draw and seeds
21 to 24. Bank: 36, 35, 36, 36 and 35 windows of 169, 75 distinct, with no
judged marker. ECO'd top: 156, 154, 155, 152 and 156 windows of 780, 418
distinct, with M4.W.3 alone judged (4,410, 4,288, 4,633, 6,015 and 5,576
markers). ``make nested-drc-check`` places the markers of the sign-off
run's draw over SRAM outlines; it was not run on the seed draws.

The top layouts are in ``runs/img/r16_top_base_final.png`` and
``runs/img/r16_top_final.png``.
