=================================
Hexastyle-STLB interface
=================================

1 Top-level ports
=================

The ports of ``stlb`` are synchronous to ``clk`` except the ring ports, which
are synchronous to ``ring_clk``, and the two resets, which are asynchronous.
All outputs come straight from registers. Widths are given for the
package's sizes (``rtl/stlb_pkg.sv``).

1.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low (section 5.1)
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 4.0 ns and asynchronous to ``clk`` in ``func``, 10 ns in ``shift``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low (section 5.2)
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 10
     - ``clk``, ``ring_clk``
     - chain inputs, chains 0 to 8 on ``clk`` and chain 9 on ``ring_clk``
   * - ``scan_out``
     - out
     - 10
     - ``clk``, ``ring_clk``
     - chain outputs, with bits 8 and 9 low in the RTL until the flow stitches the chains

1.2 Lookup ports
----------------

The instruction port (prefix ``itlb_``) and the data port (prefix ``dtlb_``)
are identical. Their ports are listed in the following table, both names
given in each row.

.. list-table::
   :header-rows: 1
   :widths: 34 6 7 7 46

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``itlb_req_valid``, ``dtlb_req_valid``
     - in
     - 1
     - ``clk``
     - request valid
   * - ``itlb_req_ready``, ``dtlb_req_ready``
     - out
     - 1
     - ``clk``
     - request ready, registered
   * - ``itlb_req_vpn``, ``dtlb_req_vpn``
     - in
     - 36
     - ``clk``
     - virtual page number
   * - ``itlb_req_asid``, ``dtlb_req_asid``
     - in
     - 16
     - ``clk``
     - ASID
   * - ``itlb_req_vmid``, ``dtlb_req_vmid``
     - in
     - 16
     - ``clk``
     - VMID
   * - ``itlb_req_regime``, ``dtlb_req_regime``
     - in
     - 2
     - ``clk``
     - translation regime
   * - ``itlb_req_id``, ``dtlb_req_id``
     - in
     - 6
     - ``clk``
     - requester's tag, returned in the response
   * - ``itlb_rsp_valid``, ``dtlb_rsp_valid``
     - out
     - 1
     - ``clk``
     - response valid, one cycle for each response, no ready
   * - ``itlb_rsp_id``, ``dtlb_rsp_id``
     - out
     - 6
     - ``clk``
     - the request's ``id``, also on a miss or an error
   * - ``itlb_rsp_hit``, ``dtlb_rsp_hit``
     - out
     - 1
     - ``clk``
     - 1 on a hit
   * - ``itlb_rsp_error``, ``dtlb_rsp_error``
     - out
     - 1
     - ``clk``
     - 1 on a parity or multiple-hit error (``hit`` is then 0)
   * - ``itlb_rsp_ppn``, ``dtlb_rsp_ppn``
     - out
     - 32
     - ``clk``
     - physical page number of the hit entry, 0 otherwise
   * - ``itlb_rsp_attr``, ``dtlb_rsp_attr``
     - out
     - 6
     - ``clk``
     - attributes of the hit entry, 0 otherwise
   * - ``itlb_rsp_size``, ``dtlb_rsp_size``
     - out
     - 3
     - ``clk``
     - splintered size of the hit entry, 0 otherwise
   * - ``itlb_rsp_global``, ``dtlb_rsp_global``
     - out
     - 1
     - ``clk``
     - global bit of the hit entry, 0 otherwise

1.3 Walker fill port
--------------------

The walker fill port is listed in the following table. Its 112 payload bits
describe one 4 KB entry.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``walk_fill_valid``
     - in
     - 1
     - ``clk``
     - fill offered
   * - ``walk_fill_ready``
     - out
     - 1
     - ``clk``
     - fill ready, registered
   * - ``walk_fill_vpn``
     - in
     - 36
     - ``clk``
     - virtual page number of the 4 KB entry
   * - ``walk_fill_asid``
     - in
     - 16
     - ``clk``
     - ASID
   * - ``walk_fill_vmid``
     - in
     - 16
     - ``clk``
     - VMID
   * - ``walk_fill_regime``
     - in
     - 2
     - ``clk``
     - translation regime
   * - ``walk_fill_global``
     - in
     - 1
     - ``clk``
     - global (matches any ASID)
   * - ``walk_fill_ppn``
     - in
     - 32
     - ``clk``
     - physical page number of the 4 KB entry
   * - ``walk_fill_attr``
     - in
     - 6
     - ``clk``
     - attributes
   * - ``walk_fill_size``
     - in
     - 3
     - ``clk``
     - size of the page it was splintered from (0 4 KB, 1 2 MB, 2 1 GB, 3 to 7 treated as 1 GB)

