===============================
Hexastyle-STLB specification
===============================

1 Function
==========

Hexastyle-STLB is the shared second-level TLB of one application core. It
holds 4,096 translations of 4 KB pages, tagged with ASID, VMID and
translation regime, in four set-interleaved banks of 128 sets by eight ways.
The walker splinters larger pages into 4 KB entries, and each entry keeps the
size of the page it came from. An invalidation uses that size to remove all
splinters of a large page together.

The design is built in ASAP7 at 900 MHz as two levels. The top level ``stlb``
holds two lookup ports, the walker fill port, the arbiter, the invalidation
engine, the register ring node and the pass-through of the L2 fill bus to the
L1 data cache. The bank ``stlb_bank`` is a hardened partition that is placed
four times (``u_bank_nw``, ``u_bank_ne``, ``u_bank_sw``, ``u_bank_se``, with
``bank_index`` 0 to 3 in that order). Each bank keeps its tags and data in
``fakeram7_128x64`` macros (one tag and one data macro for each way) and its
valid bits and pseudo-LRU state in flops, as the first-level TLB of the
reference data cache with first-level TLB does with ``dtlb_valids``.

The parameter ``WAYS`` (default 8) sets the ways per bank. Values from 6 to 8
are accepted, and the entry count (4 x 128 x ``WAYS``) and macro count
(8 x ``WAYS``) follow it. Elaboration stops for any other value, because a
generate branch then instantiates the undefined module
``stlb_ways_out_of_range``. The figures below are given for 8 ways.

The ports and registers are specified in the interface specification, which
also gives the outcome of each collision at the ports.

2 Addressing and entry format
=============================

The virtual page number (VPN) is 36 bits and the physical page number (PPN)
32 bits. The VPN is split as the following table shows.

=============  ==========  =====================================
Field          VPN bits    Use
=============  ==========  =====================================
bank           1:0         selects one of the four banks
set            8:2         selects one of 128 sets in the bank
tag            35:9        stored in the tag macro (27 bits)
=============  ==========  =====================================

A bank rebuilds the full VPN of an entry as {tag, set, ``bank_index``}.
Each entry covers one 4 KB page. Its splintered size code is 0 for 4 KB,
1 for 2 MB (512 pages) and 2 for 1 GB. Codes 3 to 7 are reserved and are
treated as 1 GB, which can only widen what an invalidation removes.

The tag word of a way is laid out as follows (``rtl/stlb_pkg.sv``).

==========  ======================================================
Bits        Field
==========  ======================================================
26:0        virtual tag, VPN[35:9]
42:27       ASID
58:43       VMID
59          global
61:60       regime
62          parity over bits 31:0
63          parity over bits 61:32
==========  ======================================================

The data word of a way is laid out as follows.

==========  ======================================================
Bits        Field
==========  ======================================================
31:0        PPN
37:32       attributes
40:38       splintered size
41          parity over bits 40:0
63:42       spare, written 0 and never read
==========  ======================================================

Parity is even, and a parity bit is the exclusive OR of the bits it covers. A lookup hits a way when the way is valid, its tag equals VPN[35:9],
its regime and VMID equal the request's, and it is global or its ASID equals
the request's.

3 Lookup pipeline
=================

Each bank does one access in each cycle, called its slot. A slot holds a
lookup, a fill probe, a fill write or a sweep read. A slot is numbered by the
cycle in which its request is at the bank pins, which is cycle C1 for a
lookup. All banks have the same latency, which keeps the responses of each
port in request order.

The lookup pipeline is shown in the following table. C0 is the cycle in which
``req_valid`` and ``req_ready`` of the port are both high.

=====  =========  ===================  ==========================================================
Cycle  Bank pins  Place                Work
=====  =========  ===================  ==========================================================
C0                north end of spine   request written into the port's skid buffer
C1     t          spine                arbitration for each bank, flight to the bank pins, bank input register
C2     t+1        bank                 address to the 16 macros, valid and pseudo-LRU rows read from flops, open invalidation captured
C3     t+2        bank                 macro read, compare and tag parity in each way, 4:1 way select in each channel
C4     t+3        bank                 2:1 select, data parity, multiple-hit check, invalidation filter, bank output register
C5     t+4        spine                response at the bank pins, flight to the north end, port merge, response register
C6                port                 ``rsp_valid``
=====  =========  ===================  ==========================================================

