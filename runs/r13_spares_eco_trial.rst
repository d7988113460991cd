.. ============================================================================
.. r13_spares_eco_trial.rst
.. Spare cells in both levels and trials of ECO 1
.. ============================================================================

==============================================
r13 Spare cells and trials of ECO 1
==============================================

Run r13 built both levels with the spare clusters of specification
section 16 and the bank without its response valid output, in the working
folder at commit 2303275, and tried the ECO 1 stage first on the placed top
and then on the routed top. It decided three changes of the flow before the
release run r14. Its databases are not released.

Spare reach
-----------

The first placement of the bank put eight clusters down each channel at an
even pitch. The floorplan check found cells 30.0 to 31.9 um from the nearest
spare of a kind, in the 2.16 um gaps between stacked macros, where the
placer also puts logic (``_14657_`` at 49.0, 59.7 um, 30.7 um from a NOR2).
Nine clusters a channel, three of them level with the gaps, brought the
farthest cell to 29.3 um (a tie cell), inside the reach of 30 um. The top's
16 clusters gave 27.9 um at the first try.

=======================  =================  =================
Level                    first placement    final placement
=======================  =================  =================
bank, farthest (um)      31.9 (tie)         29.3 (tie)
top, farthest (um)       27.9 (tie)         27.9 (tie)
bank spare area          54.7 um2, 2.4% of 2,297 um2 placed
top spare area           31.3 um2, 3.0% of 1,032 um2 placed
=======================  =================  =================

Port register skew
------------------

The bank's sign-off (``--out build/signoff_dev/stlb_bank``) then failed the
clock check, which it had passed in r12::

    fail port_skew/func/SS/clk: 0.068237 ns (at most 0.05555),
      u_ctrl.c2_kind[2]$_DFF_P_/CLK at 0.302, mean 0.2338; 17 of 354 port registers over

The spare flops joined the root net before the tree, so the tree builder
clustered them with the registers near the channels and bands, and the
port registers of the strip ended on longer branches. Since commit 7790d4e
the spare flops leave the clock net before the tree is built and join the
nearest leaf of the ungated tree afterwards (``spares::hook_flops``), so
the tree is built as without them, and each spare flop still sits on an
ungated branch. The release run r14 shows the result.

ECO 1 on the placed top
-----------------------

The ECO stage, run on the placed top without routing, wired 23 spares. The
equivalence check against the resynthesized patched RTL failed on two of
1,572 registers::

    fail registers: 2 of 1572 registers' next states differ from the
      synthesised netlist: fill_valid, walk_fill_ready

The stage had masked the next state of both registers with the drop
condition. That equals the patched RTL in every reachable state, but not in
states where ``checking`` and ``offered`` are both set, which the check
compares too. The stage now feeds the one load of ``checking`` that reaches
only these two registers (``_7663_/A``) with ``checking`` gated by the bit,
which is the patched RTL's own function, and the check passed with 6 of 6
items on the next try.

ECO 1 on the routed top
-----------------------

The stage then ran on the routed and extracted top of this run. It found
its five taps by function, wired 21 spares (one flop, 20 gates, at most
26 um from their pins) and released 36 nets. The detailed router took
20.5 minutes and left no marker, from 142 at its first pass. Sign-off on the
result (``--only equiv,frozen,routing,electrical,slack,structure,placement``)
passed every check it ran, with 0 cells added, removed, resized or moved
and 90 nets rerouted. The timing report of the stage showed its new
register's ring crossing unconstrained (-114 ps), because the SDC finds the
crossings from the netlist and had been read before the edit. The stage now
reads it again, and the final stage's report gave setup +19.5 ps at SS and
hold +9.0 ps at FF, against +20.1 and +9.0 ps before the ECO.

The frozen check with every layer held gave the layers that change:

=========  ========  =========  ========
Layer      changes   Layer      changes
=========  ========  =========  ========
M1, V1     68, 68    M4, V4     57, 22
M2, V2     89, 81    M5, V5     22, 3
M3, V3     82, 57    M6         3
=========  ========  =========  ========

M7 to M9 and their vias do not change. M5 and M6 change only where the
router repaired neighbours of the new wires, a clock net among them
(``clk_port_regs``, one V5 via). ``signoff/stlb_eco1.toml`` holds V6 to M9
unchanged since commit 0deb6ed.

Not run
-------

Sign-off of the whole ECO'd top, its DRC, LVS, IR drop and gate-level
bench, and flat timing, which wait for the release run.