1.4 Invalidation port
---------------------

The invalidation port is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 50

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``tlbi_req_valid``
     - in
     - 1
     - ``clk``
     - invalidation request valid
   * - ``tlbi_req_ready``
     - out
     - 1
     - ``clk``
     - request ready, registered, low while an invalidation is open
   * - ``tlbi_req_kind``
     - in
     - 3
     - ``clk``
     - 0 all, 1 VMID, 2 ASID, 3 address, 4 range, 5 to 7 handled as all
   * - ``tlbi_req_vpn``
     - in
     - 36
     - ``clk``
     - address, or first VPN of a range
   * - ``tlbi_req_last_vpn``
     - in
     - 36
     - ``clk``
     - last VPN of a range, inclusive, not below ``tlbi_req_vpn``, used by kind 4 only
   * - ``tlbi_req_asid``
     - in
     - 16
     - ``clk``
     - ASID, used by kinds 2, 3 and 4
   * - ``tlbi_req_vmid``
     - in
     - 16
     - ``clk``
     - VMID, used by kinds 1 to 4
   * - ``tlbi_req_regime``
     - in
     - 2
     - ``clk``
     - regime, used by kinds 1 to 4
   * - ``tlbi_done``
     - out
     - 1
     - ``clk``
     - one-cycle pulse when the open invalidation is complete

The match rule of each kind, with the page of an entry taken from its
splintered size, is given in the specification, sections 5.1 and 5.2
(function ``tlbi_match`` of the package).

1.5 L2 fill bus and register ring
---------------------------------

The L2 fill bus pass-through and the register ring ports are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``l2_fill_in_valid``
     - in
     - 1
     - ``clk``
     - L2 fill transfer valid
   * - ``l2_fill_in_data``
     - in
     - 288
     - ``clk``
     - L2 fill data
   * - ``l2_fill_out_valid``
     - out
     - 1
     - ``clk``
     - ``l2_fill_in_valid`` delayed two cycles
   * - ``l2_fill_out_data``
     - out
     - 288
     - ``clk``
     - ``l2_fill_in_data`` delayed two cycles, held while valid is low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring byte valid, registered
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte, registered

2 Bank ports
============

