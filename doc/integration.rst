.. ============================================================================
.. integration.rst
.. Integration notes of stlb for the core
.. ============================================================================

================================
Hexastyle-STLB integration notes
================================

1 Design
========

``stlb`` is a hardened block of 298.62 x 252.99 um in ASAP7 that holds four
instances of the bank ``stlb_bank`` and the spine logic between them. The
core places it as one macro, connects its ports to the micro-TLBs, the
walker, the L2 and the register ring, and feeds it from the core's M9 grid.
The block is not signed off. The views described here come from the
bank's run r07 and the top's run r08, and the open items of section 10
still apply to them.

Every view is built by ``make handoff`` from the final databases into
``build/handoff`` (section 11). Figures that rest on the SRAM's
typical-only timing view are estimates (section 9).

2 Outline and pins
==================

The outline is a rectangle with its origin at the south-west corner. All
signal pins lie on the north and south edges of the 48 um spine, between
x = 129.1 um and x = 169.4 um, on the vertical layers M5 and M7. The
complete list, with edge, layer, position and interface group of every
pin, is ``doc/pins/stlb.pins.csv``, written by ``scripts/pin_order.tcl``
from the top's final database. The interface groups take the segments of
the following table.

=================  =====  ======  ===================  ==========
Group              Edge   Pins    x range (um)         Layers
=================  =====  ======  ===================  ==========
``itlb``           north  129     131.100 to 137.244   M5
``l2_fill_out``    north  289     137.292 to 161.004   M5, M7
``dtlb``           north  129     161.292 to 169.356   M5, M7
``walk``           south  114     129.168 to 135.760   M5, M7
``core``           south  23      135.804 to 137.744   M5, M7
``l2_fill_in``     south  289     137.820 to 158.652   M5, M7
``ring``           south  20      161.808 to 163.024   M7
``tlbi``           south  112     163.788 to 169.116   M5
=================  =====  ======  ===================  ==========

The ``core`` group holds ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and
``scan_out``, and the ``ring`` group holds ``ring_clk``, ``ring_rst_n`` and
the ring data. The north pins face fetch and load-store, and the south pins
face the walker, the L2 and the ring.

The banks meet the spine in one pin order, given north to south in
``doc/pins/stlb_bank.pins.csv``. The west banks are placed R0 and the east
banks MY, so each bank pin keeps its height in both columns.
``make pin-order-check`` holds the placed banks of the top's final database
to that table.

3 Keep-outs and layers
======================

The abstract (``stlb.lef``) obstructs M1 to M9 over the whole outline, so
the core routes nothing across the block. Inside, the banks use M1 to M6,
and the top routes its signals on M2 to M7. M7 is the only signal layer
above the banks, where it is shared with sparse power straps. M8 and M9
carry power only. The 10.2 um channels between the north and south banks
of each side hold no cells and no rows.

The pins sit on the die edge, so the core's wires must reach them from
outside the outline on M5 and M7.

4 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V (TT). Its
supply pins are its M9 straps, 27 for each rail, 1.6 um wide at a pitch of
10.8 um, alternating between the rails every 5.4 um and running north to
south over the whole outline. The block's own M8 mesh and the straps down
to the banks hang from them. The abstract also shows the ends of the M8
straps as slivers 0.04 um wide on the east and west edges, which are not
meant for connection.

The core's grid must connect to the M9 straps at least at the feed points
that the drop analysis used: one for each rail every 50 um, 30 for each
rail, listed in ``flow/stlb/power_sources.toml``. VDD points stand at
x = 29.7, 72.9, 126.9, 170.1, 224.1 and 278.1 um, VSS points at x = 24.3,
78.3, 121.5, 175.5, 229.5 and 272.7 um, both at y = 25, 75, 125, 175 and
225 um.

The currents of the following table are the sign-off power of each run at
TT divided by 0.7 V. They use the testbench's sustained workload as
activity and 1.0 mW for each SRAM.

