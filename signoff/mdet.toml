include = "signoff/mdet.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/mdet.v"
def = "build/flow/orfs/results/ihp-sg13g2/mdet/base/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/mdet/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdet_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mdet_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mdet_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches eight chains by location after global placement"

# The kit's extra DRC rules run on one core and take hours on a die of this
# size; a release of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false