The uncontended latency is therefore 6 cycles against the specification's
limit of 7, for all banks. The seventh cycle is held in reserve. If placed
timing shows that the flight to the south banks cannot close, one register is
added on the C1 or the C5 flight for all four banks alike. This keeps the
order of responses and makes the latency 7. The interface specification and
this section are changed to the new figure, and the completion rule of
section 5.6 counts the added register.

4 Fills
=======

4.1 Fill port
-------------

The walker fill port has a one-entry buffer and a registered ready. An
offered fill (``walk_fill_valid`` high) is compared with the open
invalidation from the cycle it is offered. A fill that matches it is accepted
and dropped at the port and takes no bank slot. Any other fill is held in the
buffer until the arbiter grants its probe.

4.2 Probe and write
-------------------

A fill costs two slots of its bank. The probe (``OP_PROBE`` at the bank pins
in slot t) reads the set like a lookup and chooses the way. The choice is, in
order:

1. the way that a lookup with the fill's key would hit (VPN, ASID, VMID and
   regime, with the stored global bit), which keeps a key from being held
   twice,
2. else the lowest-numbered invalid way,
3. else the pseudo-LRU victim of the set.

The bank writes the tag and data macros of that way itself in slot t+2, sets
its valid bit and updates the pseudo-LRU row. A fill with a size other than 0
also sets the bank's ``large_held`` flag. The arbiter presents no request to
that bank in slot t+2 and no other probe to it in slots t+1 and t+2, so
probes to one bank are at least 3 cycles apart.

The pseudo-LRU state of a set is a binary tree of seven node bits. Node 0
is the root, nodes 1 and 2 split the lower (ways 0 to 3) and upper (ways 4
to 7) halves, and nodes 3 to 6 each pick one way of the pairs (0, 1),
(2, 3), (4, 5) and (6, 7). A node bit of 0 points at its lower branch. The
victim is found by following the node bits from the root. An access to way
w sets every node on the path of w to point away from w:

* node 0 becomes the inverse of w[2],
* node 1 + w[2] becomes the inverse of w[1],
* node 3 + w[2:1] becomes the inverse of w[0].

A reset clears every row to 0, which makes way 0 the victim, and
invalidate-all leaves the rows as they are. A row is updated, in slot order,
by every fill write and by every lookup that hits in the bank. A lookup that
is filtered or in error does not update it. A lookup while ``CONTROL[0]``
disables lookups reads the bank as usual and updates the row when it would
have hit. With fewer than eight ways the nodes whose
upper branch holds no way read as 0, so an absent way is never the victim.

4.3 Forwarding
--------------

A lookup in slot t+1 to the same set reads the macros before the write. The
bank gives it the new entry from its forwarding register instead, as the
reference data cache with first-level TLB forwards a just-written row
(``forward_data1``). A lookup in slot t+3 or later reads the written macros.
A lookup in slot t-1 or earlier does not see the fill.

4.4 Two fills
-------------

Because probes to one bank are 3 or more cycles apart, a second probe to the
same set reads the macros after the first fill's write. Two fills with the
same key therefore use the same way, and the later fill's fields remain.
Fills leave the fill port in the order in which they were accepted.

4.5 Drop rule
-------------

A fill is compared with the open invalidation (``tlbi_match`` on the fill's
fields) in each cycle from the cycle it is offered to the cycle of its
write. A match sets a drop bit that the fill keeps. A dropped fill is not
written and sets no valid bit, no pseudo-LRU state and no ``large_held``.
Because the criterion is static while an invalidation is open, a fill that
does not match it in the first cycle in which both are present cannot match
it later.

4.6 Walker rule
---------------

The walker must discard a walk that is in progress when an invalidation is
accepted (``tlbi_req_valid`` and ``tlbi_req_ready`` high), unless that walk's
fill is already offered. An offered fill is held, with its fields unchanged,
until it is accepted. This rule is specified for the walker, because a walk
that read the page table before the invalidation could otherwise offer a
stale fill after ``tlbi_done``.

