# Technology, cells and macros at the slow and fast corners, read by the stages from the clock tree on
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# The macros have a typical view alone, which serves both corners under the SDC's wider derate.
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner fast $lib
}
