# Constraints on the partition's own cells, read by its modes and by flat timing for each
# instance (partition_prefix is empty alone, the instance path with a slash in flat timing)

# The register files have a typical view alone.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# bist_mode_q hands the macros to their collars. It is held low only where its value really is
# constant: in the functional mode, and in scan capture, whose patterns load 0 into every register
# that carries bist_mode (production test, section "Pattern constraints"). In MBIST it starts, ends
# and aborts runs while the collars run, and in shift it moves along its chain, so both time it.
if {$timing_mode in {func capture}} {
    hold_register [get_cells ${partition_prefix}bist_mode_q*] 0
}