5 Invalidation
==============

5.1 Kinds
---------

The invalidation port takes one request at a time (kind, ``vpn``,
``last_vpn``, ``asid``, ``vmid``, ``regime``). An entry matches a request as
the function ``tlbi_match`` in ``rtl/stlb_pkg.sv`` defines, and the
following table gives its rule for each kind. "Space" means that the entry's
regime and VMID equal the request's.

=====  ========  =======================================================================
Kind   Name      An entry matches when
=====  ========  =======================================================================
0      all       always
1      VMID      space
2      ASID      space, the entry is not global and its ASID equals the request's
3      address   space, global or ASID equal, and the entry's page contains ``vpn``
4      range     space, global or ASID equal, and the entry's page overlaps ``vpn`` to ``last_vpn`` (inclusive)
5-7    reserved  always, handled as kind 0
=====  ========  =======================================================================

5.2 Page of an entry
--------------------

The page of an entry is its VPN masked by its splintered size
(``page_mask``). Size 0 keeps all 36 bits, size 1 clears VPN[8:0] and sizes
2 to 7 clear VPN[17:0]. An address request therefore removes all splinters
of the large page that contains it, and a range request removes all
splinters of the pages that overlap the range.

5.3 One set or a sweep
----------------------

Kind 0 (and 5 to 7) clears all valid flops of the four banks in one cycle
through the one-cycle ``tlbi_clear_all`` pulse, which also clears the
``large_held`` flags. This is the one-cycle invalidate-all of the reference
data cache with first-level TLB (``doall``).

An address request reads only the one set of its VPN in the VPN's bank when
that bank's ``large_held`` is clear, and other banks with ``large_held``
clear do nothing. A bank with ``large_held`` set sweeps all 128 of its
sets, because a splinter of the page can sit in any set of any bank. VMID,
ASID and range requests sweep all 128 sets of all four banks.

5.4 Sweep
---------

A sweep read (``OP_SWEEP``) reads the tag and data macros of all ways of one
set. Two cycles after the read, the bank clears the valid bits of the ways
that match, and it skips a way that a fill wrote in between, because that
way now holds a new entry that the read did not see.

The four banks sweep in parallel at a pace of at least one set every 1.85
cycles in each bank, and 128 sets take at most 237 cycles. A sweep may use
any slot of its bank that no lookup or probe takes. A bank whose sweep has
fallen behind the pace takes the next slot for the sweep ahead of lookups and
probes. The reserved write slot of a fill is not available to the sweep.

5.5 Lookups during an invalidation
----------------------------------

A lookup captures in C2, when it reads its set, whether an invalidation is
open. If one is, the lookup compares at C4 the hit way with the criterion
(``tlbi_match`` with the lookup's VPN and the way's stored size, global bit,
ASID, VMID and regime), and a hit on a matching entry returns a miss. This
covers the cycles between a sweep read and its clear, and the lookups that
read a set before the sweep reaches it.

5.6 Completion
--------------

``tlbi_done`` is a one-cycle pulse. It is raised in the first cycle in which
all of the following hold:

1. the sweep is over, with all clears done (for kind 0 the one-cycle clear,
   for a one-set address its one read and clear),
2. each lookup that read a set before the last valid clear has presented its
   response at its port, which counts any register added on the C5 flight
   under section 3,
3. each fill accepted before the invalidation opened has been written or
   dropped,
4. no offered fill that matches the invalidation is left undropped at the
   fill port.

Fills that are offered while the invalidation is open and match it are
accepted and dropped at the port, and condition 4 holds completion until
they are. Fills accepted while the invalidation is open that do not match it
do not delay completion, and a steady stream of unrelated fills cannot hold
off ``tlbi_done``. A full sweep takes about 245 cycles from acceptance to
``tlbi_done`` (section 8), within the specification's 256.

6 Error handling
================

Each way checks its tag parity beside its compare in C3. A set in which more
than one way matches the lookup, or in which a matching way has a tag parity
error, returns a miss with ``error`` set and clears the valid bits of those
ways. The data parity is checked at C4 after the one-hot select. A corrupted
second hit is caught before the select and cannot merge into a result, and a
data parity error on the hit way has the same outcome. A response with
``error`` set carries ``hit`` 0 and all other fields 0.

