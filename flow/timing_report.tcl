# Placed timing: totals, the worst paths with their logic depth, full paths
proc path_table {out title paths} {
  puts $out $title
  puts $out [format "%9s %6s  %-64s %s" slack depth startpoint endpoint]
  set rows {}
  foreach path_end $paths {
    set depth 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    lappend rows [list [get_property $path_end slack] $depth \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  foreach row [lsort -real -index 0 $rows] {
    puts $out [format "%9.1f %6d  %-64s %s" {*}$row]
  }
  puts $out ""
}

set report $::env(RESULTS_DIR)/$::env(PLACE_RESULT)_timing.rpt
set out [open $report w]
puts $out [format "wns %.1f ps" [sta::worst_slack -max]]
puts $out [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts $out ""
set count $::env(REPORT_PATH_COUNT)
path_table $out "worst paths" [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]

# Register to register, the paths that the RTL sets
path_table $out "worst paths between registers" [find_timing_paths -from [all_registers] -to [all_registers] \
  -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
close $out

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "placed timing in $report"
