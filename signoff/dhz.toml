include = "signoff/dhz.limits.toml"
design = "design.json"

[vars]
layout = "build/dhz"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# The kit's extra rules run at a release; the main deck runs on every run.
[decks]
extra_rules = false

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

# PORT BUDGETS OF THE TEST PORTS AND OF SHIFT MODE
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.35]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "vi_*"
modes = ["shift"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "vo_*"
modes = ["shift"]
output_ns = [0.0, 3.35]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_store.u_gs*.u_macro/A_DOUT*", "u_stats.u_st.u_macro/A_DOUT*", "u_refine.u_rb*.u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for 0.064 pF; the SDC sets 0.064 pF on these pins"
