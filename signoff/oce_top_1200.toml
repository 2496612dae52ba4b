# Ontario-CE estimator top of the 1.2 GHz grade (oce_top_1200) with its four hardened partitions
include = ["signoff/oce_top_1200.limits.toml", "signoff/oce_top_common.toml"]
design = "designs/oce_top_1200.json"

[vars]
partition = "build/flow/oce_part_1200"

[files]
synth = "build/flow/oce_top_1200/synth.v"
def = "build/flow/oce_top_1200/final.def"
gds = "build/flow/oce_top_1200/final.gds"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["flow/sdc/oce_top_func.sdc"]
vars = { CORE_CLOCK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/oce_top_shift.sdc"]
vars = { CORE_CLOCK_PERIOD = "833" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/oce_top_capture.sdc"]
vars = { CORE_CLOCK_PERIOD = "833" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/oce_top_mbist.sdc"]
vars = { CORE_CLOCK_PERIOD = "833" }

[[mode]]
name = "tap"
sdc = ["flow/sdc/oce_top_tap.sdc"]
vars = { CORE_CLOCK_PERIOD = "833" }