======================  ==========  ============  =====
Part                    Power (mW)  Current (mA)  Run
======================  ==========  ============  =====
one bank                60.7        86.7          r07
spine logic and tree    4.8         6.9           r08
whole block             247.7       353.8         r08
======================  ==========  ============  =====

The specification allows 3% of static drop on each rail, 1.0% inside a
bank and 2.0% at the top. The bank holds 0.52% (r07). The top drops 4.86%
on VDD and 3.73% on VSS with these feed points (r08), which is an open
item (section 10).

5 Clocks
========

The block has two clocks, as the following table shows. Each reaches a
clock tree of the block's own through a single port.

==============  ==================================  ==========  ==========  ================================
Clock           Source                              ``func``    ``shift``   Reaches
==============  ==================================  ==========  ==========  ================================
``clk``         core clock                          1.111 ns    10 ns       spine logic and the four banks
``ring_clk``    register ring clock                 4.0 ns      10 ns       ring node only
==============  ==================================  ==========  ==========  ================================

``ring_clk`` is asynchronous to ``clk``. The two meet only in the ring
node's four-phase handshake, each direction through a two-flop
synchronizer, so the core needs no phase relation between them and need
not time paths between them.

The port timing counts from the mean clock arrival at the top's own
registers, which is given in the following table from the views of each
corner (``stlb_CORNER.insertion``).

========  ===================  ========================
Corner    ``clk`` (ps)         ``ring_clk`` (ps)
========  ===================  ========================
SS        319.4                49.5
TT        241.0                37.4
FF        196.3                30.5
========  ===================  ========================

The Liberty views carry these latencies in their port arcs. The core's
tree should therefore reach the block's clock pins earlier than its own
registers by that latency, as the top's tree does for the banks.

6 Resets
========

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous inputs, active
low, each synchronized inside the block and then used as a synchronous
reset. A core reset therefore takes effect only while ``clk`` runs, and a
ring reset only while ``ring_clk`` runs. The specification defines each
reset alone and neither waits for the other, so they can be released in
either order.

A core reset is staged inside the block. The ready outputs fall 3 ``clk``
edges after ``rst_n`` falls, the logic behind the ports then enters reset,
and the banks one cycle later. After ``rst_n`` rises, the readies rise 5
edges later, once the last stage is released. The core must therefore see
the readies, not ``rst_n``, as the sign that the block accepts requests.
Lookups, fills and invalidations in progress are abandoned and get no
response, and transfers in the L2 fill pipe are lost. The ring keeps
forwarding packets, and an access during a core reset completes with an
error.

A ring reset resets only the ring node, which passes nothing while in
reset. The core side is unaffected. The interface specification (section
5) gives the exact windows at the ports.

7 Scan
======

The block has full scan in ten chains, each within one clock domain, as the
following table shows.

==========  ==================================================
Chain       Contents
==========  ==================================================
0 to 7      chain k runs through bank k/2, bank chain k mod 2
8           the top's ``clk`` flops
9           the top's ``ring_clk`` flops
==========  ==================================================

``scan_en`` is static. At 0 (mode ``func``) every scan flop takes its
functional input and every clock gate follows its enable. At 1 (mode
``shift``) the chains shift and every clock gate is open. Shift runs both
clocks at 10 ns, with ``rst_n`` and ``ring_rst_n`` held high. Each mode has
its own SDC in the hand-off (``stlb.func.sdc``, ``stlb.shift.sdc``).

8 Port budgets
==============

Each interface may use the share of the cycle in the following table
outside the block, for input and output alike. An input budget is the
latest arrival at the pin after the clock edge at the block's registers,
and an output budget is the time that the core may take after the pin to
its own register. The minimum is 0 ps for every port, so the core must
hold inputs past the edge and launch nothing earlier than its own edge.

