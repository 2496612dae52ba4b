# Ontario-CE partition of the 1.2 GHz grade (oce_part_1200), hardened once and placed four times
include = ["signoff/oce_part_1200.limits.toml", "signoff/oce_part_common.toml"]
design = "designs/oce_part_1200.json"

[files]
synth = "build/flow/oce_part_1200/synth.v"
def = "build/flow/oce_part_1200/final.def"
gds = "build/flow/oce_part_1200/final.gds"

# Port budgets
# The detector ports are the die's pins, so they keep the die's 330 ps. The south ports face a
# top register one hop away, and the top keeps two thirds of the period for its side. scan_en
# and scan_in come from the die's west pins through the top, which keeps the pin's budget and its
# own wire.
[[timing.port]]
name = ["smp_*", "dec_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.015, 0.330]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ref_*"]
modes = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 0.330]
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "epoch_start", "fit_dn_*", "bist_mode", "bist_cmd_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["scan_en"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["fit_up_*", "bist_fail*"]
modes = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["flow/sdc/oce_part_func.sdc"]
vars = { CORE_CLOCK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/oce_part_shift.sdc"]
vars = { CORE_CLOCK_PERIOD = "833" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/oce_part_capture.sdc"]
vars = { CORE_CLOCK_PERIOD = "833" }

[[mode]]
name = "mbist"
sdc = ["flow/sdc/oce_part_mbist.sdc"]
vars = { CORE_CLOCK_PERIOD = "833" }
