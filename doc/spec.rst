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

The top's parameter ``WAYS`` (default 8) sets the ways of its four banks,
and the bank partition must be hardened with the same value. Values from 6
to 8 are accepted, and the entry count (4 x 128 x ``WAYS``) and macro count
(8 x ``WAYS``) follow it. Elaboration stops for any other value, because a
generate branch then instantiates the undefined module
``stlb_ways_out_of_range``. As placed, the design holds about 64,700 cells
against the planned 92,000 (section 13.2). No accepted value reaches
the planned size, so ``WAYS`` stays 8, the largest accepted value. The
figures below are given for 8 ways.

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

A bank rebuilds the full VPN of an entry as {tag, set, ``bank_index``}. The
bank registers its ``bank_index`` tie (``bank_number``), because the tie is
constant and the input budget of a pin would otherwise fall on the sweep's
range compare (run r03). Each entry covers one 4 KB page. Its splintered size
code is 0 for 4 KB, 1 for 2 MB (512 pages) and 2 for 1 GB. Codes 3 to 7 are
reserved and are treated as 1 GB, which can only widen what an invalidation
removes.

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

Parity is even, and a parity bit is the exclusive OR of the bits it covers.
A lookup hits a way when the way is valid, its tag equals VPN[35:9], its
regime and VMID equal the request's, and it is global or its ASID equals the
request's.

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
C1     t          spine                arbitration for each bank, flight to the bank pins, bank input register with a copy of the open invalidation
C2     t+1        bank                 address to the 16 macros, valid and pseudo-LRU rows read from flops, filter match from the copied criterion
C3     t+2        bank                 macro read, compare, tag and data parity in each way, 4:1 way select in each channel
C4     t+3        bank                 2:1 select, multiple-hit and parity check, invalidation filter, bank output register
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

Each port follows its own lookups from the grant to C5 in a four-stage shift
register of bank flags and ``id``, and takes its response from the bank that
the flag names. The bank therefore has no response valid output: a flop
and a pin that nothing reads would serve nothing.

4 Fills
=======

4.1 Fill port
-------------

The walker fill port has a one-entry buffer and a registered ready, which is
high in a cycle exactly when the buffer is empty at its start. A fill
accepted in cycle t (``walk_fill_valid`` and ``walk_fill_ready`` high) is
loaded into the buffer at the end of t. Cycle t+1 is its check cycle, in
which the fill is compared with the open invalidation and is not yet offered
to the arbiter. From t+2 it is offered to the arbiter and held until its
probe is granted. The following table gives the cycles of a fill whose probe
is granted at once.

=====  ============================================================================
Cycle  Fill port
=====  ============================================================================
t      fill accepted, loaded into the buffer and the offer register
t+1    check cycle, offer register compared with the open invalidation
t+2    fill offered to the arbiter, probe at the bank pins
t+3    ``walk_fill_ready`` high again
=====  ============================================================================

A fill that is written stays in the buffer for at least two cycles, and a
fill that is dropped stays for one, its check cycle. The port therefore
accepts at most one fill every two cycles, and one every three cycles while
the fills are written. The probe of a fill accepted in t is at the bank pins
in t+2 at the earliest, and its write takes effect at the edge that ends
t+5.

In every cycle the port registers ``walk_fill_valid`` into an offer
register, and in every cycle in which ``walk_fill_valid`` is high it also
loads the fields that the compare reads (VPN, ASID, VMID, regime, global bit
and size). In each cycle the port compares the offer of the previous cycle,
from that register, with the engine's criterion registers, and the result
counts while ``tlbi_open`` is high in that cycle or was high in the cycle
before. This result is the offer hit. The compare is registered so that
no path from a walker pin passes through it. Taken straight from the pins,
it added about 330 ps to the 555 ps input delay of the walker port, and the
paths into ``tlbi_done``, ``walk_fill_ready`` and the buffer's flops missed
setup by up to 27 ps at SS (run r08).

In the check cycle t+1 the offer hit compares exactly the fill accepted in
t. A hit drops the fill at the end of t+1, so it takes no bank slot, and
``walk_fill_ready`` is high again in t+2. The extra cycle of ``tlbi_open``
covers a fill accepted in the ``tlbi_done`` cycle d. Its check cycle d+1
still finds the criterion of the closed request, because the next request
is accepted in d+1 at the earliest and loads the registers at the end of
that cycle. The engine reads the offer hit of the cycle after acceptance to
hold ``tlbi_done`` for a matching fill that waits at the port (section 5.6).

4.2 Probe and write
-------------------

A fill costs two slots of its bank. The probe (``OP_PROBE`` at the bank pins
in slot t) reads the set like a lookup and chooses the way. The choice is, in
order:

1. the way that a lookup with the fill's key would hit (VPN, ASID, VMID and
   regime, with the stored global bit), whether or not an open invalidation
   filters that lookup, which keeps a key from being held twice,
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
have hit. Choices 2 and 3 use the valid and pseudo-LRU rows as updated at
the edge that ends t+2, which hold the updates of every earlier slot of the
bank. The key match of choice 1 uses the valid row as updated at the edge
that ends t+1, so it can choose a way that the bank clears at the edge that
ends t+2 (a lookup in error or a sweep read in slot t-1), and the fill is
then written into that way after the clear. With fewer than eight ways the
nodes whose upper branch holds no way read as 0, so an absent way is never
the victim.

4.3 Forwarding
--------------

A lookup in slot t+1 to the same set reads the macros before the write. The
bank gives it the new entry from its forwarding register instead, as the
reference data cache with first-level TLB forwards a just-written row
(``forward_data1``). A lookup in slot t+3 or later reads the written macros.
A lookup in slot t-1 or earlier does not see the fill. A fill that is
dropped is not forwarded, and a lookup in slot t+1 then sees the way's old
content. A sweep read in slot t+1 skips the written way for the same
reason.

4.4 Two fills
-------------

Because probes to one bank are 3 or more cycles apart, a second probe to the
same set reads the macros after the first fill's write. Two fills with the
same key therefore use the same way, and the later fill's fields remain.
Fills leave the fill port in the order in which they were accepted.

4.5 Drop rule
-------------

A fill is compared with the open invalidation (``tlbi_match`` on the fill's
fields) in two places. The fill port compares it once, in its check cycle,
from the offer register, and drops it there when it matches (section 4.1).
A fill accepted in cycle c is therefore dropped at the port exactly when an
invalidation that it matches is open in c or in c+1, or when ``CONTROL[1]``
reads 1 in c+1 (section 4.7). The bank compares it
against a registered copy of the criterion pins, loaded in every cycle, in
its probe slot t and in slot t+1, and a match sets a drop bit that the fill
keeps. This covers a fill that is past its check cycle when the
invalidation opens. A dropped fill is not written and sets no valid bit, no
pseudo-LRU state and no ``large_held``. Because the criterion is static
while an invalidation is open, a fill that does not match it in the first
cycle in which both are present cannot match it later, and a fill waiting
in the buffer needs no compare of its own.

