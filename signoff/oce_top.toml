# Ontario-CE estimator top (oce_top) with its four hardened partitions
include = "signoff/oce_top.limits.toml"
design = "designs/oce_top.json"

[vars]
partition = "build/flow/oce_part"

[files]
synth = "build/flow/oce_top/synth.v"
def = "build/flow/oce_top/final.def"
gds = "build/flow/oce_top/final.gds"

# Supply: each rail's bumps stand every 50 um along the strip (VDD at x = 12.5 + 50k um,
# VSS at 37.5 + 50k um), each a 16 um pad over the M9 strap of its rail at mid-height;
# every bump feeds its strap at five points under the pad.
[power]
sources.VDD = [
    ["M9", 12.5, 47.0], ["M9", 12.5, 50.5], ["M9", 12.5, 54.0], ["M9", 12.5, 57.5], ["M9", 12.5, 61.0],
    ["M9", 62.5, 47.0], ["M9", 62.5, 50.5], ["M9", 62.5, 54.0], ["M9", 62.5, 57.5], ["M9", 62.5, 61.0],
    ["M9", 112.5, 47.0], ["M9", 112.5, 50.5], ["M9", 112.5, 54.0], ["M9", 112.5, 57.5], ["M9", 112.5, 61.0],
    ["M9", 162.5, 47.0], ["M9", 162.5, 50.5], ["M9", 162.5, 54.0], ["M9", 162.5, 57.5], ["M9", 162.5, 61.0],
    ["M9", 212.5, 47.0], ["M9", 212.5, 50.5], ["M9", 212.5, 54.0], ["M9", 212.5, 57.5], ["M9", 212.5, 61.0],
    ["M9", 262.5, 47.0], ["M9", 262.5, 50.5], ["M9", 262.5, 54.0], ["M9", 262.5, 57.5], ["M9", 262.5, 61.0],
    ["M9", 312.5, 47.0], ["M9", 312.5, 50.5], ["M9", 312.5, 54.0], ["M9", 312.5, 57.5], ["M9", 312.5, 61.0],
    ["M9", 362.5, 47.0], ["M9", 362.5, 50.5], ["M9", 362.5, 54.0], ["M9", 362.5, 57.5], ["M9", 362.5, 61.0],
    ["M9", 412.5, 47.0], ["M9", 412.5, 50.5], ["M9", 412.5, 54.0], ["M9", 412.5, 57.5], ["M9", 412.5, 61.0],
    ["M9", 462.5, 47.0], ["M9", 462.5, 50.5], ["M9", 462.5, 54.0], ["M9", 462.5, 57.5], ["M9", 462.5, 61.0],
    ["M9", 512.5, 47.0], ["M9", 512.5, 50.5], ["M9", 512.5, 54.0], ["M9", 512.5, 57.5], ["M9", 512.5, 61.0],
]
sources.VSS = [
    ["M9", 37.5, 47.0], ["M9", 37.5, 50.5], ["M9", 37.5, 54.0], ["M9", 37.5, 57.5], ["M9", 37.5, 61.0],
    ["M9", 87.5, 47.0], ["M9", 87.5, 50.5], ["M9", 87.5, 54.0], ["M9", 87.5, 57.5], ["M9", 87.5, 61.0],
    ["M9", 137.5, 47.0], ["M9", 137.5, 50.5], ["M9", 137.5, 54.0], ["M9", 137.5, 57.5], ["M9", 137.5, 61.0],
    ["M9", 187.5, 47.0], ["M9", 187.5, 50.5], ["M9", 187.5, 54.0], ["M9", 187.5, 57.5], ["M9", 187.5, 61.0],
    ["M9", 237.5, 47.0], ["M9", 237.5, 50.5], ["M9", 237.5, 54.0], ["M9", 237.5, 57.5], ["M9", 237.5, 61.0],
    ["M9", 287.5, 47.0], ["M9", 287.5, 50.5], ["M9", 287.5, 54.0], ["M9", 287.5, 57.5], ["M9", 287.5, 61.0],
    ["M9", 337.5, 47.0], ["M9", 337.5, 50.5], ["M9", 337.5, 54.0], ["M9", 337.5, 57.5], ["M9", 337.5, 61.0],
    ["M9", 387.5, 47.0], ["M9", 387.5, 50.5], ["M9", 387.5, 54.0], ["M9", 387.5, 57.5], ["M9", 387.5, 61.0],
    ["M9", 437.5, 47.0], ["M9", 437.5, 50.5], ["M9", 437.5, 54.0], ["M9", 437.5, 57.5], ["M9", 437.5, 61.0],
    ["M9", 487.5, 47.0], ["M9", 487.5, 50.5], ["M9", 487.5, 54.0], ["M9", 487.5, 57.5], ["M9", 487.5, 61.0],
    ["M9", 537.5, 47.0], ["M9", 537.5, 50.5], ["M9", 537.5, 54.0], ["M9", 537.5, 57.5], ["M9", 537.5, 61.0],
]

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["flow/sdc/oce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/oce_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/oce_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/oce_top_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["flow/sdc/oce_top_tap.sdc"]

# Hardened partition
[[macro]]
name = "oce_part"
lef = "$partition/oce_part.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/oce_part_ss.lib", typical = "$partition/oce_part_tt.lib", fast = "$partition/oce_part_ff.lib" }