All ports of ``stlb_bank`` are synchronous to ``clk``. The top drives the
request and criterion pins from registers, and the bank's outputs come from
its output register. The ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 8 59

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset, active low, the staged bank copy of the core reset
   * - ``bank_index``
     - in
     - 2
     - static
     - tie, the bank's number (0 nw, 1 ne, 2 sw, 3 se), which is VPN[1:0] of its entries, registered in the bank
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 2
     - ``clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - ``clk``
     - chain outputs, low in the RTL
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - slot request valid
   * - ``req_op``
     - in
     - 2
     - ``clk``
     - 0 lookup, 1 probe, 2 sweep, 3 never sent
   * - ``req_set``
     - in
     - 7
     - ``clk``
     - set, VPN[8:2], used by all operations
   * - ``req_tag``
     - in
     - 27
     - ``clk``
     - tag, VPN[35:9], lookup and probe
   * - ``req_asid``
     - in
     - 16
     - ``clk``
     - ASID, lookup and probe
   * - ``req_vmid``
     - in
     - 16
     - ``clk``
     - VMID, lookup and probe
   * - ``req_regime``
     - in
     - 2
     - ``clk``
     - regime, lookup and probe
   * - ``req_global``
     - in
     - 1
     - ``clk``
     - global bit of a fill, probe only
   * - ``req_ppn``
     - in
     - 32
     - ``clk``
     - PPN of a fill, probe only
   * - ``req_attr``
     - in
     - 6
     - ``clk``
     - attributes of a fill, probe only
   * - ``req_size``
     - in
     - 3
     - ``clk``
     - splintered size of a fill, probe only
   * - ``tlbi_open``
     - in
     - 1
     - ``clk``
     - an invalidation is open
   * - ``tlbi_clear_all``
     - in
     - 1
     - ``clk``
     - one-cycle pulse, clears all valid flops and ``large_held``
   * - ``tlbi_kind``
     - in
     - 3
     - ``clk``
     - criterion kind, static while open
   * - ``tlbi_vpn``
     - in
     - 36
     - ``clk``
     - criterion address or first VPN, static while open
   * - ``tlbi_last_vpn``
     - in
     - 36
     - ``clk``
     - criterion last VPN, static while open
   * - ``tlbi_asid``
     - in
     - 16
     - ``clk``
     - criterion ASID, static while open
   * - ``tlbi_vmid``
     - in
     - 16
     - ``clk``
     - criterion VMID, static while open
   * - ``tlbi_regime``
     - in
     - 2
     - ``clk``
     - criterion regime, static while open
   * - ``rsp_hit``
     - out
     - 1
     - ``clk``
     - hit
   * - ``rsp_error``
     - out
     - 1
     - ``clk``
     - parity or multiple-hit error (``rsp_hit`` is then 0)
   * - ``rsp_ppn``
     - out
     - 32
     - ``clk``
     - PPN of the hit way, defined only when ``rsp_hit`` is 1
   * - ``rsp_attr``
     - out
     - 6
     - ``clk``
     - attributes of the hit way, defined only when ``rsp_hit`` is 1
   * - ``rsp_size``
     - out
     - 3
     - ``clk``
     - splintered size of the hit way, defined only when ``rsp_hit`` is 1
   * - ``rsp_global``
     - out
     - 1
     - ``clk``
     - global bit of the hit way, defined only when ``rsp_hit`` is 1
   * - ``large_held``
     - out
     - 1
     - ``clk``
     - set by the write of a splinter of a page larger than 4 KB, cleared only by ``tlbi_clear_all`` and reset

The bank's pin budgets and clock insertion delay are given in the
specification, section 13.3.

3 Transfer rules
================

3.1 Valid and ready
-------------------

A transfer takes place at the end of a cycle in which valid and ready are
both high. A ready is registered and does not depend on valid in the same
cycle, and it can be high while valid is low. Once a requester raises valid,
it must keep valid high and the payload unchanged until the transfer. The
lookup responses, ``tlbi_done``, the L2 fill bus and the ring have no ready,
and the receiver must take each valid cycle. Output fields other than valid
are undefined in cycles in which their valid is low, except
``l2_fill_out_data`` (section 3.5).

3.2 Lookups
-----------

A lookup port holds two requests in its skid buffer. With valid held high
and no contention it accepts one request in each cycle. Each accepted
request gets exactly one response, and the responses of one port come in the
order of its requests. The two ports are independent, and their responses
have no fixed order between them.

A request accepted in cycle n (its C0) has ``rsp_valid`` in cycle n + 6 when
it is uncontended, for all banks. A lookup is uncontended when, from its
acceptance to its response, no fill and no invalidation is in progress, no
older request of its port waits for a slot, and the other port asks for no
slot of the same bank in the lookup's C1. A fill dropped at the port is in
progress only up to its check cycle, and it takes no bank slot. Requests of
the other port to other banks do not change the latency. A contended lookup
waits for its bank's slot, and its latency is then longer and not fixed.

The response has ``hit`` 1 when an entry of the request's VPN is valid, has
the request's regime and VMID and is global or has the request's ASID, and
the entry is not removed by an open invalidation (section 3.4). A hit returns
the entry's ``ppn``, ``attr``, ``size`` and ``global``. A miss returns
``hit`` 0, ``error`` 0 and all other fields 0 except ``id``. An error
returns ``hit`` 0, ``error`` 1 and all other fields 0 except ``id``, and
removes the entries involved (section 6, case 16). While ``CONTROL[0]`` is
set, all responses are misses.

3.3 Fills
---------

