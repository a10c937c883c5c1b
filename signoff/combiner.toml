# ==========================================================================
# combiner.toml : sign-off configuration of the combiner level
# ==========================================================================

include = "signoff/combiner.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ---------- memories ----------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------- modes ----------
[[mode]]
name = "func"
sdc  = ["constraints/combiner_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/combiner_shift.sdc"]

# ---------- scan ----------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the ports stand in the RTL with outputs low"
