# refused: gate majority: no reach is known for MAJx2, so no group holds it within reach
[nets.value_n]
register = "g_lane[0].u_branch_stats.last_value[52]"

[[join]]
register = "g_lane[0].u_branch_stats.last_value[53]"
pin = "SI"
net = "majority"

[[gate]]
name = "majority"
kind = "MAJx2"
inputs = { A = "value_n", B = "value_n", C = "value_n" }
