# Ledsham-DMAP sign-off configuration
include = ["signoff/dmap.limits.toml", "signoff/dmap_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/dmap/synth/1_2_yosys.v"
odb = "build/dmap/final/6_final.odb"
gds = "build/dmap/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmap_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan chains, stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, and the RTL ties scan_out low"