The two cycles of the bank's compare suffice because of an engine rule. The
engine raises ``tlbi_open`` from a register in the cycle after acceptance,
no later than ``tlbi_clear_all`` and no later than its first sweep read. An
invalidation that is open in slot t or t+1 drops the fill. Any other
invalidation first shows at the bank pins in the write slot t+2 or later.
That slot carries no request, so its first sweep read in the bank comes in
slot t+3 or later and reads the written way. Its ``tlbi_clear_all`` clears
at the edge that ends t+3 or later, and where that clear and the fill's write
meet on one edge, the clear wins, for the valid bit and for ``large_held``.

4.6 Walker rule
---------------

The walker must discard a walk that is in progress when an invalidation is
accepted (``tlbi_req_valid`` and ``tlbi_req_ready`` high), unless that walk's
fill is already offered. An offered fill is held, with its fields unchanged,
until it is accepted. This rule is specified for the walker, because a walk
that read the page table before the invalidation could otherwise offer a
stale fill after ``tlbi_done``.

4.7 Fill disable
----------------

``CONTROL[1]`` disables fills, so that software can hold the TLB's content
fixed while the walker keeps running. While it reads 1, the fill port still
accepts fills and drops every accepted fill in its check cycle, as if the
fill matched an open invalidation. A dropped fill takes no bank slot and
writes no entry, valid bit, pseudo-LRU row or ``large_held`` flag, and
``walk_fill_ready`` is high again in the cycle after the check cycle. The
port therefore accepts one fill every two cycles while the bit is set.
Lookups and invalidations are not changed, and neither are the completion
conditions of section 5.6, because a dropped fill meets condition 3 in its
check cycle and the offer hit that condition 4 reads does not include the
bit.

The ring registers perform a write to ``CONTROL`` in one ``clk`` cycle w,
the access cycle, and the bit holds the new value from cycle w+1. A fill
accepted in cycle t is dropped by the bit when the bit reads 1 in its check
cycle t+1. After a write that sets the bit, the first fill dropped by the
bit is therefore the one accepted in w, if any. A fill accepted before w has
passed its check cycle by w+1 and is written as before (unless it matches
an invalidation), whether it waits in the buffer, is offered or has its
probe or write in a bank. After a write that clears the bit, a fill accepted
before w is still dropped, and the first fill that the bit lets through is
the one accepted in w or later.

The core reset clears the bit with the other ring registers. A ring reset
alone does not change it, so fills stay dropped after a ring reset while the
bit is set, except that a write to ``CONTROL`` in progress at the ring
reset may or may not take effect.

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
data cache with first-level TLB (``doall``). The engine raises the pulse in
cycle a+1, where a is the acceptance cycle. A pulse at the bank pins in
cycle t clears at the edge that ends t+1, and a lookup at the pins in cycle t
already sees the cleared bits, because the cleared row is merged into its
read. The lookups that see the old bits are therefore those at the pins up
to cycle a, which sampled nothing open.

An address request reads only the one set of its VPN in the VPN's bank when
that bank's ``large_held`` is clear in cycle a+1, and other banks with
``large_held`` clear do nothing. A bank with ``large_held`` set sweeps all
128 of its sets, because a splinter of the page can sit in any set of any
bank. VMID, ASID and range requests sweep all 128 sets of all four banks.

The engine reads ``large_held`` when it starts the sweep in cycle a+1
(section 5.4), which catches a splinter written at the acceptance edge, and
watches the flags again in cycles a+2 and a+3. A bank that does not yet
sweep all sets and finds its flag high in one of those two cycles is
upgraded to a sweep of all 128 sets, and ``tlbi_done`` waits for it. Such a
flag comes from a splinter probed in a-2 or a-1 and written at the edge that
ends a+1 or a+2. The request was not yet open in the splinter's probe slot
and the next, so the bank never compared it with the criterion. A fill
probed in a or later is compared with the open criterion in its probe slot
and the next and dropped if it matches (section 4.5), so a flag that rises
from a+4 on is ignored, whether its splinter matches or not. A splinter
written at or before the edge that ends a+2 therefore makes its bank sweep
all sets, and one written later does not. Section 8 bounds the completion of
such a request.

5.4 Sweep
---------

A sweep read (``OP_SWEEP``) in slot t reads the tag and data macros of all
ways of one set. Each way is matched in C3 against the bank's own copy of
the criterion, taken with the sweep request. At the edge that ends t+3 the
bank clears the valid bits of the ways that match. It skips a way that a
fill wrote between the read and the clear (at the edge that ends t+2),
because that way now holds a new entry that the read did not see. The sweep
never clears an entry that the invalidation does not match.

The four banks sweep in parallel at a pace of at least one set every 1.9
cycles in each bank, and 128 sets take at most 243 cycles. The engine keeps
the pace as a credit for each bank, which gains 20 in every cycle of the
sweep and pays 38 for each read. The engine starts the sweep in cycle a+1
from the criterion registers, and not in cycle a from the request pins,
because those pins settle 610 ps into the cycle (section 13.4) and then
leave too little of it to reach the sweep registers of all four banks. The
credit starts at one set, so the first read is due in cycle a+2. A bank
whose credit holds a whole set is lagging
and takes the next slot for the sweep ahead of lookups and probes. Otherwise
the sweep uses slots of its bank that no lookup or fill asks for. The
reserved write slot of a fill is not available to the sweep. The plan's pace
of one set every 1.85 cycles left too few slots for the lookup rate
(section 8).

5.5 Lookups during an invalidation
----------------------------------

A lookup takes a copy of ``tlbi_open`` and the criterion pins into the
bank's input register with its request, in C1. In C2 the bank matches the
lookup's key against that copy for each splintered size and for both values
of the global bit, and at C4 the hit way's stored size and global bit pick
one of these results. A hit on a matching entry returns a miss. The
lookup's own VPN, ASID, VMID and regime stand in for the entry's, because
they are equal on a hit. This covers the cycles between a sweep read and its
clear, and the lookups that read a set before the sweep reaches it. A
filtered hit that is also in error returns the error (section 6).

Each lookup carries its own copy through C4, so a new invalidation accepted
right after ``tlbi_done`` does not change the filter of a lookup that is
still in the bank.

5.6 Completion
--------------

