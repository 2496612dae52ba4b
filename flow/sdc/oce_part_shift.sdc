# Partition timing, scan shift at 200 MHz
set timing_mode shift
source [file join [file dirname [info script]] oce_part_common.tcl]
