# Buffers at the partitions' clock pins, and their port registers against the top's mean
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

# Partition port registers minus the top's mean, slow and fast
proc latency_offset {inst_name top_slow top_fast} {
  set pin [get_pins $inst_name/$::env(CORE_CLOCK_PORT)]
  set slow [expr {[get_property $pin arrival_max_rise] + [lindex $::env(PARTITION_PORT_LATENCY) 0]}]
  set fast [expr {[get_property $pin arrival_min_rise] + [lindex $::env(PARTITION_PORT_LATENCY) 1]}]
  list [expr {$slow - $top_slow}] [expr {$fast - $top_fast}]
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
dict for {name count} $::env(PARTITION_CLOCK_BUFFERS) {
  for {set added 0} {$added < $count} {incr added} {
    add_pin_buffer $name $index
    incr index
  }
}
estimate_parasitics -placement
foreach name $::env(PARTITION_INSTANCES) {
  set offset [latency_offset $name $top_slow $top_fast]
  puts [format "%s: port registers %+.1f ps slow, %+.1f ps fast from the top's mean (estimate)" \
    $name {*}$offset]
}