An invalidation accepted in cycle a is open from cycle a+1 through the
cycle d in which ``tlbi_done`` is high, and ``tlbi_req_ready`` is high again
in d+1. ``tlbi_done`` is a one-cycle pulse from a register. It is raised in
the cycle after the first cycle in which all of the following hold:

1. the sweep is over in every bank, and no bank starts one in that cycle
   (section 5.3),
2. six cycles have passed since acceptance and since the last sweep read,
   which lets every lookup in flight present its response,
3. each fill that was in the buffer in cycle a, including a fill in its
   check cycle then, has been dropped or is written at the end of that
   cycle at the latest,
4. a matching fill that was offered in cycle a and not accepted then has
   been dropped at the fill port.

``tlbi_done`` therefore comes 7 cycles after the last sweep read at the bank
pins. With no fill in progress at acceptance and none offered in cycle a,
invalidate-all completes 7 cycles after acceptance, an address request that
reads one set 9 cycles after, and a full sweep by cycle a+252 (section 8),
within the specification's 256. A fill counts as written at its write edge,
so ``tlbi_done`` can come in the cycle after that edge. A fill accepted in
cycle a is not waited for, because its check cycle a+1 finds the
invalidation open. It is dropped at the port if it matches, and otherwise
it cannot hold a stale entry.

A lookup is in flight for an invalidation when it was at the bank pins up to
cycle a, or when it read its valid row before the last clear took effect.
For a sweep read at t these are the lookups at the pins up to t+1, and for
invalidate-all those up to cycle a. Each of them presents its response at
its port by the cycle before ``tlbi_done``, and condition 2 counts any
register added on the C5 flight under section 3. A response presented in
the ``tlbi_done`` cycle or later counts as after ``tlbi_done``, so the
testbench can check every response from that cycle on.

The engine keeps condition 4 as a flag. In cycle a+1 the offer hit compares
the offer of cycle a. When it is high and the port does not drop a fill in
a+1, the matching fill was not accepted in a, and the flag is set at the end
of a+1. It is cleared at the end of the next cycle in which the port drops a
fill. The walker holds that fill until it is accepted (section 4.6), and the
port accepts nothing else in the meantime, so the next drop is that fill's,
in its check cycle. The flag holds ``tlbi_done`` until then, so the check
cycle falls while the invalidation is open and the fill is dropped. The
flag is set only in a+1, and the wider window of the offer hit (section
4.1) never sets it for a later request.

A matching fill first offered after cycle a comes from a walk that started
after acceptance, and it never delays completion. It is dropped when it is
accepted in or before the ``tlbi_done`` cycle (section 4.5), and written
when it is accepted later and ``CONTROL[1]`` reads 0 in its check cycle,
which is correct because its walk read the page table after the invalidation
was accepted. A fill offered after cycle a that does not match does not
delay completion either, because it is written at the edge that ends a+6 or
later, after the watch of section 5.3. No stream of fills offered after
cycle a can therefore hold off ``tlbi_done``, and the completion time is set
by the sweep, the drain and the fills of cycle a.

6 Error handling
================

Each way checks its tag parity and its data parity beside its compare in
C3. A set in which more than one way matches the lookup, or in which a
matching way has a tag or data parity error, returns a miss with ``error``
set and clears the valid bits of the matching ways. A corrupted second hit
is caught before the select and cannot merge into a result. Only the parity
results of matching ways are used, so the error comes exactly when the hit
way fails, as a check after the one-hot select would give, and the parity
trees stay out of C4. A way that is being written in the lookup's C3 is
served from the forwarding register and has no parity error.

The error takes precedence over the invalidation filter, so a filtered hit
that is also in error returns the error and clears its ways. A response with
``error`` set carries ``hit`` 0 and all other fields 0. While ``CONTROL[0]``
disables lookups, the bank still clears ways in error, and the port returns
a plain miss that is not counted.

Error responses are counted in the ``ERRORS`` ring register. Because a fill
reuses the way of a present key (section 4.2), two matching ways arise only
from a fault, or from a global fill beside non-global entries of the same
VPN for other ASIDs (interface specification, section 6, case 8).

7 Arbitration and ordering
==========================

In each cycle the slot of each bank has at most one owner. The arbiter ranks
the owners as the following table shows.

====  ========================  ===========================================================
Rank  Owner                     Note
====  ========================  ===========================================================
1     fill write                slot t+2 after a probe, presented as no request
2     sweep read behind pace    the bank's credit holds a whole set (section 5.4)
3     waiting fill probe        the held fill has waited 4 cycles
4     lookups                   itlb and dtlb, taking turns at each bank when both ask
5     fill probe                a slot that neither port asks for
6     sweep read ahead of pace  a slot that no lookup or fill asks for
====  ========================  ===========================================================

Lookups from the two ports to different banks proceed in the same cycle. Two
requests to the same bank meet in rank 4, and one waits. The ports take
turns at each bank, and a fill that has waited 4 cycles goes ahead of the
lookups, so no requester is starved. Lookups can pass over a waiting probe
at most 4 times in a row, and sweep reads behind pace can delay it further.
A held fill keeps ``walk_fill_ready`` low and back-pressures the walker.

The following outcomes are fixed: the responses of one port come in request
order, the uncontended latency is 6 cycles for all banks, a fill that is not
dropped is seen by later lookups as section 4.3 states, the guarantees
of an invalidation hold, and an error always returns a miss with ``error``.
The following orders are free: which request waits when two meet at one
bank, the order of responses of different ports, whether a sweep runs ahead
of its pace, and the exact cycle of ``tlbi_done`` within its bound while a
sweep or a fill is in progress (without them it is fixed, section 5.6). The
interface specification gives the outcome of each collision at the ports.

8 Throughput
============

Throughput is set by the bank slots. The slot budget during a sweep, which is
the worst case because the workload sends ASID and VMID invalidations back to
back, is derived in the following table.

=================================  ===========================================  =================
Item                               Derivation                                   Value (a cycle)
=================================  ===========================================  =================
slots                              4 banks, one slot each                       4
sweep                              4 / 1.9                                      2.11
left for lookups and fills         4 - 2.11                                     1.89
lookups, target                                                                 1.5
fills at the walker's limit        0.08 fills x 2 slots                         0.16
demand                             1.5 + 0.16                                   1.66
spare                              1.89 - 1.66                                  0.23
fill rate that still fits          (1.89 - 1.5) / 2                             0.19
=================================  ===========================================  =================

Both throughput targets hold when the miss ratio is at most 5% and the
walker's fill rate is at most 0.08 fills a cycle. At 1.5 lookups a cycle a 5%
miss ratio gives 0.075 fills a cycle, inside that rate. With those figures
1.5 lookups a cycle and their fills need 1.66 of the 1.89 slots a cycle that
the sweep leaves, and the sweep keeps its pace of one set every 1.9 cycles
because it outranks lookups and probes when it falls behind.

