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

# The slice's bench runs inside the whole block, which has the configuration banks
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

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

# The SRAM Liberty limits A_DOUT to 6.4e-14 pF, a value meant in farads, which no load meets.
# Both SDC files hold these pins to 64 fF, the top of their delay tables.
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF units; the SDC sets 0.064 pF"

# The result record's bits 31 to 27 are 0 by the specification (Result record), so their
# register outputs are tied low
[[allow]]
what = "constant_output"
names = ["rsp_data[27]", "rsp_data[28]", "rsp_data[29]", "rsp_data[30]", "rsp_data[31]"]
reason = "bits 31 to 27 of every result record are 0 by the specification"