Error responses are counted in the ``ERRORS`` ring register. Because a fill
reuses the way of a present key (section 4.2), two matching ways arise only
from a fault, or from a global fill beside non-global entries of the same
VPN for other ASIDs (interface specification, section 6, case 8).

7 Arbitration and ordering
==========================

In each cycle the slot of each bank has at most one owner. The owners are
ranked as the following table shows.

====  ========================  =====================================================
Rank  Owner                     Note
====  ========================  =====================================================
1     fill write                slot t+2 after a probe, presented as no request
2     sweep read behind pace    falls behind one set every 1.85 cycles
3     lookups and fill probes   itlb, dtlb and the fill buffer, order among them free
4     sweep read ahead of pace  uses an otherwise idle slot
====  ========================  =====================================================

Lookups from the two ports to different banks proceed in the same cycle. Two
requests to the same bank meet in rank 3, and one waits. The order among the
two ports and the fill probe is free, but the arbiter must not starve any of
them. A held fill keeps ``walk_fill_ready`` low and back-pressures the
walker.

The following outcomes are fixed: the responses of one port come in request
order, the uncontended latency is 6 cycles for all banks, a fill that is not
dropped is seen by later lookups as section 4.3 states, the guarantees
of an invalidation hold, and an error always returns a miss with ``error``.
The following orders are free: which request waits when two meet at one
bank, the order of responses of different ports, the pseudo-LRU victim
when lookups and a probe to one set meet within four cycles,
whether a sweep runs ahead of its pace, and the exact cycle of
``tlbi_done`` within its bound. The interface specification gives the
outcome of each collision at the ports.

8 Throughput
============

Throughput is set by the bank slots. The slot budget during a sweep, which is
the worst case because the workload sends ASID and VMID invalidations back to
back, is derived in the following table.

=================================  ===========================================  =================
Item                               Derivation                                   Value (a cycle)
=================================  ===========================================  =================
slots                              4 banks, one slot each                       4
sweep                              4 / 1.85                                     2.16
left for lookups and fills         4 - 2.16                                     1.84
lookups, target                                                                 1.5
fills at the walker's limit        0.08 fills x 2 slots                         0.16
demand                             1.5 + 0.16                                   1.66
spare                              1.84 - 1.66                                  0.18
fill rate that still fits          (1.84 - 1.5) / 2                             0.17
=================================  ===========================================  =================

Both throughput targets hold when the miss ratio is at most 5% and the
walker's fill rate is at most 0.08 fills a cycle. At 1.5 lookups a cycle a 5%
miss ratio gives 0.075 fills a cycle, inside that rate. With those figures
1.5 lookups a cycle and their fills need 1.66 of the 1.84 slots a cycle that
the sweep leaves, and the sweep keeps its pace of one set every 1.85 cycles
because it outranks lookups and probes when it falls behind.

A sweep then takes 128 x 1.85 = 237 cycles of reads, plus about 3 cycles
from acceptance to the first read, 2 cycles to the last clear and 4 cycles
until the last lookup that read before it has responded, which is about
245 cycles against the specification's 256.

Each bank is then busy in about 96% of its slots, and two in-order ports meet
at one bank in one pair of requests out of four. The spare of 0.18 slots a
cycle must absorb those waits. The workload run of the testbench
(``+test=workload``) therefore measures the rate and the sweep time together
under these conditions. Without a sweep the rate is limited by the ports
and their bank conflicts to about 1.75 lookups a cycle.

9 Clocks, resets and modes
==========================

9.1 Clocks and modes
--------------------

The design has two clocks and two modes, named as in the constraints and the
sign-off limits. The following table gives their periods.

=============  ============================  ================  ==============
Clock          Period in ``func``            Period in shift   Reaches
=============  ============================  ================  ==============
``clk``        1.111 ns                      10 ns             top and banks
``ring_clk``   4.0 ns, asynchronous          10 ns             ring node only
=============  ============================  ================  ==============