The first read of a sweep is at the bank pins in cycle a+2, and the pace
brings the 128th read 127 x 1.9 cycles later, rounded up to 242 (a+244). A
fill's write slot in that cycle moves it to a+245, and ``tlbi_done`` comes 7
cycles after the last read. A full sweep therefore completes by a+252,
4 cycles (1.6%) inside the specification's 256.

Each bank is then busy in about 94% of its slots, and two in-order ports meet
at one bank in one pair of requests out of four. The spare of 0.23 slots a
cycle must absorb those waits. The workload run of the testbench
(``+test=workload``) therefore measures the rate and the sweep time together
under these conditions. Without a sweep the rate is limited by the ports
and their bank conflicts to about 1.75 lookups a cycle.

A bank that an address request upgrades (section 5.3) starts its sweep of
all sets late. The worst case is the bank of the address with its flag
rising in a+3. Its one-set read in a+2 leaves it a credit of 20, which does
not grow in a+3, where the bank is between its two sweeps, so the first read
of the whole sweep is due in a+5. The 128th read then comes by a+247, a
fill's write slot moves it to a+248, and ``tlbi_done`` comes by a+255. Every
address request therefore also completes within 256 cycles of acceptance.

The plan's pace of one set every 1.85 cycles (2.16 slots a cycle) left 1.84
slots and was too tight. Each bank is asked for by a lookup in about 44% of
cycles, so its free slots only just covered the pace, and a lagging sweep
took its slots from lookups. The workload run completed 1,497 lookups per
1,000 cycles at that pace and 1,533 at one set every 1.9 cycles, with sweeps
of 250 cycles (run r02, with the sweep started in the acceptance cycle).
With the sweep started in a+1 it completes 1,566 lookups per 1,000 cycles
with sweeps of 251 cycles (run r11). The start and drain of 8 cycles is well
below the 19 cycles that the plan held in reserve under the 256-cycle bound,
which left room for the slower pace. The margins are thin on both sides, at
4.4% on the lookup rate, 1.6% on the derived sweep bound and one cycle on an
upgraded address request.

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
first           synchronizer output                        ready flops of the ports, lookup response registers, ``tlbi_done`` flop
second          first copy, one register later             logic behind the ports (skid buffers, fill buffer, arbiter, engine, ring registers, L2 pipe valid)
bank            second copy, one register later            each bank's ``rst_n``
==============  =========================================  ==================================================

The flops of the first copy are reset while either the first or the bank
copy is active. A ready therefore falls no later than the logic behind it
enters reset, and rises only after the last copy is released. No port
accepts a transfer while the logic behind it is in reset. The response
valid flops and the ``tlbi_done`` flop share the reset of the ready flops,
so no response or completion comes from a port that is not ready. In the
design the ready outputs fall 3 ``clk`` edges after ``rst_n`` falls and rise
5 edges after it rises.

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
domain through the handshake of section 9.1. The packet format and the
register map are given in the interface specification.

After a core reset the ring registers are not armed, and take no request,
until the synchronized request (``access_req`` through the two-flop
synchronizer on ``clk``) has been low for 15 consecutive ``clk`` cycles.
Until then ``core_ready`` stays low, and the node answers every access with
error 1 and data 0. The node can still raise its request up to two
``ring_clk`` cycles after ``core_ready`` falls, on the high held in its own
synchronizer, and that request reaches the ring registers up to four
``clk`` cycles later, 11.2 ``clk`` cycles in all. The registers are
therefore never armed when such a request arrives, so the node's abort and
the registers' service always agree, and no access is performed after the
reset whose response carries the error.

The rise of ``rst_n`` reaches the ring registers after three ``clk`` edges,
and with the request low their 15 quiet cycles end by the 19th ``clk`` edge
after the rise (21.1 ns). A request that is high through the reset holds
them unarmed until the node, seeing ``core_ready`` low, drops it and answers
that access with the error, and they then end within 20 ``clk`` cycles
(22.2 ns) of the drop. The node's synchronizer samples ``core_ready`` for an
access at the ``ring_clk`` edge after the one that takes the first byte, so
an access whose first byte arrives 6 ``ring_clk`` cycles (24 ns) or more
after both the rise and the last byte of the response to any access in
progress while ``rst_n`` was low is handled normally.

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

The top is a rectangle of 298.6 x 253.0 um with a north-south spine for its
logic (run r08). The banks sit at its corners as the following table shows.
The east banks are mirrored, so each bank pin keeps its height and both sides
meet the spine in one pin order.

==============  ============  ==========  ===========
Instance        Corner        Bank        Orientation
==============  ============  ==========  ===========
``u_bank_nw``   north-west    0           R0
``u_bank_ne``   north-east    1           MY
``u_bank_sw``   south-west    2           R0
``u_bank_se``   south-east    3           MY
==============  ============  ==========  ===========

The north and south banks of a side are 10.2 um apart (12 um at most), with
nothing placed in that channel. The spine is 48 um wide (section 13.4).
The lookup ports and the L2 fill bus output sit on the north edge of the
spine, and the walker, invalidation, ring, scan, clock and reset ports and
the L2 fill bus input on its south edge. The arbiter and the invalidation
engine sit at the middle of the spine between the bank pin fields. The L2 fill
bus runs the spine from south to north. The timing-driven placer puts both
of its register stages in the south quarter of the spine (run r09), and the
flight from the second stage to the north edge is timed against the bus's
output budget.

11.2 Bank
---------

The bank is 125.28 um wide and 120.96 um high, at 52.9% starting
utilization (section 13.2, run r03). Its 16 macros stand in four columns of
four, and the pin edges of each pair of columns face a logic channel of
about 16 um (16.1 and 16.2 um on the macro placement grid). The macros of a
column stand 2.16 um apart, one row-grid step, because an upper macro's
lowest M4 pin would otherwise lie 48 nm from the lower macro's M4 obstruction
where the wide-metal spacing rule needs 72 nm (run r06). The west channel
serves ways 0 to 3 (tags in the MY column, data in the R0 column) and the
east channel ways 4 to 7. With 6 or 7 ways the columns hold three or four
macros. A strip of 24.3 um along the spine edge holds the port registers,
the control and the flop arrays. Placement uses no fences, and in the placed
bank the logic fills the strip and the two channels, while the bands of
about 13 um above and below the macro columns stay nearly empty. Each macro
keeps a halo on its pin edge with room for about five hold buffers for each
macro input, because the macro inputs need hold repair at FF.

The bank pins are on M4 and M6, in one field centred on the spine edge. In
the bank's own view all pins are on its east edge, which faces the spine in
R0 and, mirrored, in MY.

