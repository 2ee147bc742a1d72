include = "signoff/ldm_slice.limits.toml"
design = "designs/ldm_slice.json"
patience = 4

[files]
synth = "build/ldm_slice/1_synth.v"
odb = "build/ldm_slice/final.odb"
gds = "build/ldm_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldm_slice.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Port budgets of the slice, from the plan's budget section
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.1, 4.3]
output_ns = [0.1, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.1, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