The mode ``func`` has ``scan_en`` at 0 and the mode ``shift`` has ``scan_en``
at 1. Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
on-chip variation and an uncertainty of 35 ps for setup and 8 ps for hold.
The ring node crosses to ``clk`` through a four-phase request and
acknowledge handshake, each direction through an ``stlb_sync`` synchronizer.
The data registers of the L2 fill pipe are clock-gated by valid through
``stlb_clock_gate``, and each clock gate has its test enable on
``scan_en``.

9.2 Resets
----------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous inputs, active
low. Each is synchronized in an ``stlb_reset_sync`` (two flops through
``stlb_sync``) and used as a synchronous reset, because no ASAP7 scan flop has
an asynchronous reset. The core reset is staged as the following table
shows.

==============  =========================================  ==================================================
Copy            Taken from                                 Resets
==============  =========================================  ==================================================
first           synchronizer output                        ready flops of the ports
second          first copy, one register later             logic behind the ports (skid buffers, fill buffer, arbiter, engine, ring registers, L2 pipe valid)
bank            second copy, one register later            each bank's ``rst_n``
==============  =========================================  ==================================================

A ready therefore falls no later than the logic behind it enters reset, and
rises only after the last copy is released. No port accepts a transfer
while the logic behind it is in reset. The response valid flops and the
``tlbi_done`` flop must fall no later than the ready flops, to avoid a
response or completion from a port that is not ready.

A core reset alone resets the top's ``clk`` logic, the banks (valid
bits, pseudo-LRU rows and ``large_held`` flags) and the ring registers. It
abandons the lookups, fills and invalidation in progress, and transfers in
the L2 fill pipe are lost. The ring node keeps forwarding packets, and an
access that it consumes while the core reset is active completes with an
error and changes no register.

A ring reset alone resets only the ring node. The node passes nothing while
it is in reset and drops any packet in progress. A write whose handshake is
in progress may or may not take effect. The core side is unaffected.

The reset behaviour seen at the ports, with the timing rule that the
testbench checks, is given in the interface specification.

9.3 Register ring
-----------------

The ring node takes packets of three bytes on ``ring_clk``, forwards those
meant for other nodes and performs the accesses meant for it in the ``clk``
domain. The packet format and the register map are given in the interface
specification.

10 Scan
=======

The design uses full scan, and the flow stitches the chains. Each chain stays
within one clock domain. The bank has two chains (``scan_in[1:0]``,
``scan_out[1:0]``) in the ``clk`` domain, and its ``scan_out`` is tied low in
the RTL. The top has ten chains, which the following table lists.

==========  ===================================================
Chain       Contents
==========  ===================================================
0 to 7      chain k is bank k/2, chain k mod 2, through the top's ports
8           the top's ``clk`` flops
9           the top's ``ring_clk`` flops
==========  ===================================================

In the RTL the top connects ``scan_in[2b+c]`` to ``scan_in[c]`` of bank b and
``scan_out[c]`` of bank b to ``scan_out[2b+c]``, and ties ``scan_out[8]`` and
``scan_out[9]`` low. ``scan_en`` goes to the test enable of each clock gate and to
the four banks. Shift runs both clocks at 10 ns.

11 Floorplan and clocking
=========================

11.1 Top
--------

The top is a rectangle of about 290 x 264 um with a north-south spine for its
logic. The banks sit at its corners as the following table shows. The east
banks are mirrored, so each bank pin keeps its height and both sides meet the
spine in one pin order.

==============  ============  ==========  ===========
Instance        Corner        Bank        Orientation
==============  ============  ==========  ===========
``u_bank_nw``   north-west    0           R0
``u_bank_ne``   north-east    1           MY
``u_bank_sw``   south-west    2           R0
``u_bank_se``   south-east    3           MY
==============  ============  ==========  ===========

The north and south banks of a side are 10 um apart (12 um at most), with
nothing placed in that channel. The spine is about 36 um wide (section 13.4).
The lookup ports and the L2 fill bus output sit on the north edge of the
spine, and the walker, invalidation, ring, scan, clock and reset ports and
the L2 fill bus input on its south edge. The arbiter and the invalidation
engine sit at the middle of the spine between the bank pin fields. The L2 fill
bus runs the spine from south to north, with its two register stages at about
one third and two thirds of the height.

