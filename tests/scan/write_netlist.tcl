set_thread_count $::env(SCAN_THREADS)
read_db $::env(SCAN_LAYOUT)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $::env(SCAN_LAYOUT)"
}
set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr flops
  }
}
if {$flops == 0} {
  error "$::env(SCAN_LAYOUT) has no scan flops, so it is not stitched"
}
write_verilog $::env(SCAN_NETLIST)
puts "scan netlist: [$block getName], $flops scan flops, written to $::env(SCAN_NETLIST)"
