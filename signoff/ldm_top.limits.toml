# ldm_top, the block's top level, with four ldm_slice partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # ceiling: twice the planned 13,000 of its own

[limits]
ir_drop_pct = 1.0              # the top's share of the 3% per-rail target; each slice has 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.57               # 116.64 MHz, six times the 19.44 MHz SyncE reference
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# Result bus and its ready, toward the neighbor whose capture flops sit beyond its input stage.
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# Descriptor bus and its ready, toward the abutting packet processor.
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained workload: one request every two cycles, and the uncontended latency.
[[goal]]
figure = "bench_reply_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 15

# Outline at RTL freeze: two columns of slices at their 52% outline, the 700 um spine between
# them, the 50 um channel and the 40 um edges, about 4,015 by 2,485 um at most.
[[goal]]
figure = "die_area_um2"
max = 9980000
