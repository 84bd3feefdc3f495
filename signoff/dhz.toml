include = "signoff/dhz.limits.toml"
design = "design.json"

[files]
synth = "build/dhz/synth/dhz.v"
odb = "build/dhz/route/final.odb"
gds = "build/dhz/route/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dhz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dhz_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low"
