# Top timing for its timing views: the functional mode without port drivers
set timing_mode func

# The shared constraints give every input a driving cell, and the timing model would count the
# clock port's driver into every arc. set_driving_cell is therefore stubbed out while they are read.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
try {
    source [file join [file dirname [info script]] oce_top_common.tcl]
} finally {
    rename set_driving_cell {}
    rename view_set_driving_cell set_driving_cell
}