======================  =======================================  ============  ============
Interface               Ports                                    Clock         Budget
======================  =======================================  ============  ============
lookup                  ``itlb_*``, ``dtlb_*``                   ``clk``       445 ps
walker fill             ``walk_fill_*``                          ``clk``       555 ps
invalidation            ``tlbi_*``                               ``clk``       610 ps
L2 fill bus             ``l2_fill_in_*``, ``l2_fill_out_*``      ``clk``       500 ps
register ring           ``ring_*`` data, scan chain 9            ``ring_clk``  2.0 ns
resets and scan         resets, ``scan_en``, chains 0 to 8       ``clk``       555.5 ps
======================  =======================================  ============  ============

The budgets assume the following of the core:

- Every input is driven by a cell as strong as ``BUFx2_ASAP7_75t_R`` at the
  pin, and every output sees at most 4 fF.
- The core's registers on these interfaces are clocked together with the
  block's registers, whose mean arrival section 5 gives. Any skew between
  the two comes out of the budget, beyond the uncertainty of 35 ps for
  setup and 8 ps for hold that the block already allows.
- The lookup response has no ready, because each micro-TLB reserves a slot
  for every miss that it sends.
- The resets are asynchronous. The block bounds their paths to its
  synchronizers to 1.111 ns and checks no hold, so the core may drive them
  from any register.

In shift mode every port has 4.0 ns of the 10 ns period outside. The
Liberty views (``stlb_ss.lib``, ``stlb_tt.lib``, ``stlb_ff.lib``) give the
port timing that these budgets leave inside the block, each written in a
session with its corner alone.

9 SRAM timing caveat
====================

The banks' 64 ``fakeram7_128x64`` macros have one typical timing view,
which serves every corner. Their paths carry a 10% derate at every corner,
and every figure that rests on them is an estimate. That includes the bank
port timing inside ``stlb_bank_*.lib`` and the block's own ``stlb_*.lib``.
Each Liberty view says so in the ``comment`` attribute of its header, and
the hand-off manifest repeats the note. The macro has no layout of its
own, so it stays an empty cell in both GDS files.

10 Open items
=============

Every item of ``signoff/pending`` is listed in the following table with
its figure. Each holds for the views of runs r07 and r08.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Figure
   * - routing
     - 39 router markers and 6 shorts at the north and south die edges, where pins sit on the via stacks of the spine's M7 straps (r08). The floorplan now keeps pins 0.2 um clear of those straps, checked through placement only.
   * - lvs
     - 5 shorts, the same die-edge shorts as routing (r08)
   * - drc
     - 8 rules (r08): M5, M6 and M7 spacing and bends at the same pins, one V6 spacing at (152.69, 252.88) and one M6 width at (216.45, 166.99)
   * - slack
     - setup -27.3 ps at SS at 4 endpoints fed from the walker pins in the offer cycle, hold -1.7 ps at FF at 2 scan inputs (r08)
   * - electrical
     - 24 pins over the 320 ps slew limit at SS, worst 357.6 ps (r08)
   * - ir
     - 4.86% on VDD and 3.73% on VSS against 2.0% (r08), worst over ``u_bank_ne`` and ``u_bank_sw``
   * - flat timing
     - setup -42.4 ps at SS and hold -1.7 ps at FF. Bank inputs are reached 667 to 743 ps after the mean arrival against 620 ps, one bank output takes 702 ps outside ``u_bank_se`` against 700 ps, and the bank insertion in place is 145 to 194 ps against a 150 ps floor (r07, r08).

11 Hand-off views
=================

