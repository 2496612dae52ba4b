# Stage figures: slack by corner, the clock tree, limits, cell area and hold buffers
set report $::env(RESULTS_DIR)/${stage_result}_timing.rpt
set out [open $report w]

# Slack
foreach corner {slow fast} {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $side -scenes $corner] {get_property $path slack}]]
    puts $out [format "%-4s %-5s wns %8.1f ps  tns %10.1f ps  failing %d" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      $worst $total [llength $paths]]
  }
}

# Clock tree
set slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts $out [format "clock pin slew, worst of the corners: %.1f ps" $slew]

# Cell area and the hold buffers' share of it
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set area [expr {$area + $cell_area}]
  if {[string match $::env(HOLD_BUFFER_PATTERN) [$inst getName]]} {
    set hold_area [expr {$hold_area + $cell_area}]
    incr hold_count
  }
}
puts $out [format "cell area %.1f um2, hold buffers %d with %.1f um2 (%.1f%%)" $area $hold_count $hold_area \
  [expr {100.0 * $hold_area / $area}]]
close $out

foreach corner {slow fast} {
  set out [open $report a]
  puts $out "\nclock tree at the $corner corner"
  close $out
  report_clock_skew -scenes $corner >> $report
  report_clock_latency -scenes $corner >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -fields {fanout cap slew} -digits 1 >> $report
puts "stage figures in $report"
