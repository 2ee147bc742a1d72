include = "signoff/ldm_top.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/ldm_top/1_synth.v"
odb = "build/ldm_top/final.odb"
gds = "build/ldm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldm_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "ldm_slice"
lef = "build/ldm_slice/views/ldm_slice.lef"
gds = "build/ldm_slice/final.gds"
lib = { slow = "build/ldm_slice/views/ldm_slice_slow.lib", typical = "build/ldm_slice/views/ldm_slice_typ.lib", fast = "build/ldm_slice/views/ldm_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
