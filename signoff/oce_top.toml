# Ontario-CE estimator top (oce_top) with its four hardened partitions
include = ["signoff/oce_top.limits.toml", "signoff/oce_top_common.toml"]
design = "designs/oce_top.json"

[vars]
partition = "build/flow/oce_part"

[files]
synth = "build/flow/oce_top/synth.v"
def = "build/flow/oce_top/final.def"
gds = "build/flow/oce_top/final.gds"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["flow/sdc/oce_top_func.sdc"]
vars = { CORE_CLOCK_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/oce_top_shift.sdc"]
vars = { CORE_CLOCK_PERIOD = "943" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/oce_top_capture.sdc"]
vars = { CORE_CLOCK_PERIOD = "943" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/oce_top_mbist.sdc"]
vars = { CORE_CLOCK_PERIOD = "943" }

[[mode]]
name = "tap"
sdc = ["flow/sdc/oce_top_tap.sdc"]
vars = { CORE_CLOCK_PERIOD = "943" }
