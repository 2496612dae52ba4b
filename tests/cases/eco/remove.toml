# refused: the patch removes a placed cell (g_lane[0].u_branch_stats.last_value[52]$_DFF_P_)
[[remove]]
cell = "g_lane[0].u_branch_stats.last_value[52]$_DFF_P_"
