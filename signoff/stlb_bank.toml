# ============================================================================
# stlb_bank.toml
# Sign-off configuration of the bank partition
# ============================================================================

include = ["signoff/stlb_bank.limits.toml", "flow/stlb_bank/power_sources.toml"]
design  = "designs/stlb_bank.json"

[files]
synth = "build/stlb_bank/1_synth.v"
odb   = "build/stlb_bank/6_final.odb"
gds   = "build/stlb_bank/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/stlb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stlb_bank.shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/stlb_sram_fault_pkg.sv", "rtl/macro/fakeram7_128x64.sv"]

# ---------------------------------------------------------------- port budgets of the partition
# One set for all four placed contexts, derived in the specification
# (Budgets, bank ports) from the spine flight to the farthest bank.

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.620]
output_ns = [0.0, 0.700]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"
