# Partition clock pins against the mean of the top's registers, at the slow and the fast corner
# With both corners loaded, a clock pin's latest arrival is the slow corner's and its
# earliest the fast one's.
set block [ord::get_db_block]
set core_clock [get_clocks $::env(CORE_CLOCK_PORT)]

proc top_clock_pins {} {
  set pins {}
  foreach pin [all_registers -rise_clock $::core_clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![string match $::env(CLOCK_GATE_PATTERN) [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  expr {$sum / [llength $pins]}
}

# Top minus partition port registers, slow and fast
proc latency_gap {inst_name top_slow top_fast} {
  set pin [get_pins $inst_name/$::env(CORE_CLOCK_PORT)]
  set slow [expr {[get_property $pin arrival_max_rise] + [lindex $::env(PARTITION_PORT_LATENCY) 0]}]
  set fast [expr {[get_property $pin arrival_min_rise] + [lindex $::env(PARTITION_PORT_LATENCY) 1]}]
  list [expr {$top_slow - $slow}] [expr {$top_fast - $fast}]
}

proc gap_error {gap} {
  tcl::mathfunc::max [expr {abs([lindex $gap 0])}] [expr {abs([lindex $gap 1])}]
}

# One buffer right below the partition's clock pin, between the pin and its driver
proc add_pin_buffer {inst_name index} {
  set block [ord::get_db_block]
  set pin [[[$block findInst $inst_name] findITerm $::env(CORE_CLOCK_PORT)] getBBox]
  set dbu [$block getDefUnits]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {[$pin yMin] / double($dbu) - 2.0}]
  set buffer [insert_buffer -buffer_cell $::env(PARTITION_CLOCK_BUFFER) \
    -load_pins [get_pins $inst_name/$::env(CORE_CLOCK_PORT)] -location [list $x $y] \
    -buffer_name "clkbuf_partition_${index}" -net_name "clknet_partition_${index}"]
  return [get_full_name $buffer]
}

set top_pins [top_clock_pins]
set top_slow [mean_arrival $top_pins arrival_max_rise]
set top_fast [mean_arrival $top_pins arrival_min_rise]
puts [format "top registers: %d, mean latency %.1f ps slow, %.1f ps fast" [llength $top_pins] $top_slow $top_fast]

set index 0
foreach name $::env(PARTITION_INSTANCES) {
  set gap [latency_gap $name $top_slow $top_fast]
  set added 0
  # A buffer delays the partition at both corners, so it serves only where the partition
  # is early at one corner at least, and it stays only if the larger error falls.
  while {$added < $::env(PARTITION_CLOCK_BUFFERS_MAX) && [tcl::mathfunc::max {*}$gap] > 0} {
    set buffer [add_pin_buffer $name $index]
    incr index
    estimate_parasitics -placement
    set next [latency_gap $name $top_slow $top_fast]
    if {[gap_error $next] >= [gap_error $gap]} {
      remove_buffers [list $buffer]
      estimate_parasitics -placement
      break
    }
    set gap $next
    incr added
  }
  puts [format "%s: %d clock pin buffers, port registers %+.1f ps slow, %+.1f ps fast from the top's mean" \
    $name $added [expr {-[lindex $gap 0]}] [expr {-[lindex $gap 1]}]]
}
