# Worst setup and hold slack of the test controls that a mode times as data: bist_mode's carriers
# in MBIST and shift, scan_en in shift. Appends one line a control to CONTROL_REPORT.
proc control_slack {pins check} {
  with_output_to_variable text {
    report_checks -from $pins -path_delay $check -group_path_count 1 -endpoint_path_count 1 -format summary
  }
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s*$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set control_pins {}
if {$timing_mode in {mbist shift}} {
  dict set control_pins bist_mode [get_pins -quiet -of_objects [get_cells -quiet $::env(CONTROL_BIST_CELLS)] -filter "is_clock"]
}
if {$timing_mode eq "shift"} {
  dict set control_pins scan_en [get_ports scan_en]
}
set control_report [open $::env(CONTROL_REPORT) a]
dict for {control pins} $control_pins {
  if {![llength $pins]} {
    error "no $control pins found"
  }
  set setup [control_slack $pins max]
  set hold [control_slack $pins min]
  if {$setup eq "" || $hold eq ""} {
    error "no timed path from $control in $timing_mode"
  }
  puts $control_report "$control $timing_mode $::env(CONTROL_CORNER) setup $setup hold $hold"
}
close $control_report
