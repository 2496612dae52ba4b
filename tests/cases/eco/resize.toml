# refused: the patch resizes a placed cell (g_lane[0].u_branch_stats.last_value[52]$_DFF_P_)
[[resize]]
cell = "g_lane[0].u_branch_stats.last_value[52]$_DFF_P_"
kind = "SDFHx2"
