# Partition timing for its timing views: the flow constraints without port drivers
set timing_mode view
source [file join [file dirname [info script]] oce_part_common.tcl]