11.3 Clock tree
---------------

Each bank has a clock tree from its ``clk`` pin to its registers and
macro clock pins, with a mean insertion delay of 150 to 300 ps at SS and 80
to 200 ps at FF. The top's tree treats each bank clock pin as a sink that is
balanced against that mean. The edge then reaches the bank's sinks, on
average, at the same time as the top's registers. Times in the bank port
budgets (section 13.3) are measured from that common mean arrival.

The range applies to the mean because the mean is the only figure that the
top uses. The ceiling keeps the bank's feed within the top's own tree, whose
insertion is about 340 ps at SS (run r10). The floor keeps the bank's
feed from the last stage of that tree, where it would load the top's leaf
nets. Single sinks lie about the mean by the bank's own skew. A sink clocked later than
the mean makes hold at the bank's inputs harder by that much, and one
clocked earlier shortens the bank's internal input budget of 400 ps. Both
are timed by the bank's own analysis on its real tree, and across the levels
by flat timing. Flat timing also holds every sink within 70 ps of the mean,
the skew allowance that the output total of section 13.3 leaves.

12 Power grid
=============

12.1 Layers
-----------

The bank uses M1 to M6. It has M1 and M2 rails on the cell rows, M5 and M6
straps, and an M5 grid over each SRAM's M4 supply pins, and its supply pins
are its M6 straps. The top routes signals up to M7, the only layer free above
the banks, and keeps M8 and M9 for power. Over each bank the top's M7 straps,
0.544 um wide, alternate between VDD and VSS every 3.2 um (50 M7 tracks) and,
with their wide-metal spacing, take about 22% of the M7 tracks there. Their
positions are set in the bank's flow settings, read by the top's power-grid
script, and are symmetric about the bank's north-south centre line, so an
R0 and an MY bank meet the same straps. Both bank columns start on the M7
grid (the east column at 173.312 um), so the straps of both columns snap to
tracks in the same way. M8 and M9 carry straps of 1.6 um, one of each rail every 5.4 um, so
each layer is 59% covered. A bank's M6 straps are broken into segments, and
an M7 strap that meets a segment's end over less than 0.1 um gets no via
there.

12.2 Share and feeds
--------------------

The specification's static IR drop of 3% per rail is shared as 1.0% inside
the bank and 2.0% at the top, because the drops of the two levels add. The
bank's analysis is fed only where the top's M7 straps cross its M6 straps,
so the drop along M6 from a crossing to a macro is counted in the bank's
share. The top is fed from the core's bumps, one 16 um pad every 50 um for
each rail, with the VSS lattice offset from the VDD lattice by 25 um in x
and y. The VDD lattice is centred on the die in y and offset by 25 um in x,
which gives 30 bumps of each rail on this outline. The core's grid must
provide bumps of that pitch and size over the block. The sign-off configuration gives each pad as
points one strap width apart along every M9 strap of its rail under the pad
(``flow/stlb/feeds.tcl``). The top's analysis loads each bank with that
bank's full power from the bank's own sign-off run, 60.7 mW in run r07
(87 mA at 0.7 V), of which the SRAMs take 56.9 mW at their Liberty power
and the 1.0 mW added for each macro. The top's own cells draw about 5 mW.

12.3 Derivation
---------------

The grid was sized from the drop that each step takes between a bump and a
bank's M6 pins. ``make top-ir-steps`` (``scripts/ir_steps.sh``) runs the
analysis of sign-off's resistances with the layers of one step and those
above taken as nil, so the drop of a step is the difference between two
neighbouring runs. The top's analysis draws a bank's current at one point
at the bank's centre. The bank's M6 straps near that point then carry the
whole bank current, a step that comes on top of the bank's own analysis.

The following table gives the drop of each step on VDD, in percent of the
0.7 V supply, for the grid of run r08 and for the present grid on the same
kind of placement. Each run's figures are taken at its own worst point, and
the bank row gives the sheet resistance of the bank's M6 straps. The r08 grid had M7 straps over the banks every 6.4 um,
M8 and M9 straps every 10.8 um, and one 1.6 um feed point for each rail
every 50 um.

=================  ====================  ======================  ===========================
Step               r08 grid (6_final)    present grid (placed)   Resistance of one rail
=================  ====================  ======================  ===========================
M9 straps          1.89                  0.24                    2.71, now 1.35 ohm a square
V8 arrays          0.06                  0.04                    6.3 ohm a cut
M8 straps          0.76                  0.22                    2.71, now 1.35 ohm a square
V7 arrays          0.04                  0.02                    8.2 ohm a cut
M7 over a bank     0.27                  0.11                    9.43, now 4.72 ohm a square
V6 arrays          0.11                  0.08                    8.2 ohm a cut
bank M6 pins       1.63                  0.78                    0.38 ohm a square
rails and cells    0.11                  0.13
total              4.86                  1.63
=================  ====================  ======================  ===========================

On the r08 grid, M9 took the largest share, at the feed points, where each
point's current (about 12 mA) entered a single 1.6 um strap. A bump of
16 um feeds two or three straps of its rail over their 16 um, and the
straps at half the pitch halve the spreading resistance of M8 and M9. The
bank's M6 step was the second largest. It falls with the spacing of the M7
crossings, since each crossing feeds the M6 strap beside it, and halving
the M7 pitch halved it. The straps of M8 and M9 stay at 1.6 um, the width
that has passed the rule deck, and M7 at 0.544 um, its widest legal width.
The present grid measures 1.63% on VDD and 1.06% on VSS on the placed
database of the r09 evaluation run. The sign-off figures are in the run
records.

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

13.2 Size and bank area
-----------------------

The first synthesis at ``WAYS`` = 8 gave 14,013 cells for a bank and 5,243
for the top (run r01). After placement a bank holds 14,560 cells and the top
6,467, so the design as placed holds 4 x 14,560 + 6,467, about 64,700 cells,
against the plan's 92,000. The shortfall is in the bank, whose cells take
1,978 um2 against the planned 2,600 um2. Six or seven ways give fewer cells
still, so ``WAYS`` stays 8.

The bank's outline is derived from its macros and its synthesized cell area
at the specification's starting utilization of 53%, as the following table
shows.

=================================  ==========================================  ====================
Item                               Derivation                                  Value
=================================  ==========================================  ====================
macro area                         16 x 16.72 um x 21.6 um                     5,780 um2
cell area                          14,013 cells (planned 2,600 um2)            1,978 um2
bank area                          (5,780 + 1,978) / 0.53                      14,640 um2
square side                        square root of 14,640 um2                   121.0 um
width used                         24 strip + 4 x 16.72 macros + 2 x 16        122.9 um
core width                         width used on the 0.432 um macro grid       123.55 um
core height                        14,640 / 123.55 on the 2.16 um row grid     118.8 um
outline                            core and margins of 0.86 um and 1.08 um     125.28 x 120.96 um
=================================  ==========================================  ====================

