# ldm_slice, the hardened partition placed four times in ldm_top.
# Its port budgets are derived in the plan and kept in the project's own configuration.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # ceiling: twice the planned 16,000

[limits]
ir_drop_pct = 2.0              # the slice's share of the 3% per-rail target; the top has 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.57               # 116.64 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: the frozen RTL's signed-off cell area (370,150 um2) and the four
# 512x64 SRAMs (600,400 um2) at 52% of the core, with the 5 um core margin around it.
[[goal]]
figure = "die_area_um2"
max = 1904000
