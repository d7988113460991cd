.. ============================================================================
.. r14_release.rst
.. Clean-checkout run of the spare base and ECO 1
.. ============================================================================

==============================================
r14 Clean-checkout run, spare base and ECO 1
==============================================

``make signoff`` ran in a fresh git worktree beside the project, so that
``lock`` ran inside it, with an empty build folder, from 07:17 to 11:36.
The first start at 7790d4e and two restarts stopped in the bank's slew ECO,
on DRT-1231 at ``rsp_ppn[9]``'s scan pin and then on the retry's own
faults, which commits fbc4e39, 0e19f46 and f9c0e20 fixed (the bank ECO now
routes every signal net again on its guides). The last start was at
f9c0e20, and the worktree was moved to 6aeb4b5 while the bank was in its
ECO stage. The commits in between change no input of a stage that had
run (the pending list, the ECO sign-off's layer list, the bank pin table
and the ECO bench), so no finished stage was rebuilt. After the run,
fixes of three own scripts (flat timing in shift mode, the nested DRC
check's file encoding and one floorplan case that hit a spare flop) were
copied in and their steps run again.

The following table gives the steps.

=================  ======  =========  ==============================================
Step               Exit    Time       Result
=================  ======  =========  ==============================================
bank_build         0       1,142 s    ECO stage and final views (earlier stages kept)
bank_signoff       0       602 s      SIGNOFF PASS stlb_bank, 28 checks, lock among them
top_build          0       4,573 s    bank views, top synthesis to GDS
top_signoff        1       1,245 s    SIGNOFF FAIL stlb: routing, slack; drc open
eco1_build         0       1,296 s    resynthesis, nets, ECO stage, final views
checks             0       619 s      floorplan rules with spares, X check, scan flushes, SLVT, pin order
eco1_signoff       1       934 s      SIGNOFF FAIL stlb_eco1: frozen, slack; drc open
flat_timing        1       76 s       FAIL at SS (sink spread, one output); FF passes
nested_drc         0       8 s        PASS on both tops, after the encoding fix
=================  ======  =========  ==============================================

Figures
-------

==============================  ==================  ==================  ==================
Figure                          stlb_bank           stlb (base)         stlb_eco1
==============================  ==================  ==================  ==================
verdict                         PASS                FAIL                FAIL
setup at SS                     +34.9 ps            +34.5 ps            +33.2 ps
hold at FF                      +4.9 ps             -3.2 ps             -3.1 ps
router markers                  0                   2 (M3 spacing)      0
DRC, judged                     0                   M4.W.3 3,893        M4.W.3 3,893
static drop                     0.48%               1.64%               1.64%
power at TT                     60.9 mW             248.3 mW            248.3 mW
placed cells, cell area         16,706, 2,448 um2   9,575, 1,314 um2    9,575, 1,314 um2
mutants, all and control        29/30, 20/20        29/30, 17/20        29/30, 17/20
==============================  ==================  ==================  ==================

ECO 1 took 21 spares, added, removed and moved no cell and rerouted 87
nets. Equivalence with the resynthesized patched RTL, clock tree, pins,
outline and base layers pass. One VIA67 of a clock net was redrawn, so the
frozen check of V6 and M7 fails. The ECO's route removed the base's two
markers.

The bank's DRC ran with the default draw and seeds 21 to 24
(``scripts/drc_windows.py``): 36, 35, 36, 36 and 35 windows of 169, 75
distinct together, with no judged marker. The four extra draws of the top
were not run. ``make checks-selftest`` caught every bad input, the five
spare cases among them. ``make handoff HANDOFF_BANK_RUN=r14
HANDOFF_TOP_RUN=r14`` wrote 32 views from the bank and the ECO'd top, the
spare table among them (476 bank spares, 272 top spares of which 20 drive a
load), and the read-back passed.

Every miss stands in ``signoff/pending`` with its figure and next step, so
release 1.3 is not reached: the base top misses hold by 3.2 ps and has two
router markers, the ECO'd top inherits the hold miss and changes one via
on M7, and flat timing misses at SS.