11.2 Bank
---------

The bank is about 127 um square. Its 16 macros stand in four columns of four,
and the pin edges of each pair of columns face a 16 um logic channel. The
west channel serves ways 0 to 3 (tags in the MY column, data in the R0
column) and the east channel ways 4 to 7. With 6 or 7 ways the columns hold
three or four macros. A 24 um strip along the spine edge holds the port
registers, the control and the pseudo-LRU array, and the valid arrays sit in
bands above and below the channels. Each macro keeps a halo on its pin edge
with room for about five hold buffers for each macro input, because the
macro inputs need hold repair at FF.

The bank pins are on M4 and M6, in one field centred on the spine edge. In
the bank's own view all pins are on its east edge, which faces the spine in
R0 and, mirrored, in MY.

11.3 Clock tree
---------------

Each bank has a clock tree from its ``clk`` pin to its registers and
macro clock pins, with an insertion delay of 150 to 300 ps at SS and 80 to
200 ps at FF. The top's tree treats each bank clock pin as a sink that is
balanced against that bank's internal insertion delay. The edge then reaches
the bank's sinks at the same time as the top's registers. Times in the
bank port budgets (section 13.3) are measured from that common mean arrival.

12 Power grid
=============

The bank uses M1 to M6. It has M1 and M2 rails on the cell rows, M5 and M6
straps, and an M5 grid over each SRAM's M4 supply pins, and its supply pins
are its M6 straps. The top routes signals up to M7, the only layer free above
the banks, and keeps M8 and M9 for power. Its M7 straps are sparse, to leave
M7 tracks for signals over the banks. Their pitch and positions over a
bank are fixed in the top's power-grid script and are symmetric about the
bank's north-south centre line, and an R0 and an MY bank meet the same
straps.

The specification's static IR drop of 3% per rail is shared as 1.0% inside
the bank and 2.0% at the top, both at 1.0 mW for each SRAM macro, because the
drops of the two levels add. The bank's analysis is fed only where the
top's M7 straps cross its M6 straps. The drop along M6 from a crossing to a
macro is then counted in the bank's share. The top is fed at points
on M9 every 50 um for each rail, as from the core's grid. The top's analysis
loads each bank with that bank's full power from the bank's analysis, which is
16 mW of SRAMs plus its cells and its clock tree.

13 Budgets
==========

13.1 Cycle
----------

The usable cycle is 1,111 ps less 35 ps of setup uncertainty, with the 5%
late derate applied to the path, so (1,111 - 35) / 1.05 = 1,025 ps, taken as
1,020 ps. Macro paths use a typical-only timing view with a 10% derate at
every corner, and their figures are estimates. The macro's clock-to-output is
218 ps (240 ps derated) and its setup 50 ps (55 ps derated), so C3 has about
750 ps after the macro read for compare, parity and the 4:1 select
(estimate).

13.2 Bank area
--------------

The bank's area is derived from its macros and cells at the specification's
starting utilization of 53%, as the following table shows.

=================================  ==========================================  =============
Item                               Derivation                                  Value
=================================  ==========================================  =============
macro area                         16 x 16.72 um x 21.6 um                     5,780 um2
cell area                          about 20,000 cells                          2,600 um2
bank area                          (5,780 + 2,600) / 0.53                      15,800 um2
side                               square root of 15,800 um2                   125.7 um
width used                         24 strip + 4 x 16.72 macros + 2 x 16        122.9 um
height used                        4 x 21.6 macros + two valid bands of 20 um  126.4 um
side chosen                                                                    127 um
=================================  ==========================================  =============

A side of 127 um holds the macro columns and channels with about 4 um to
spare across, and leaves 52% utilization at the estimated cell area. The top
is then 2 x 127 + 36 = 290 um wide and 2 x 127 + 10 = 264 um high.

13.3 Bank port budgets
----------------------

One set of bank port budgets holds in all four placed contexts. It is derived
from the flight to the south banks, which are the farthest from the lookup
ports. The C1 and C5 flights are the same for an R0 and an MY bank of one
row, because the pins keep their height under MY and all lie on the spine
edge. The north banks are nearer and meet the same budget with margin. The
figures are given in the following table, measured from the mean clock
arrival at the registers (section 11.3).

