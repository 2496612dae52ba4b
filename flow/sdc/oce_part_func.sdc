# Partition timing, functional mode
set timing_mode func
source [file join [file dirname [info script]] oce_part_common.tcl]