The fill port holds one fill. A fill accepted in cycle t is checked against
the open invalidation in t+1 and offered to the banks from t+2.
``walk_fill_ready`` is high again in t+2 after a dropped fill and in t+3 at
the earliest otherwise, so the port accepts at most one fill every two
cycles, and one every three cycles while the fills are written. An accepted fill that is not dropped writes one 4 KB entry into bank
VPN[1:0], set VPN[8:2]. It replaces the entry of the same key if one is
present (the entry that a lookup with the fill's VPN, ASID, VMID and regime
would hit, whether or not an open invalidation filters that lookup), else it
takes a free way, else it evicts one entry of that set. The evicted entry is
the pseudo-LRU victim of the specification, section 4.2, so it is never the
entry written or hit last in that set. A fill into a set with a free way
evicts nothing.

A fill that is not dropped is seen by each lookup accepted in or after the
first cycle in which ``walk_fill_ready`` is high after the fill's acceptance.
A lookup accepted earlier may or may not see it.

A fill accepted in cycle t is dropped at the port, and never written, when
an invalidation that it matches is open in cycle t or t+1. The compare is made
from a register that holds the previous cycle's offer, so that no path from
a walker pin passes through it. A matching fill accepted in or before the
invalidation's acceptance cycle is either dropped or written and then
removed before ``tlbi_done`` (section 6, case 10). The walker must discard a
walk that is in progress when an invalidation is accepted, unless that
walk's fill is already offered, and must hold an offered fill until it is
accepted.

While ``CONTROL[1]`` is set, every fill is accepted as above and dropped in
its check cycle t+1, so it writes nothing and ``walk_fill_ready`` is high
again in t+2. A dropped fill takes no bank slot. A write to ``CONTROL`` is
performed in one ``clk`` cycle w, the access cycle of section 4.2. A fill
accepted in w or later is dropped when that write sets the bit and handled
as above when it clears it. A fill accepted before w keeps the outcome of
the bit's earlier value, including a fill that is still in the buffer or in
a bank. At the ports the outcome therefore switches once among the fills
accepted between the two ``ring_clk`` edges that bound w, and fills outside
that interval get the old and the new outcome. The core reset clears the
bit. A ring reset alone does not change it, except that a write to
``CONTROL`` in progress may or may not take effect (section 5.2), which a
read of ``CONTROL`` then tells.

3.4 Invalidations
-----------------

An invalidation is accepted in cycle a and is then open. ``tlbi_req_ready``
is low from cycle a + 1 through the cycle of ``tlbi_done`` and is high again
in the cycle after ``tlbi_done``, unless a core reset intervenes. Each
accepted invalidation gets one ``tlbi_done`` pulse. The following
guarantees hold, with "matching" as in the specification, section 5.1. In
them, and in section 6, a fill that ``CONTROL[1]`` drops counts as dropped,
never as written, and as a fill in progress only up to its check cycle.

1. No response in the ``tlbi_done`` cycle or later hits a matching entry
   that was written before cycle a, or whose fill was accepted in or before
   cycle a.
2. A lookup accepted after cycle a never hits such an entry.
3. A matching fill accepted in cycle a or later, up to and including the
   ``tlbi_done`` cycle, is never written. A matching fill that is offered in
   cycle a and not accepted then is accepted before the ``tlbi_done`` cycle.
4. A fill accepted in or after cycle a that does not match is written as if
   no invalidation were open and does not delay ``tlbi_done``.

Of the fills that match, only one offered in cycle a and not accepted then
delays ``tlbi_done``, until it has been dropped. A matching fill first
offered after cycle a never delays it, and it is written when it is
accepted after the ``tlbi_done`` cycle. Such a fill comes from a walk that
started after cycle a (section 3.3).

VMID, ASID and range requests sweep all sets of every bank. An address
request reads the one set of its address, except that each bank whose
``large_held`` flag is set at or before the edge that ends cycle a+2 sweeps
all of its sets, whether its splinters match or not. The flag is set by the
write of a splinter of a large page (size other than 0) and stays set, even
after its splinters are evicted or removed, until an invalidate-all or a
core reset. A splinter written later does not make its bank sweep. With no
fill in progress at acceptance and none offered in cycle a, ``tlbi_done``
comes 7 cycles after acceptance for kind 0 (and 5 to 7), and 9 cycles after
acceptance for an address request while no flag is set in cycle a+1
(``STATUS[4:1]`` all 0 then). Under the workload of the specification,
section 8, every invalidation completes within 256 cycles of acceptance. In
the design a full sweep completes by cycle a+252, and an address request
with a splinter written at the edge that ends a+1 or a+2 by cycle a+255.

