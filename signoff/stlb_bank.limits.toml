# Hexastyle-STLB bank partition (stlb_bank): limits of the specification

kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 1.0

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------- outline, fixed at RTL freeze
# 125.28 x 120.96 um: macros and synthesized cells at 53% starting utilization

[[goal]]
figure = "die_area_um2"
max = 15160
