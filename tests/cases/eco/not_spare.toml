# refused: gate inverted: g_lane[0].u_branch_stats.last_value[52]$_DFF_P_ is not a spare or a revision cell
[nets.value_n]
register = "g_lane[0].u_branch_stats.last_value[52]"

[[join]]
register = "g_lane[0].u_branch_stats.last_value[53]"
pin = "SI"
net = "inverted"

[[gate]]
name = "inverted"
kind = "INVx2"
cell = "g_lane[0].u_branch_stats.last_value[52]$_DFF_P_"
inputs = { A = "value_n" }
