include = "signoff/mdet.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/mdet/base/1_2_yosys.v"
def = "build/flow/results/mdet/base/6_final.def"
gds = "build/flow/results/mdet/base/6_final.gds"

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