3.5 L2 fill bus
---------------

``l2_fill_out_valid`` and ``l2_fill_out_data`` equal ``l2_fill_in_valid`` and
``l2_fill_in_data`` delayed by exactly two ``clk`` cycles. Outside a core
reset, ``l2_fill_out_data`` holds its last value while ``l2_fill_out_valid``
is low. Only the valid registers are reset, and ``l2_fill_out_data`` is
unknown until the first transfer leaves.

3.6 Bank slot interface
-----------------------

The top presents at most one request to each bank in each cycle, and a cycle
in which ``req_valid`` is high is that bank's slot t. The rules are:

1. ``OP_LOOKUP`` at t gives the result at the bank's pins in cycle t + 4.
   Probes and sweeps give no response. The bank has no response valid
   output, because each lookup port follows its own lookups.
2. ``OP_PROBE`` at t chooses the way (matching key, else the lowest-numbered
   invalid way, else the pseudo-LRU victim) and writes that way's tag and
   data macros and its valid bit at the edge that ends t + 3, in the write
   slot t + 2. The top presents no request to that bank in t + 2 and no
   probe in t + 1 or t + 2. A lookup at t + 1 to the same set gets the new
   entry from the forwarding register unless the fill is dropped.
3. The bank loads ``tlbi_open`` and the criterion pins into a register in
   every cycle. A probe is compared with the copies of slots t and t + 1,
   and a match drops it (no write, no valid bit, no ``large_held``). The
   top raises ``tlbi_open`` no later than ``tlbi_clear_all`` and no later
   than the first sweep request of an invalidation, so an invalidation that
   first shows at t + 2 or later finds the written entry (specification,
   section 4.5).
4. ``OP_SWEEP`` at t reads all ways of set ``req_set``, matches them with
   the copy of the criterion taken at t, and clears the valid bits of the
   matching ways at the edge that ends t + 3. A way that a fill wrote at the
   edge that ends t + 2 is skipped.
5. A lookup at t copies ``tlbi_open`` and the criterion with its request.
   If the copy shows an open invalidation, a hit on an entry that matches
   the copy returns a miss.
6. A ``tlbi_clear_all`` pulse at t clears all valid flops and
   ``large_held`` at the edge that ends t + 1, and a lookup at t already
   sees the cleared bits. Where the clear and a fill's write meet on one
   edge, the clear wins, for the valid bit and for ``large_held``.
   ``large_held`` is set at the edge that ends t + 3 by a probe at t whose
   fill has a size other than 0 and is not dropped.
7. More than one matching way, or a matching way with a tag or data parity
   error, returns a miss with ``rsp_error`` and clears those ways. Both
   parities are checked in each way. The error takes precedence over the
   invalidation filter.

4 Register ring
===============

4.1 Packets
-----------

The ring carries one byte in each ``ring_clk`` cycle in which its valid is
high. A packet is three bytes in three consecutive cycles with valid high.
The packets are laid out as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 58

   * - Packet
     - Byte
     - Bits
     - Content
   * - request
     - B0
     - {0, write, hop[5:0]}
     - bit 7 is 0, bit 6 is 1 for a write, bits 5:0 count the nodes still to pass
   * - request
     - B1
     - address[7:0]
     - register address
   * - request
     - B2
     - data[7:0]
     - write data, also sent for a read and then ignored
   * - response
     - B0
     - {1, error, 000000}
     - bit 7 is 1, bit 6 is the error flag
   * - response
     - B1
     - address[7:0]
     - the request's address
   * - response
     - B2
     - data[7:0]
     - read data, or for a write the register's value after the write, 0 on error

4.2 Forwarding and access
-------------------------

A request with a hop count other than 0 is forwarded with the count less 1,
and a response packet is forwarded unchanged. A forwarded byte leaves on
``ring_out`` one ``ring_clk`` cycle after it arrived.

A request with hop count 0 is consumed. The node hands the access to the
``clk`` domain through a four-phase handshake and then sends its response.
The node performs each access, read or write, in one ``clk`` cycle (the
access cycle) between the ``ring_clk`` edge that samples the request's last
byte and the edge that launches the response's first byte. The response
starts within 16 ``ring_clk`` cycles of the request's last byte. In the
design its first byte leaves 9 ``ring_clk`` cycles after the last byte of
the request arrived when the core performs the access, and 3 to 9 cycles
after it when the access is answered with the core-reset error. Only one
request may be outstanding on the ring at a time. Bytes that arrive while
the node holds a consumed request are discarded, and the node takes a new
request whose first byte arrives after the last byte of its response has
left ``ring_out``.