===============================  ===============  ====================================================================
Budget                           Value            Derivation
===============================  ===============  ====================================================================
bank inputs, max arrival         620 ps           skid buffer clock to output 60, arbitration 250, flight of about 180 um at 1 ps/um 180, margin 130
bank inputs, min arrival         0 ps             launched by the top's registers on the same edge
bank input to register           400 ps           1,020 - 620, less setup, inside the bank
bank outputs, max departure      250 ps           bank output register to pin
bank outputs, min departure      0 ps             launched by the bank's output register
outside delay of bank outputs    700 ps           flight 180, port merge 200, response register setup 30, margin 290
output total                     950 ps           250 + 700 within 1,020, leaving 70 ps for residual skew
clock insertion at SS            150 to 300 ps    bank ``clk`` pin to registers and macro clock pins
clock insertion at FF            80 to 200 ps     same, and the top's tree is balanced to it
===============================  ===============  ====================================================================

Both levels use these figures in their constraints. The bank's constraints
give its inputs 620 ps and hold its outputs to 250 ps against a clock whose
source latency is the bank's mean insertion delay. The figures then mean the
same at both levels. The top's constraints hold its paths to 620 ps at
the bank inputs and give 700 ps from the bank outputs. Flat timing on
extracted parasitics across both levels at SS and FF
(``scripts/flat_timing.tcl``) shows that the budgets hold in all four placed
contexts, with macro-path slack marked as an estimate. In shift mode the same
figures apply against the 10 ns period.

13.4 Pins and spine
-------------------

The bank has 279 pins (231 inputs and 48 outputs, ``clk`` included), counted
from the port list of ``stlb_bank``. The following table shows that they fit
on M4 and M6 along the 127 um spine edge.

==========  ===========  ============  ======  ==============  ===========
Layer       Pitch        Edge tracks   Pins    Pin pitch       Field
==========  ===========  ============  ======  ==============  ===========
M4          0.048 um     2,645         140     0.384 um (8)    54 um
M6          0.064 um     1,984         139     0.384 um (6)    53 um
==========  ===========  ============  ======  ==============  ===========

The two layers share one field of about 54 um centred on the edge. Pins then
occupy 42% of the edge, and 7 of 8 M4 tracks in the field stay free for the
bank's routing.

The spine width is set by the top's pins and by the wires that run its
length. The north edge of the spine carries 547 pins (the two lookup ports
with 129 each and the L2 fill bus output with 289) and the south edge 558
(walker 114, invalidation 112, L2 fill bus input 289, ring 18, clocks and
resets 4, scan 21). At one pin every two tracks on M5 (0.048 um) and M7
(0.064 um), an edge holds 18.2 pins for each micrometre, and 558 pins need
at least 30.6 um. The 36 um spine holds 656 pins on each end edge, with 15% to
spare.

The busiest horizontal cut of the spine lies between the arbiter and a bank
pin field. It carries about 880 wires: the L2 fill bus (289), the slot
requests of two banks (2 x 113), the invalidation criterion (111), the
lookup requests from the north end (154), the responses of the two far banks
(2 x 45) and about 10 resets and scan wires. Across 36 um the vertical
layers M3, M5 and M7 give 1,000, 750 and 562 tracks, and that cut takes about
38% of them and two thirds of M5 and M7. The remaining tracks serve the
top's cells, the power straps and detours around the L2 stages, and the
final width is confirmed from global route congestion.

The top's ports have the budgets of the following table, from the
specification's input and output delays.

=========================  ======================================  ================
Interface                  Ports                                   Budget
=========================  ======================================  ================
lookup                     ``itlb_``, ``dtlb_``                    445 ps
walker fill                ``walk_fill_``                          555 ps
invalidation               ``tlbi_``                               610 ps
L2 fill bus                ``l2_fill_in_``, ``l2_fill_out_``       500 ps
register ring              ``ring_in_``, ``ring_out_``             2.0 ns of 4.0 ns
=========================  ======================================  ================
