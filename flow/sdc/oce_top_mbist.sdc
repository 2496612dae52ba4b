# Top timing, memory BIST at speed
set timing_mode mbist
source [file join [file dirname [info script]] oce_top_common.tcl]
