# Partition timing, scan capture at speed
set timing_mode capture
source [file join [file dirname [info script]] oce_part_common.tcl]
