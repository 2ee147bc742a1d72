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
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; each slice's scan input then comes from the top's segment of its chain, and the slice reads it only while scan_en is high"

[[allow]]
what = "unread_input"
names = ["desc_data[240]", "desc_data[241]", "desc_data[242]", "desc_data[243]", "desc_data[244]", "desc_data[245]", "desc_data[246]", "desc_data[247]", "desc_data[248]", "desc_data[249]", "desc_data[250]", "desc_data[251]", "desc_data[252]", "desc_data[253]", "desc_data[254]", "desc_data[255]", "desc_side[13]", "desc_side[14]", "desc_side[15]"]
reason = "descriptor bits 255 to 240 are used by neither beat, and sideband bits 15 to 13 are reserved and ignored by the specification"

[[allow]]
what = "constant_output"
names = ["res_data[27]", "res_data[28]", "res_data[29]", "res_data[30]", "res_data[31]"]
reason = "bits 31 to 27 of every result record are 0 by the specification"
