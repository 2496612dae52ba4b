# ECO 2: MBIST abort flag as STATUS bit 10, and revision 2 on the 1.06 GHz die

# Join points in the released netlist
[nets.running_n]
register = "u_mbist.running"

[nets.draining_n]
register = "u_mbist.draining"

[nets.start_edge]
register = "u_mbist.start_edge"
polarity = "inverted"

[nets.start_edge_n]
register = "u_mbist.start_edge"

[nets.bist_mode]
register = "u_bist_mode_sync.stage_second"
polarity = "inverted"

[nets.bist_mode_n]
register = "u_bist_mode_sync.stage_second"

[nets.core_running]
register = "core_rst_n"
polarity = "inverted"

# STATUS selected by the low address bits, low active
[nets.status_low_n]
cone = "u_reg_port.u_registers.acknowledge_data[8]"
variables = { address = "u_reg_port.u_registers.access_address[0:5]" }
function = "address != 0x08"

# A register read that the held word takes: address 0x000 to 0x03f, no write, no window data
[nets.read_qualifier]
cone = "u_reg_port.u_registers.acknowledge_data[9]"
variables = { address = "u_reg_port.u_registers.access_address[6:11]", state = "u_reg_port.u_registers.access_state[0:2]", write = "u_reg_port.u_registers.access_we" }
function = "address == 0 and write == 0 and state != 3"

# Bit 10 of the held word's input, before its last inverter
[nets.bit10_n]
inverter_input = "u_reg_port.u_registers.acknowledge_data[10]"

# Abort flag, held as its complement so that QN reads the flag
[flop]
name = "abort"
kind = "SDFHx1"
D = "abort_next_n"
near = ["u_mbist.running", "u_mbist.draining", "u_mbist.start_edge", "u_reg_port.u_registers.acknowledge_data[10]"]

# Read path: bit 10 of the held word takes the flag at STATUS
[[join]]
register = "u_reg_port.u_registers.acknowledge_data[10]"
pin = "D"
net = "status_bit10"

[[gate]]
name = "status_bit10"
kind = "OAI22x1"
inputs = { A1 = "status_read_n", A2 = "status_low_n", B1 = "bit10_n", B2 = "bit10_n" }

[[gate]]
name = "status_read_n"
kind = "NAND2x1"
inputs = { A = "abort", B = "read_qualifier" }

# Next state: set on a fall of bist_mode in a run, its drain or a start's cycle, cleared by a
# start and by a core reset
[[gate]]
name = "abort_next_n"
kind = "OAI22x1"
inputs = { A1 = "abort_on_fall", A2 = "abort_start", B1 = "core_running", B2 = "core_running" }

[[gate]]
name = "abort_on_fall"
kind = "AOI22x1"
inputs = { A1 = "running_n", A2 = "draining_n", B1 = "bist_mode", B2 = "bist_mode" }

[[gate]]
name = "abort_start"
kind = "AO22x1"
inputs = { A1 = "start_edge", A2 = "bist_mode_n", B1 = "start_edge_n", B2 = "abort" }

# IDCODE version from 1 to 2: bit 28 to its tie-low, bit 29 to its tie-high
[revision]
cells = "u_tap.u_revision"
from = 1
to = 2