The macro columns need more width than the square root gives, so the core
takes the width of the columns and is lower than it is wide. The core then
holds the macros and cells at 52.9% starting utilization, and the 4 x 21.6 =
92.88 um macro stacks (four macros and three gaps of 2.16 um) leave bands of
about 13 um above and below them. The top is
2 x 125.28 + 48 = 298.6 um wide and 2 x 120.96 + 10.2 = 252.1 um high, plus
the margins at its north and south edges that put the banks on the pin grid
and the rails inside the die, which gives 253.0 um.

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
clock insertion at SS            150 to 300 ps    mean, bank ``clk`` pin to registers and macro clock pins (section 11.3)
clock insertion at FF            80 to 200 ps     same, and the top's tree is balanced to it
===============================  ===============  ====================================================================

Both levels use these figures in their constraints. The bank's constraints
give its inputs 620 ps and hold its outputs to 250 ps against a clock whose
source latency is the bank's mean insertion delay. The figures then mean the
same at both levels. The top's sign-off times the bank inputs against the
bank's views, whose setup arcs are looser than the budget wherever the
bank's input paths have slack. The top's clock tree, routing and ECO stages
therefore read copies of the views whose setup arcs are raised to the
budget, so that their repair holds the paths to 620 ps after the mean
arrival at the bank's registers. An arc of s puts the required time at the
bank's clock pin plus the period, less s and the 35 ps setup uncertainty,
so the raised arc is 1,111 - 35 - 620 ps less the bank's insertion. Flat
timing on extracted parasitics across both levels at SS and FF
(``scripts/flat_timing.tcl``) checks that the budgets hold in all four
placed contexts, with macro-path slack marked as an estimate. In shift mode the same
figures apply against the 10 ns period.

13.4 Pins and spine
-------------------

The bank has 279 pins (231 inputs and 48 outputs, ``clk`` included), counted
from the port list of ``stlb_bank``. Each slot of 0.384 um on the edge holds
one M6 and one M4 pin place, and an M6 place beside a supply strap is passed
over. The following table shows how they fit along the 120.96 um spine edge.

==========  ===========  ============  ======  ==============  ===========
Layer       Pitch        Edge tracks   Pins    Pin pitch       Field
==========  ===========  ============  ======  ==============  ===========
M4          0.048 um     2,520         152     0.384 um (8)    60 um
M6          0.064 um     1,890         127     0.384 um (6)    60 um
==========  ===========  ============  ======  ==============  ===========

The two layers share one field of about 60 um centred on the edge, with a
gap between the response, request, clock and invalidation groups. Pins then
occupy about half of the edge, and 7 of 8 M4 tracks in the field stay free
for the bank's routing.

The spine width is set by the top's pins and by the wires that run its
length. The north edge of the spine carries 547 pins (the two lookup ports
with 129 each and the L2 fill bus output with 289) and the south edge 558
(walker 114, invalidation 112, L2 fill bus input 289, ring 18, clocks and
resets 4, scan 21). At one pin every two tracks on M5 (0.048 um) and M7
(0.064 um), an edge holds 18.2 pins for each micrometre, and 558 pins need
at least 30.6 um. A spine of 36 um would hold 656 pins on each end edge, but
the L2 fill bus pins then stand at one every two tracks over 16 um, and the
first detailed route of the top left 186 markers in those two fields, with
the south 10 um of the spine 76% full. The spine is therefore 48 um wide.
Its end edges give the L2 fill bus 24 um, and every port group then holds
about 12 pins for each micrometre, two thirds of the track capacity.

The busiest horizontal cut of the spine lies between the arbiter and a bank
pin field. It carries about 880 wires: the L2 fill bus (289), the slot
requests of two banks (2 x 113), the invalidation criterion (111), the
lookup requests from the north end (154), the responses of the two far banks
(2 x 45) and about 10 resets and scan wires. Across 48 um the vertical
layers M3, M5 and M7 give 1,333, 1,000 and 750 tracks, and that cut takes
about 29% of them and half of M5 and M7. The remaining tracks serve the
top's cells, the power straps and detours around the L2 stages.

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

14 Model checking
=================

14.1 Models
-----------

The order in which lookups, walker fills and invalidations meet was checked
in two Murphi models (``model/murphi``, run by ``make model``), each at the
smallest size at which requests collide on one entry. The message model
(``stlb_messages.m``) has the requesters, the walker, the fill port, the
banks, the engine and the invalidation requester as separate agents whose
steps can be delayed for any time, and a message that its receiver does not
expect is an error. It checks the rules of this specification without cycle
timing, so it also covers another pipeline depth or arbiter. The cycle model
(``stlb_pipeline.m``) clocks one bank and the engine cycle by cycle with the
slot rules, the sweep clear timing, the forwarding register, the fill port's
offer register and check cycle, the drop bit of a fill and the completion
condition with its flag for the offer of cycle a, and with no stall or
bypass that this specification does not state.

In both models the walker rule of section 4.6 is a constraint of the
environment. A fill held or offered at acceptance carries a translation
read before it, and a fill first offered later comes from a later walk. The
walker may offer a new fill whenever none is waiting, so matching fills can
follow each other without end.

Both models check that no response in or after the ``tlbi_done`` cycle hits
a matching entry written before acceptance, that a lookup accepted after
acceptance never hits such an entry, that no matching fill held or offered
at acceptance is ever written, that no matching fill accepted in a to d
(the cycle model) or while open (the message model) is written, that every
matching entry is invalid at ``tlbi_done``, that a sweep clears only
matching entries, and that no state is without a next state. The message
model also checks that every invalidation completes, and that no fill
delays completion once the sweep, the lookups in flight and the older fills
are done. The cycle model checks that ``tlbi_done`` comes by cycle a+14, its
own bound for two sets, under any stream of fills.

14.2 What the models leave out
------------------------------

The message model has one requester, because a lookup changes no state. With
two requesters and without the completion property it passes in 1,133 s,
which is too long for ``make model``. Each bank has one set of two ways, so
no victim is needed and the pseudo-LRU state is not modelled. VMID, regime
and the global bit are left out, and so are the VMID and range kinds, which
sweep like the ASID kind. Parity errors, multiple hits, lookup disable,
resets, the register ring and the order of responses on a port are not
modelled.

The message model orders every event of the ``tlbi_done`` cycle after
``tlbi_done``, so a fill accepted in d is checked there with nothing open
and may be written. The drop of such a fill in d+1 is checked by the cycle
model and the testbench only.

