include = "signoff/pic.limits.toml"
design = "design.json"

[files]
synth = "build/pic/synth/pic.v"
def = "build/pic/place/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/pic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pic_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"
