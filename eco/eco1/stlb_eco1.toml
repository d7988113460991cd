# ============================================================================
# stlb_eco1.toml
# Sign-off configuration of the top after ECO 1
# ============================================================================

# The top's limits hold unchanged. The design is the patched copy that
# make eco1-sources writes, and its netlist the resynthesized patched RTL.
include  = ["signoff/stlb.limits.toml", "flow/stlb/power_sources.toml"]
design   = "build/eco1/src/design.json"
patience = 3

[files]
synth = "build/eco1/1_synth.v"
odb   = "build/eco1/6_final.odb"
gds   = "build/eco1/6_final.gds"

# ---------------------------------------------------------------- metal-only change
# Spare cells and wires only, on the base's final database.

# The change and the router's repairs around it take M1 to M6 and the vias
# up to V5. M7 and above, with their vias, must not change.
[frozen]
start  = "build/stlb/6_final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 1 wires spare cells placed in the base and reroutes the nets that gain or lose a pin"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/stlb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stlb.shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/stlb_sram_fault_pkg.sv", "rtl/macro/fakeram7_128x64.sv"]

[[macro]]
name = "stlb_bank"
lef  = "build/stlb_views/stlb_bank.lef"
gds  = "build/stlb_bank/6_final.gds"
lib  = { slow = "build/stlb_views/stlb_bank_ss.lib", typical = "build/stlb_views/stlb_bank_tt.lib", fast = "build/stlb_views/stlb_bank_ff.lib" }

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"

# ---------------------------------------------------------------- clock domain crossings
# The ring node on ring_clk and the ring registers on clk meet in a
# four-phase handshake (specification, section 9.1).

[[crossing]]
scheme = "synchroniser"
from   = ["access_req", "access_ack", "core_ready"]
reason = "handshake request and acknowledge, and the core's ready, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["access_address", "access_write", "access_data"]
reason = "held by the ring node from the rise of the request until the acknowledge returns; the ring registers load from them only while their synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["result_data", "result_error"]
reason = "held by the ring registers from the rise of the acknowledge until the request falls; the ring node loads them only after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets, released through their reset synchronizers"

# ---------------------------------------------------------------- coverage exclusions
# The implicit else below is START with a stale acknowledge still high. A
# model check shows it unreachable at the functional clock periods.

[[coverage.exclude]]
module = "stlb_ring_node"
text   = ["end else if (!ack_sync) begin"]
reason = "unreachable at clk 1.111 ns and ring_clk 4.0 ns, proved by formal/ring_stale_ack.sby (make proofs): the acknowledge of an access cut by a ring reset falls through the node's synchronizer before the next request's three bytes bring the node to START"