A read returns error 0 and the register's value. A write returns error 0 and
the value after the write. An access to an address outside the map returns
error 1 and data 0. A write to ``ID``, ``CONFIG`` or ``STATUS`` is ignored and
returns error 1 and data 0. An access while the core reset is active returns
error 1 and data 0 and changes no register (section 5.1).

4.3 Register map
----------------

The registers are 8 bits wide, in the ``clk`` domain, and reset by the core
reset. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 10 60

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x5B
     - design identifier
   * - 0x01
     - ``CONFIG``
     - RO
     - 0x40 + ``WAYS``
     - [7:4] banks (4), [3:0] ``WAYS``
   * - 0x02
     - ``STATUS``
     - RO
     - 0x00
     - [0] an invalidation is open (from the cycle after acceptance through ``tlbi_done``), [4:1] ``large_held`` of banks 0 to 3, [7:5] 0
   * - 0x03
     - ``ERRORS``
     - RW, write clears
     - 0x00
     - count of lookup responses with ``error`` set on either port, counted at the end of the response's ``rsp_valid`` cycle, saturating at 255, cleared by a write of any value
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x00
     - [0] lookup disable (all lookups return a miss), [1] fill disable (every accepted fill is dropped, section 3.3), [7:2] read 0 and ignored on write
   * - 0x05
     - ``SCRATCH``
     - RW
     - 0x00
     - 8 bits with no function

Two error responses in one cycle (one on each port) add 2 to ``ERRORS``.

5 Reset behaviour at the ports
==============================

5.1 Core reset
--------------

A core reset alone (``rst_n`` low) is seen at the ports as follows:

1. Each ready output (``itlb_req_ready``, ``dtlb_req_ready``,
   ``walk_fill_ready``, ``tlbi_req_ready``) is low from at most 4 ``clk``
   cycles after ``rst_n`` falls until at least 3 cycles after ``rst_n``
   rises, and is high again within 10 cycles after ``rst_n`` rises. In the
   design the readies fall 3 ``clk`` edges after ``rst_n`` falls and rise 5
   edges after it rises.
2. ``itlb_rsp_valid``, ``dtlb_rsp_valid`` and ``tlbi_done`` are low while the
   readies are low, because their flops share the reset of the ready
   flops.
3. A transfer accepted between the fall of ``rst_n`` and the fall of its
   ready is discarded. Lookups whose response has not been presented before
   the readies fall get no response, and an open invalidation gets no
   ``tlbi_done``.
4. After the reset all lookups miss (all valid bits are clear), the
   ``large_held`` flags are clear and the ring registers hold their reset
   values, except for a ring write that takes effect under section 6,
   case 19.
5. A request in the first cycle in which a ready is high again is accepted
   and handled normally.
6. An L2 fill transfer that enters in the cycle in which ``rst_n`` falls or
   in the cycle after is passed normally. The pipe's valid registers are
   reset by the core reset, so the transfers in the pipe when they enter
   reset, and the transfers that enter while they are in reset, are lost.
   The testbench must therefore accept the loss of any transfer that enters
   from 2 cycles after ``rst_n`` falls until 10 cycles after it rises, and
   each transfer outside that window leaves two cycles later.
   ``l2_fill_out_valid`` is never high for a lost transfer, and
   ``l2_fill_out_data`` may change while the pipe is in reset.
7. The ring keeps forwarding packets. An access whose first byte arrives at
   least 8 ``clk`` cycles after ``rst_n`` falls and whose response has left
   ``ring_out`` before ``rst_n`` rises returns error 1 and data 0. A ring
   access whose first byte arrives 6 ``ring_clk`` cycles or more after both
   the rise of ``rst_n`` and the last byte of the response to any access in
   progress while ``rst_n`` was low is handled normally. In the design,
   with no access in progress, the ring registers take requests again about
   20 ns after the rise (specification, section 9.3), so an access whose first byte ``ring_clk`` takes
   up to 13.25 ns after the rise returns the error, and one taken 17.25 ns
   or more after it is handled normally.