The cycle model holds one bank with two sets of two ways, and its address
invalidation always names a set of that bank. Its only splinters are of the
invalidated ASID and match the address request, so the watch of
``large_held`` in cycles a+2 and a+3 (section 5.3) is checked by the
testbench only. The other banks only lengthen the open window, in which
every new fill and lookup is compared. Lookups start at the bank pins,
without skid buffers or port arbitration, and only lookups of the
invalidated ASID are followed. The model takes one passed-over slot as the
sweep pace and lets lookups pass over a waiting probe at most twice, where
the design uses one set every 1.9 cycles and 4. Its sweep starts in a+1 like
the design's, but the pace count starts at zero there, so its first read is
due in a+3. The design's is due in a+2 and goes ahead of a waiting probe or
lookup. Two sets stand for 128, which keeps the cases of the last set of a
sweep.

The cycle model differs from the RTL in three details, and none of them
weakens its result. The model captures only the open bit, in C2, while the
RTL copies the whole criterion one cycle earlier, at the bank pins. A lookup
at the pins in cycle a therefore copies nothing open in the RTL and may
return a matching entry, but it is in flight at acceptance and responds in
a+5, before any ``tlbi_done``. The RTL's invalidate-all clears its flops one
edge later than the model's but merges the cleared row into a read in that
cycle, so in both a lookup that reads its set in a+2 or later sees the
cleared bits. The bank's compare in the model sees an invalidation open
through d-1, and the RTL's through d, which only drops more fills. The
check cycle and the completion flag follow the RTL exactly.

14.3 Results
------------

Both models were run with rumur v2025.02.02 and ``cc -O2 -mcx16`` on two
threads, and ``make model`` takes about 5 minutes with generation and
compilation. The results are given in the following table.

==============  ============  ============  ========  ==========
Model           States        Rules fired   Run time  Result
==============  ============  ============  ========  ==========
stlb_messages   10,573,626    42,144,968    160 s     no error
stlb_pipeline   2,978,987     27,234,848    123 s     no error
==============  ============  ============  ========  ==========

The completion property takes about half of the message model's time.
The cycle model's bound of a+14 is tight, because a bound one cycle shorter
fails after 14 cycles (1,859,128 states on one thread). In that trace an ASID
request is accepted while a fill is in its check cycle, and the fill is
probed in a+1, where the sweep asks for no slot yet. A lookup takes the slot
of a+2 and the fill's write that of a+3, the sweep reads its two sets in a+4
and a+6 with a lookup in a+5 between them, and a lookup at the bank pins in
a+8, which reads its set in the clear cycle of the last read, holds
``tlbi_done`` to a+14. The bound was a+13 while the sweep started in the
acceptance cycle, and a+18 before the amendments of rows C2.1 and C2.5, when
a fill accepted in cycle a and matching fills offered after a held
completion.

14.4 Counterexamples
--------------------

Each model carries a switch for each fix that it covers. With every switch
on both models pass, and ``make model-faults`` turns each one off in a copy
and fails if any copy passes. The counterexamples are listed in the
following table, with the number of steps in the message model and in the
cycle model, where one step of the cycle model is one cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 30 38 9 13

   * - Switch
     - Fault when off
     - Counterexample
     - Steps
     - Fix
   * - FIX_R1
     - a fill is compared only in its write cycle, and nothing is dropped
       at the port
     - a matching fill held at acceptance, or accepted just after it, is
       written after ``tlbi_done``
     - 11, 7
     - section 4.5
   * - FIX_R2
     - the C4 filter uses the live open bit, and completion waits only for
       lookups older than the invalidation
     - a lookup reads its set in the clear cycle and returns a stale hit
       two cycles after ``tlbi_done``
     - 15, 15
     - sections 5.5 and 5.6
   * - FIX_S1
     - completion ignores the matching fill offered in cycle a and not
       accepted then
     - the fill waits at the port through a short address invalidation and
       is written after it
     - 11, none
     - section 5.6
   * - FIX_S2
     - completion waits only until the lookups in flight reach C4
     - a lookup that read its set before acceptance returns a stale hit in
       the ``tlbi_done`` cycle or later
     - 15, 9
     - section 5.6
   * - FIX_S5
     - completion waits for every fill accepted before or during the
       invalidation
     - a fill every three cycles keeps one fill outstanding, and
       ``tlbi_done`` never comes
     - 17, 14
     - section 5.6
   * - FIX_M1
     - no drop in the check cycle, so only the bank's compare guards a fill
       accepted while open
     - a matching fill accepted in a+1 of invalidate-all passes its check,
       and ``tlbi_done`` comes before the bank compares it
     - cycle model, 7
     - sections 4.1 and 4.5
   * - FIX_M2
     - ``large_held`` is read in the acceptance cycle a and not in a+1
     - a 2 MB splinter written at the end of cycle a stays valid after a
       one-set address invalidation of its page
     - cycle model, 12
     - section 5.3

M1 and M2 have no meaning in the message model, where each step is atomic.
FIX_S1 gives no counterexample in the cycle model. A fill offered in cycle a
and not accepted then waits behind a fill held in the buffer in cycle a, and
completion waits for that fill's write (condition 3), which comes after the
waiting fill's check cycle. The flag of condition 4 therefore never decides
the ``tlbi_done`` cycle, and the RTL without it passes ``+test=tlbi_race``
and ``+test=workload``. It stays as the stated guard for the stale offer.
The design review table lists the testbench run that repeats each case.

14.5 Decisions
--------------

Writing the models forced the decisions below, and each is stated in this
specification where it belongs, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Decision
     - Stated in
   * - an invalidation is open from a+1 through the ``tlbi_done`` cycle d,
       and ready is high again in d+1
     - section 5.6
   * - a response in the ``tlbi_done`` cycle counts as after it
     - section 5.6
   * - which lookups are in flight for completion
     - section 5.6
   * - a lookup carries a copy of the open invalidation taken at the bank
       pins
     - section 5.5
   * - a sweep clears at the edge that ends t+3, skips a way written in
       between and clears only matching entries
     - section 5.4
   * - invalidate-all clears at the edge after its pulse, and which
       lookups see the old bits
     - section 5.3
   * - a dropped fill is not forwarded
     - section 4.3
   * - the fill port compares an accepted fill in its check cycle from the
       offer register, while ``tlbi_open`` is high or was high in the cycle
       before, and drops it there on a match
     - sections 4.1 and 4.5
   * - only a matching fill offered in cycle a and not accepted then holds
       ``tlbi_done``, until the port drops it
     - section 5.6
   * - ``large_held`` is read in a+1 and watched in a+2 and a+3
     - section 5.3
   * - a fill in the buffer in cycle a, including one in its check cycle,
       counts as older, a fill accepted in cycle a does not, and a fill
       counts as written at its write edge
     - section 5.6
   * - the number of times lookups can pass over a waiting probe is bounded
     - section 7
   * - the sweep pace and the priority of a lagging sweep
     - section 5.4
   * - ready of the fill port is high exactly when the buffer is empty
     - section 4.1
   * - completion within a bound whatever fills the walker sends
     - section 5.6

