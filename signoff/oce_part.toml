# Ontario-CE partition (oce_part), hardened once and placed four times
include = "signoff/oce_part.limits.toml"
design = "designs/oce_part.json"

[files]
synth = "build/flow/oce_part/synth.v"
def = "build/flow/oce_part/final.def"
gds = "build/flow/oce_part/final.gds"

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
input_ns = [0.0, 0.630]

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
output_ns = [0.0, 0.630]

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

[[mode]]
name = "shift"
sdc = ["flow/sdc/oce_part_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/oce_part_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/oce_part_mbist.sdc"]

# Macros
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The top's memories, which the top's bench runs around the partition
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first global placement; the RTL ties scan_out low"

# Unreachable saturation
[[coverage.exclude]]
module = "oce_branch_stats"
text = ["if (sum_wide[SUM_WIDTH] != sum_wide[SUM_WIDTH-1]) begin", "sum_updated = sum_wide[SUM_WIDTH] ?"]
reason = "an entry takes at most 4,032 updates of |y| <= 128 between two of its own merge slots, and a slot keeps at most 3/4 of the sum of an entry with a count of 64 or more, so |sum| stays below 1,548,292, under the 22-bit field's 2^21"

[[coverage.exclude]]
module = "oce_ls_accum"
text = ["if (r_wide[term][R_WIDTH] != r_wide[term][R_WIDTH-1]) begin", "r_next[term] = r_wide[term][R_WIDTH] ?"]
reason = "an R term adds at most 4 lanes x 9 = 36 a cycle and restarts every 4,096 cycles, so |R| <= 147,456, under the 20-bit field's 2^19"

[[coverage.exclude]]
module = "oce_ls_accum"
text = ["if (p_wide[k][P_WIDTH] != p_wide[k][P_WIDTH-1]) begin", "p_next[k] = p_wide[k][P_WIDTH] ?"]
reason = "a p term adds at most 4 lanes x 3 x 128 = 1,536 a cycle and restarts every 4,096 cycles, so |p| <= 6,291,456, under the 24-bit field's 2^23"