5.2 Ring reset
--------------

A ring reset alone (``ring_rst_n`` low) is seen at the ports as follows:

1. ``ring_out_valid`` is low from at most 4 ``ring_clk`` cycles after
   ``ring_rst_n`` falls until the node leaves reset, and a packet in
   progress on ``ring_out`` may be cut short.
2. A request in progress is dropped and gets no response, unless its
   response has already started on ``ring_out`` when the node enters reset
   (at the third ``ring_clk`` edge after ``ring_rst_n`` falls, in the
   design). A read that is dropped changes no register. A write whose
   handshake is in progress may or may not take effect, and a later read
   returns the old or the written value.
3. A packet whose first byte arrives at least 6 ``ring_clk`` cycles after
   ``ring_rst_n`` rises is handled normally. In the design the node is held
   in reset through the second ``ring_clk`` edge after the rise. It discards
   the bytes that arrive in the first two cycles after the rise and takes
   the next byte as the first byte of a packet. A request whose first byte
   arrives in the third cycle after the rise, or later, gets its normal
   response. A request whose first byte arrives in the first cycle after the
   rise gets no response, and its third byte heads a new packet with the
   bytes that follow it without a gap.
4. The core side is unaffected. Lookups, fills, invalidations, the L2 fill
   bus and the register values other than a write in progress go on as
   before.

6 Collisions and ordering
=========================

The following table gives, for each place where requests can meet on one
address or resource, the outcome or a statement that the order is free.
Cycle numbers of the form t are bank slots as in section 3.6, and the others
are cycles at the ports.