15 RTL freeze
=============

The RTL was frozen at commit be37908, whose last change holds the readies
through a core reset of one cycle (interface section 5.1). From then on an
RTL change needs a reason from a report, a review or a failing test. Run r08
showed the walker's pins reaching ``tlbi_done`` and the fill buffer through
the offer compare, which missed setup, so the offer is registered and
compared a cycle later (commits d9e249f and f18503c, design review rows C2
to C2.7). Run r10 showed the invalidation request pins reaching the sweep
registers through the kind decode, 9.8 ps short at SS after three attempts
in the flow, so the sweep starts a cycle later from the criterion registers
(section 5.4, design review rows C3 to C3.5). A mutant that inverted the
bank's response valid flop survived because nothing read that output, so the
flop and its pin were removed from the bank (section 3). The top also passes
its ``WAYS`` to the banks (section 1), holds the fill disable (section 4.7),
watches ``large_held`` in a+2 and a+3 only (section 5.3) and keeps the ring
registers unarmed for 15 quiet cycles after a core reset (section 9.3). The following table records the sizes that the
synthesis and floorplan give, the top's from commit 4394526 (change C3) and
the bank's from be37908.

=====================================  ======================================================
Item                                   Value
=====================================  ======================================================
bank, synthesized cells                14,008 cells, 1,981.4 um2 (2,605 flops)
bank, macros                           16 x ``fakeram7_128x64``, 5,778.4 um2
bank, outline at 53% utilization       core 123.55 x 118.80 um (52.9%), die 125.28 x 120.96 um
top, synthesized cells                 5,318 cells (1,571 flops, 9 clock gates), 4 banks
top, outline                           298.62 x 252.99 um
top, width                             2 x 125.28 um banks and a 48.03 um spine
top, height                            2 x 120.96 um banks, a 10.18 um channel, 0.38 and 0.51 um margins
=====================================  ======================================================

16 Spare cells and ECOs
=======================

16.1 Clusters
-------------

Both levels carry spare cells, so that a functional change after tape-out
can be made in metal alone. The spares come in clusters, each of which can
take an ECO of a couple of flops and a dozen gates on its own. A cluster
holds the cells of the following table, in the first flavour (RVT).

==========  ============  =====  ===========
Kind        Master        Count  Area (um2)
==========  ============  =====  ===========
``tie``     ``TIELOx1``   1      0.044
``flop``    ``SDFHx1``    2      0.729
``nand2``   ``NAND2x1``   3      0.262
``nor2``    ``NOR2x1``    3      0.262
``inv``     ``INVx1``     4      0.175
``xor2``    ``XOR2x1``    1      0.175
``aoi21``   ``AOI21x1``   1      0.117
``oai21``   ``OAI21x1``   1      0.117
``buf``     ``BUFx2``     1      0.073
total                     17     1.954
==========  ============  =====  ===========

Every spare is named ``spare_<cluster>_<kind>_<n>``, with clusters
``c00`` upwards, and scripts find the spares by that rule alone. The
cluster's tie cell drives every input of its gates and the D, SI and SE
pins of its flops, and no output is connected. Gates and tie nets are kept
from repair (dont_touch), and the flops are left free, because the tree
builder stops on a flop that may not be touched. The flops are scan flops
with their scan pins tied, so a flop taken by an ECO can join a chain by
metal alone. The flops are kept out of the tree builder, which would pull
its clusters towards them and skew the bank's port registers (run r13).
Their clock pins leave the clock net before the tree is built. Afterwards
they get a branch of their own at a leaf's depth, on the ungated tree of
their clock: the clusters of one column (centres within 10 um in x) share a
column buffer, fed from the net two levels above the nearest ungated leaf,
and each cluster has a buffer of its own below it, so an ECO that uses a
flop leaves the tree as it is. Joined to the nearest leaf net instead (run
r14), the bank's spare flops in the west channel, far from any ungated
leaf, were the latest sinks of the bank, up to 80 ps after the mean at SS.

The clusters are inserted after global placement and repair, legalized with
the other cells and then fixed, ahead of the clock tree. The floorplan
check holds each level to the counts of section 16.2, to the naming rule,
to the ties and clocks above and to a tie net span of 10 um at most, and it
requires every logic cell of the level to lie within 30 um (in x plus y,
centre to centre) of a spare of each kind.

16.2 Number and places
----------------------

The bank's logic lies in the strip along the spine edge and in the two
channels between its macro columns, with a little in the bands above and
below the columns (section 11.2). Nine clusters stand down the middle of
each channel, three of them level with the gaps between stacked macros and
the end ones in the bands, and two columns of five stand in the strip, at a
quarter and three quarters of its width.
The top's logic lies in the spine, with the lookup ports at its north end,
the arbiter and the engine in the middle and the walker, invalidation, ring
and L2 fill input ports at its south end (section 11.1). Two columns of
eight clusters stand down the spine, 12 um in from each side and 31.6 um
apart, so that each interface group has clusters beside it. The south pair
sits by the ring node, and each of its second flops is clocked by
``ring_clk``, because the ring node's own logic is in that domain.

The count follows from the customary allowance of 2 to 3% of the standard
cell area, as the following table shows for the placed levels of run r13.

================================  ===========  ===========
Item                              Bank         Top
================================  ===========  ===========
clusters                          28           16
spare cells                       476          272
spare area                        54.7 um2     31.3 um2
placed standard cell area         2,297 um2    1,032 um2
share of standard cell area       2.4%         3.0%
farthest logic cell from a kind   29.3 um      27.9 um
================================  ===========  ===========

In the bank the spares add 54.7 um2 to the 1,978 um2 of the starting
utilization (section 13.2), which raises it from 52.9% to 53.3% and leaves
the floorplan as it is. The top's share is the higher, because its two
columns must reach both sides of the spine over its whole height. Nine
clusters stand in each bank channel rather than eight, because the placer
also puts logic into the 2.16 um gaps between stacked macros, and with an
even pitch of eight such cells lay up to 31.9 um from a spare (run r13).

16.3 ECO 1
----------

The fill disable of section 4.7 was first made as ECO 1, a metal-only
change of the routed top built from spare cells. Its patches and stage stay
in ``eco/eco1``, outside the build, and run at commit cb2dbea. The base
layout contains the fill disable.