``make handoff HANDOFF_BANK_RUN=r07 HANDOFF_TOP_RUN=r08`` writes the views
of the following table for each level into ``build/handoff/stlb_bank`` and
``build/handoff/stlb``, where ``LEVEL`` is ``stlb_bank`` or ``stlb``. The
run names are those of ``runs/index.rst`` and go into the manifest.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - File
     - Contents
     - Generator
   * - ``LEVEL.odb``, ``LEVEL.gds``
     - routed database and GDS, the top's GDS with the bank's layout merged
     - final stage (``flow/LEVEL/finish.tcl``, ``flow/stlb/merge_bank_gds.py``)
   * - ``LEVEL.lef``
     - abstract with pins, obstructions and supply pins
     - ``flow/stlb/bank_views.tcl`` (bank), ``scripts/handoff_top_views.tcl`` (top)
   * - ``LEVEL_ss.lib``, ``_tt``, ``_ff``
     - port timing at each corner, each written in a session of its own from an SDC read without ``set_driving_cell``
     - the same
   * - ``LEVEL_ss.insertion``, ``_tt``, ``_ff``
     - mean clock arrival at the level's own registers
     - the same
   * - ``LEVEL.v``
     - netlist, the top's with the banks as instances of ``stlb_bank``
     - final stage
   * - ``stlb_flat.v``
     - the top and its banks in one flat netlist
     - ``scripts/handoff_flat_netlist.tcl``
   * - ``LEVEL.SS.spef``, ``.TT``, ``.FF``
     - extracted parasitics at sign-off's corners
     - final stage
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - each mode's constraints as applied to the final netlist
     - ``scripts/handoff_sdc.tcl``

The hierarchical netlist is ``stlb.v`` with ``stlb_bank.v``. ASAP7 has one
set of extraction rules, which sign-off uses at each of its corners, so
the three SPEF files of a level come from one extraction and are equal.
The bank's SPEF is read for each instance with ``read_spef -path``.
``build/handoff/MANIFEST`` lists every file with its size, hash, run and
generator, the commit and whether the tree was clean.

The target then reads every view back and writes
``build/handoff/readback.txt``. It links each netlist in OpenROAD on the
LEF views (the top on the bank's abstract, and the hierarchical set and
the flat netlist with the banks' contents), compares each abstract's pins
and directions with the netlist's ports, and times each netlist in
OpenSTA with its SPEF and SDC at SS, TT and FF in ``func`` and at SS in
``shift``. Each level's Liberty is instantiated from its netlist's port
list and timed, and both GDS files are opened in KLayout. The TT and FF
corners in shift mode, the GDS against the LEF, and the flat netlist in
timing are not read back.

The hand-off SDC names the registers that the port budgets count from, as
the level's own SDC found them on the extracted clock tree. The read-back
then gives the sign-off figures of r08 (setup -27.3 ps at SS, hold -1.7 ps
at FF) and of r07 (setup +44.5 ps at SS, hold within 1 ps of +6.6 ps).

12 Rebuilding the views
=======================

Every view can be rebuilt from a clean checkout with the make targets of
the following table, in that order. The times are the wall times of the
runs that made r07 and r08, from each build's ``logs/run_times.txt``,
on the thread counts set in the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Target
     - Stages
     - Time
   * - ``make bank-final``
     - bank synthesis 41 s, floorplan 54 s, global placement 149 s, placement 68 s, clock tree 144 s, routing 45 min, slew ECO 27 min, final stage 137 s
     - about 81 min
   * - ``make bank-views``
     - bank abstract and Liberty at SS, FF and TT
     - about 100 s
   * - ``make top-final``
     - top synthesis 18 s, floorplan 62 s, placement 71 s, clock tree 156 s, routing 59 min, final stage 183 s
     - about 67 min
   * - ``make bank-power-sources top-power-sources``
     - feed points of both levels' drop analysis
     - about 2 min
   * - ``signoff run signoff/stlb_bank.toml``, then ``signoff/stlb.toml``
     - sign-off of the bank, then of the top
     - 11 and 17 min
   * - ``make pin-tables``, ``make pin-order-check``
     - the pin tables of section 2 (committed) and the banks' order against them
     - a few seconds
   * - ``make handoff HANDOFF_BANK_RUN=... HANDOFF_TOP_RUN=...``
     - every view of section 11, the manifest and the read-back
     - about 12 min

``make signoff`` runs the first four targets, both sign-off runs and the
project's own checks in one go.