# Memories, at the top and inside the partitions
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first global placement; the RTL ties scan_out low"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves a partition or changes clock tree"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "shift", "capture", "mbist", "tap"]
reason = "each reset enters through the two-flop oce_sync of its own domain"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_reset_sync.stage_first", "u_bist_mode_sync.stage_first"]
reason = "trst_n enters the TAP through oce_sync, and it gates bist_mode low ahead of the core's bist_mode synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_tap.reset_hold"]
reason = "the TAP's reset flag holds bist_mode low ahead of the core's bist_mode synchronizer, as trst_n does"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.reset_hold"]
reason = "the TAP's one asynchronous register: set while trst_n is low, so that a power-up with tck parked cannot come up in test mode; cleared by the next tck edge"

[[crossing]]
scheme = "other"
from = ["trst_n", "u_tap.reset_hold", "u_tap.test_ctrl"]
to = ["u_reg_port.u_reg_clock_mux.u_cell", "u_tap.u_data_clock_mux.u_cell"]
modes = ["tap"]
reason = "test_mode selects the clock muxes; it changes only during test set-up, while the register port and the TAP data registers are idle"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_front.request", "u_reg_port.u_registers.acknowledge"]
reason = "four-phase request and acknowledge, each through oce_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_front.request_we", "u_reg_port.u_front.request_address", "u_reg_port.u_front.request_wdata"]
reason = "the request word is held while the request is high and copied by the core after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_registers.acknowledge_data"]
reason = "the read data is held while the acknowledge is high and copied by the front end after the acknowledge synchronizer"

# Register port in test mode
[[crossing]]
scheme = "static"
from = ["reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes = ["shift", "capture"]
reason = "in test mode the register-port tree runs on clk and the tester holds the register port idle"

# TAP and MBIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_ctrl"]
reason = "bist_mode and the BIST start bit reach the core through oce_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "done reaches the TAP data tree through oce_sync"

[[crossing]]
scheme = "static"
from = ["u_link_*.bist_fail_out", "u_link_*.bist_fail_addr_out", "u_ref_store.u_ram.u_collar.fail", "u_ref_store.u_ram.u_collar.first_addr", "u_tap_history.u_ram.u_collar.fail", "u_tap_history.u_ram.u_collar.first_addr"]
to = ["u_tap.status_shift"]
reason = "the BIST results are static from before done rises until the next start, and BIST_STATUS is read only after done"

[[crossing]]
scheme = "other"
from = ["u_tap.u_controller.state", "u_tap.bypass_shift", "u_tap.idcode_shift", "u_tap.status_shift"]
modes = ["tap"]
reason = "with test_mode set the TAP data registers run on clk and are not scanned through the TAP; only TEST_CTRL and BIST_CTRL, on the raw tck tree, are used then"

# Scan pins outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "capture", "mbist", "tap"]
reason = "scan_in is held outside shift; the scan input of the first flop of each chain keeps its check"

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

[[coverage.exclude]]
module = "oce_solver"
text = ["default: state <= IDLE;"]
reason = "the state register is reset to IDLE and only loaded with one of its 27 named codes, so codes 27 to 31 never occur"

[[coverage.exclude]]
module = "oce_fit_control"
text = ["end else if (refpair_pair[5*t +: 5] == expected_pair[5*t +: 5]) begin"]
reason = "a partition sends the 32 REFPAIR packets of a fresh set in order from pair 0, and a core reset clears the streams and expected_pair together, so a pair other than 0 always equals expected_pair"
