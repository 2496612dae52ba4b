# Supply, macros, scan, crossings and coverage of the top, shared by both dies

# Supply: bump sites on a 50 um grid, centred on the die, two rows and eleven columns
# whose 16 um pads lie wholly over it; the rails alternate along and across the rows.
# Each bump feeds every M9 strap of its rail that lies wholly under its pad, at points
# 3 um apart. Generated from the grid's DEF by
#   python3 scripts/bump_sources.py --def build/flow/oce_top/pdn.def
# 11 x 2 sites at (30.80, 31.16) + 50 um steps
[power]
sources.VDD = [
    # bump at (30.80, 31.16)
    ["M9", 29.580, 25.16], ["M9", 29.580, 28.16], ["M9", 29.580, 31.16], ["M9", 29.580, 34.16], ["M9", 29.580, 37.16], ["M9", 35.580, 25.16], ["M9", 35.580, 28.16], ["M9", 35.580, 31.16], ["M9", 35.580, 34.16], ["M9", 35.580, 37.16],
    # bump at (130.80, 31.16)
    ["M9", 125.580, 25.16], ["M9", 125.580, 28.16], ["M9", 125.580, 31.16], ["M9", 125.580, 34.16], ["M9", 125.580, 37.16], ["M9", 131.580, 25.16], ["M9", 131.580, 28.16], ["M9", 131.580, 31.16], ["M9", 131.580, 34.16], ["M9", 131.580, 37.16], ["M9", 137.580, 25.16], ["M9", 137.580, 28.16], ["M9", 137.580, 31.16], ["M9", 137.580, 34.16], ["M9", 137.580, 37.16],
    # bump at (230.80, 31.16)
    ["M9", 227.580, 25.16], ["M9", 227.580, 28.16], ["M9", 227.580, 31.16], ["M9", 227.580, 34.16], ["M9", 227.580, 37.16], ["M9", 233.580, 25.16], ["M9", 233.580, 28.16], ["M9", 233.580, 31.16], ["M9", 233.580, 34.16], ["M9", 233.580, 37.16],
    # bump at (330.80, 31.16)
    ["M9", 329.580, 25.16], ["M9", 329.580, 28.16], ["M9", 329.580, 31.16], ["M9", 329.580, 34.16], ["M9", 329.580, 37.16], ["M9", 335.580, 25.16], ["M9", 335.580, 28.16], ["M9", 335.580, 31.16], ["M9", 335.580, 34.16], ["M9", 335.580, 37.16],
    # bump at (430.80, 31.16)
    ["M9", 425.580, 25.16], ["M9", 425.580, 28.16], ["M9", 425.580, 31.16], ["M9", 425.580, 34.16], ["M9", 425.580, 37.16], ["M9", 431.580, 25.16], ["M9", 431.580, 28.16], ["M9", 431.580, 31.16], ["M9", 431.580, 34.16], ["M9", 431.580, 37.16], ["M9", 437.580, 25.16], ["M9", 437.580, 28.16], ["M9", 437.580, 31.16], ["M9", 437.580, 34.16], ["M9", 437.580, 37.16],
    # bump at (530.80, 31.16)
    ["M9", 527.580, 25.16], ["M9", 527.580, 28.16], ["M9", 527.580, 31.16], ["M9", 527.580, 34.16], ["M9", 527.580, 37.16], ["M9", 533.580, 25.16], ["M9", 533.580, 28.16], ["M9", 533.580, 31.16], ["M9", 533.580, 34.16], ["M9", 533.580, 37.16],
    # bump at (80.80, 81.16)
    ["M9", 77.580, 75.16], ["M9", 77.580, 78.16], ["M9", 77.580, 81.16], ["M9", 77.580, 84.16], ["M9", 77.580, 87.16], ["M9", 83.580, 75.16], ["M9", 83.580, 78.16], ["M9", 83.580, 81.16], ["M9", 83.580, 84.16], ["M9", 83.580, 87.16],
    # bump at (180.80, 81.16)
    ["M9", 179.580, 75.16], ["M9", 179.580, 78.16], ["M9", 179.580, 81.16], ["M9", 179.580, 84.16], ["M9", 179.580, 87.16], ["M9", 185.580, 75.16], ["M9", 185.580, 78.16], ["M9", 185.580, 81.16], ["M9", 185.580, 84.16], ["M9", 185.580, 87.16],
    # bump at (280.80, 81.16)
    ["M9", 275.580, 75.16], ["M9", 275.580, 78.16], ["M9", 275.580, 81.16], ["M9", 275.580, 84.16], ["M9", 275.580, 87.16], ["M9", 281.580, 75.16], ["M9", 281.580, 78.16], ["M9", 281.580, 81.16], ["M9", 281.580, 84.16], ["M9", 281.580, 87.16], ["M9", 287.580, 75.16], ["M9", 287.580, 78.16], ["M9", 287.580, 81.16], ["M9", 287.580, 84.16], ["M9", 287.580, 87.16],
    # bump at (380.80, 81.16)
    ["M9", 377.580, 75.16], ["M9", 377.580, 78.16], ["M9", 377.580, 81.16], ["M9", 377.580, 84.16], ["M9", 377.580, 87.16], ["M9", 383.580, 75.16], ["M9", 383.580, 78.16], ["M9", 383.580, 81.16], ["M9", 383.580, 84.16], ["M9", 383.580, 87.16],
    # bump at (480.80, 81.16)
    ["M9", 479.580, 75.16], ["M9", 479.580, 78.16], ["M9", 479.580, 81.16], ["M9", 479.580, 84.16], ["M9", 479.580, 87.16], ["M9", 485.580, 75.16], ["M9", 485.580, 78.16], ["M9", 485.580, 81.16], ["M9", 485.580, 84.16], ["M9", 485.580, 87.16],
]
sources.VSS = [
    # bump at (80.80, 31.16)
    ["M9", 74.580, 25.16], ["M9", 74.580, 28.16], ["M9", 74.580, 31.16], ["M9", 74.580, 34.16], ["M9", 74.580, 37.16], ["M9", 80.580, 25.16], ["M9", 80.580, 28.16], ["M9", 80.580, 31.16], ["M9", 80.580, 34.16], ["M9", 80.580, 37.16], ["M9", 86.580, 25.16], ["M9", 86.580, 28.16], ["M9", 86.580, 31.16], ["M9", 86.580, 34.16], ["M9", 86.580, 37.16],
    # bump at (180.80, 31.16)
    ["M9", 176.580, 25.16], ["M9", 176.580, 28.16], ["M9", 176.580, 31.16], ["M9", 176.580, 34.16], ["M9", 176.580, 37.16], ["M9", 182.580, 25.16], ["M9", 182.580, 28.16], ["M9", 182.580, 31.16], ["M9", 182.580, 34.16], ["M9", 182.580, 37.16],
    # bump at (280.80, 31.16)
    ["M9", 278.580, 25.16], ["M9", 278.580, 28.16], ["M9", 278.580, 31.16], ["M9", 278.580, 34.16], ["M9", 278.580, 37.16], ["M9", 284.580, 25.16], ["M9", 284.580, 28.16], ["M9", 284.580, 31.16], ["M9", 284.580, 34.16], ["M9", 284.580, 37.16],
    # bump at (380.80, 31.16)
    ["M9", 374.580, 25.16], ["M9", 374.580, 28.16], ["M9", 374.580, 31.16], ["M9", 374.580, 34.16], ["M9", 374.580, 37.16], ["M9", 380.580, 25.16], ["M9", 380.580, 28.16], ["M9", 380.580, 31.16], ["M9", 380.580, 34.16], ["M9", 380.580, 37.16], ["M9", 386.580, 25.16], ["M9", 386.580, 28.16], ["M9", 386.580, 31.16], ["M9", 386.580, 34.16], ["M9", 386.580, 37.16],
    # bump at (480.80, 31.16)
    ["M9", 476.580, 25.16], ["M9", 476.580, 28.16], ["M9", 476.580, 31.16], ["M9", 476.580, 34.16], ["M9", 476.580, 37.16], ["M9", 482.580, 25.16], ["M9", 482.580, 28.16], ["M9", 482.580, 31.16], ["M9", 482.580, 34.16], ["M9", 482.580, 37.16],
    # bump at (30.80, 81.16)
    ["M9", 26.580, 75.16], ["M9", 26.580, 78.16], ["M9", 26.580, 81.16], ["M9", 26.580, 84.16], ["M9", 26.580, 87.16], ["M9", 32.580, 75.16], ["M9", 32.580, 78.16], ["M9", 32.580, 81.16], ["M9", 32.580, 84.16], ["M9", 32.580, 87.16],
    # bump at (130.80, 81.16)
    ["M9", 128.580, 75.16], ["M9", 128.580, 78.16], ["M9", 128.580, 81.16], ["M9", 128.580, 84.16], ["M9", 128.580, 87.16], ["M9", 134.580, 75.16], ["M9", 134.580, 78.16], ["M9", 134.580, 81.16], ["M9", 134.580, 84.16], ["M9", 134.580, 87.16],
    # bump at (230.80, 81.16)
    ["M9", 224.580, 75.16], ["M9", 224.580, 78.16], ["M9", 224.580, 81.16], ["M9", 224.580, 84.16], ["M9", 224.580, 87.16], ["M9", 230.580, 75.16], ["M9", 230.580, 78.16], ["M9", 230.580, 81.16], ["M9", 230.580, 84.16], ["M9", 230.580, 87.16], ["M9", 236.580, 75.16], ["M9", 236.580, 78.16], ["M9", 236.580, 81.16], ["M9", 236.580, 84.16], ["M9", 236.580, 87.16],
    # bump at (330.80, 81.16)
    ["M9", 326.580, 75.16], ["M9", 326.580, 78.16], ["M9", 326.580, 81.16], ["M9", 326.580, 84.16], ["M9", 326.580, 87.16], ["M9", 332.580, 75.16], ["M9", 332.580, 78.16], ["M9", 332.580, 81.16], ["M9", 332.580, 84.16], ["M9", 332.580, 87.16],
    # bump at (430.80, 81.16)
    ["M9", 428.580, 75.16], ["M9", 428.580, 78.16], ["M9", 428.580, 81.16], ["M9", 428.580, 84.16], ["M9", 428.580, 87.16], ["M9", 434.580, 75.16], ["M9", 434.580, 78.16], ["M9", 434.580, 81.16], ["M9", 434.580, 84.16], ["M9", 434.580, 87.16],
    # bump at (530.80, 81.16)
    ["M9", 524.580, 75.16], ["M9", 524.580, 78.16], ["M9", 524.580, 81.16], ["M9", 524.580, 84.16], ["M9", 524.580, 87.16], ["M9", 530.580, 75.16], ["M9", 530.580, 78.16], ["M9", 530.580, 81.16], ["M9", 530.580, 84.16], ["M9", 530.580, 87.16], ["M9", 536.580, 75.16], ["M9", 536.580, 78.16], ["M9", 536.580, 81.16], ["M9", 536.580, 84.16], ["M9", 536.580, 87.16],
]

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
reason = "the TAP's reset flag holds bist_mode low ahead of the core's bist_mode synchronizer, as trst_n does; it clears one tck edge after BIST_CTRL, so its fall never raises bist_mode"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.reset_first", "u_tap.reset_hold"]
reason = "the TAP's two asynchronous registers: set while trst_n is low, so that a power-up with tck parked cannot come up in test mode; reset_first is cleared by the next tck edge and reset_hold by the one after"

[[crossing]]
scheme = "other"
from = ["trst_n", "u_tap.reset_hold", "u_tap.test_ctrl"]
to = ["u_reg_port.u_reg_clock_mux.u_cell", "u_tap.u_data_clock_mux.u_cell"]
modes = ["tap"]
reason = "test_mode selects the clock muxes; it changes only at an update of TEST_CTRL during test set-up and at an assertion of trst_n, with the register port and the TAP data registers idle; reset_hold clears one tck edge after TEST_CTRL, so its fall never changes test_mode"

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
from = ["u_tap.u_controller.capture_dr", "u_tap.u_controller.shift_dr", "u_tap.bypass_shift", "u_tap.idcode_shift", "u_tap.status_shift"]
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
module = "oce_ref_store"
text = ["end else if (pair_index[5*t +: 5] == expected) begin"]
reason = "a partition sends the 32 REFPAIR packets of a fresh set in order from pair 0, and only a core reset clears expected, together with the streams, so a pair other than 0 always equals expected"
