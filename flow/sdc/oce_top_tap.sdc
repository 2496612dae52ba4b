# Top timing, TAP access with test_mode and bist_mode switching
set timing_mode tap
source [file join [file dirname [info script]] oce_top_common.tcl]
