# Macros, scan and coverage of the partition, shared by both dies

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
