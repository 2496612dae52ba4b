# Partition timing, memory BIST at speed
set timing_mode mbist
source [file join [file dirname [info script]] oce_part_common.tcl]
