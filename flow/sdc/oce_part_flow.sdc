# Partition timing, synthesis and layout, with the test controls free
set timing_mode flow
source [file join [file dirname [info script]] oce_part_common.tcl]