.. list-table::
   :header-rows: 1
   :widths: 4 30 66

   * - No.
     - Case
     - Outcome
   * - 1
     - two ports to one bank in one cycle
     - One request waits for a later slot, and which one waits is free (the
       design lets the ports take turns at each bank). No request is lost,
       and each port keeps the order of its requests.
   * - 2
     - two ports to one page
     - Both requests go to one bank, so case 1 applies. Each gets the state
       of the set at its read under its key. With no fill, invalidation or
       error between the two reads, both see the same entry.
       The order of their pseudo-LRU updates is free.
   * - 3
     - lookup and fill on one set, lookup before the probe (slot t-1 or
       earlier)
     - The lookup does not see the fill.
   * - 4
     - lookup and fill on one set, between probe and write (slot t+1)
     - The lookup gets the new entry from the forwarding register. No request
       is presented in slot t+2.
   * - 5
     - lookup and fill on one set, after the write (slot t+3 or later)
     - The lookup reads the new entry from the macros. At the ports, each
       lookup accepted in or after the first cycle in which
       ``walk_fill_ready`` is high after the fill's acceptance sees the fill,
       and an earlier one may or may not.
   * - 6
     - two fills on one set, different keys
     - The second probe comes at least 3 slots after the first and reads the
       first fill's write. Each fill takes a free way if there is one,
       otherwise it evicts one entry of the set, never the one written last.
   * - 7
     - two fills on one page (same key)
     - The second fill reuses the first fill's way. One entry remains, with
       the fields of the fill accepted later.
   * - 8
     - a fill that matches an entry already present
     - The fill replaces that entry in its way and evicts nothing else. A
       fill of one ASID also replaces a global entry of the same VPN, because
       a lookup with its key would hit that entry. A global fill leaves
       non-global entries of other ASIDs in place, and a later lookup of such
       an ASID matches two ways and returns a miss with error, which clears
       both. If the fill's key matches more than one way, which of them it
       replaces is free.
   * - 9
     - lookup against an open invalidation
     - A lookup accepted in or before the acceptance cycle a may hit a
       matching entry only if its response comes before the ``tlbi_done``
       cycle, and otherwise it misses. A lookup accepted after cycle a never
       hits a
       matching entry written before cycle a. A lookup that reads after
       ``tlbi_done`` sees the matching entries removed.
   * - 10
     - fill against an open invalidation, accepted in or before cycle a
     - If it matches, it is either written and then removed by the sweep or
       the clear, or dropped, and lookups before ``tlbi_done`` may see it.
       ``tlbi_done`` waits until it is written or dropped, and no lookup
       responding after ``tlbi_done`` sees it.
   * - 11
     - fill against an open invalidation, not accepted by cycle a
     - A matching fill accepted in cycle a or later, up to and including the
       ``tlbi_done`` cycle, is dropped at the port in the cycle after its
       acceptance. A matching fill that was offered earlier and was still
       waiting in cycle a is always accepted in that window, because
       ``tlbi_done`` waits until it is dropped. A matching fill first
       offered after cycle a does not delay ``tlbi_done``, and when it is
       accepted after the ``tlbi_done`` cycle it is written. A fill that
       does not match is written normally and does not delay
       ``tlbi_done``.
   * - 12
     - fill and sweep on one set
     - A way written between the sweep's read and its clear is not cleared by
       it. The fill itself is compared with the criterion, and only a fill
       that does not match can be written then.
   * - 13
     - a walk in progress when an invalidation is accepted
     - The walker discards it unless its fill is already offered. An offered
       fill is held and then handled as case 11.
   * - 14
     - a second invalidation while one is open
     - ``tlbi_req_ready`` is low, and the second waits with valid held high. It
       can be accepted in the cycle after ``tlbi_done`` at the earliest.
       Invalidations are handled one at a time in acceptance order.
   * - 15
     - invalidate-all against lookups in flight
     - A lookup that read its set before the clear may hit and responds
       before the ``tlbi_done`` cycle. A lookup accepted after cycle a misses,
       unless it hits an entry of a fill accepted after the ``tlbi_done``
       cycle, because every fill accepted up to that cycle matches and is
       dropped or cleared. The ``large_held`` flags are
       cleared.
   * - 16
     - error in a set against other requests to that set
     - A lookup of the set already in flight may return the error as well,
       and each error response is counted once in ``ERRORS``. The ways are
       cleared before any lookup accepted in or after the cycle of the error
       response reads the set. A fill written into one of those ways between
       the erroneous read and the clear may be lost to the clear, which is
       free.
   * - 17
     - ring write to ``CONTROL`` against lookups in flight
     - Lookups accepted after the write's response has left ``ring_out`` see
       the new value, and lookups that responded before the request's first
       byte arrived saw the old one. For lookups in between it is free. While
       lookups are disabled the banks still clear ways in error, and the
       forced misses carry ``error`` 0 and are not counted.
   * - 18
     - ring write to ``ERRORS`` in the cycle of an error response
     - Whether that error is counted is free. The write's response carries 0.
   * - 19
     - ring access during a core reset
     - The access returns error 1 and data 0 and changes no register (section
       5.1, item 7). A response is always sent. An access that overlaps the
       start of the core reset returns either its normal response or that
       error, and afterwards the registers hold their reset values. An
       access that starts after ``rst_n`` falls and ends after it rises, or
       starts after the rise but earlier than section 5.1, item 7 requires
       for normal handling, returns either that error and changes no
       register, or its normal response and takes effect.
   * - 20
     - ring reset during a ring access
     - The packet is dropped and gets no response. A write may or may not take
       effect, and the core side is unaffected. The master sends the access
       again after the ring reset (section 5.2).
   * - 21
     - two ring requests at once
     - Only one may be outstanding. Bytes that arrive while the node holds a
       consumed request are discarded, whether addressed to this node or to
       another, and get no response.
   * - 22
     - L2 fill transfer during a core reset
     - The pipe's valid registers are reset by the core reset, so transfers
       in the pipe are lost, as are transfers that enter while it is in
       reset (section 5.1, item 6). The L2 fill bus has no ready, and the
       sender is not told.
   * - 23
     - lookup, fill or invalidation during a core reset
     - No port is ready, and none is accepted. Transfers accepted between the
       fall of ``rst_n`` and the fall of the ready are discarded, and
       requests in flight are lost (section 5.1).
   * - 24
     - core reset and ring reset together
     - Each domain behaves as for its reset alone. A ring access sent
       after the ring reset, while the core reset is still active, returns
       error 1 and data 0.
   * - 25
     - ring write to ``CONTROL`` against fills in flight
     - The change of ``CONTROL[1]`` decides fills by their check cycle. Among
       the fills accepted between the edge that samples the request's last
       byte and the edge that launches the response's first byte the
       outcome switches once. A fill already past its check cycle keeps its
       outcome (section 3.3).
