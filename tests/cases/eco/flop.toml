# refused: flop held: no free SDFHx1 within 21.2 um of the registers it serves has two chain neighbours on one ungated leaf of the clk tree within its reach of 4.5 um
[nets.value_n]
register = "g_lane[0].u_branch_stats.last_value[52]"

[flop]
name = "held"
kind = "SDFHx1"
D = "held_next"
near = ["g_lane[0].u_branch_stats.last_value[52]"]

[[gate]]
name = "held_next"
kind = "INVx2"
inputs = { A = "value_n" }
