# Hand-off views read back on a level's netlist: its abstract, one timing view, or one mode's SDC
source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN_NAME)
set ports [lmap port [get_ports *] {get_full_name $port}]

set faults {}
set messages $::env(RESULTS_DIR)/view_check_messages.log

# Reads a view with its messages kept, and counts an error, or a warning that matches the pattern, as a fault.
proc read_view {command path pattern} {
  global faults messages
  log_begin $messages
  set failed [catch {$command $path} result]
  log_end
  if {$failed} {
    lappend faults "$command [file tail $path]: $result"
  }
  set handle [open $messages r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {\[ERROR} $line] || [regexp $pattern $line]} {
      lappend faults "$command [file tail $path]: $line"
    }
  }
  close $handle
}

# Every port of the netlist must have a pin in the view, and every signal pin a port.
proc compare_pins {view pins ports} {
  global faults
  foreach port $ports {
    if {$port ni $pins} {
      lappend faults "port $port has no pin in $view"
    }
  }
  foreach pin $pins {
    if {$pin ni $ports} {
      lappend faults "pin $pin of $view is no port of the netlist"
    }
  }
}

# Greatest distance by which shapes reach past the west, south, east and north edges
proc past_outline {overhang box width height} {
  lassign $overhang west south east north
  list [expr {max($west, -[$box xMin])}] [expr {max($south, -[$box yMin])}] \
    [expr {max($east, [$box xMax] - $width)}] [expr {max($north, [$box yMax] - $height)}]
}

# Abstract
if {[info exists ::env(VIEW_LEF)]} {
  read_view read_lef $::env(VIEW_LEF) {\[WARNING}
  set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
  if {$master eq "NULL"} {
    error "view check: [file tail $::env(VIEW_LEF)] holds no macro $::env(DESIGN_NAME): [join $faults {; }]"
  }
  if {![$master isBlock]} {
    lappend faults "$::env(DESIGN_NAME) is of class [$master getType], not BLOCK"
  }

  # The abstract must close every routing layer up to its highest pin over the whole outline.
  set width [$master getWidth]
  set height [$master getHeight]
  set obstructed {}
  set overhang {0 0 0 0}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend obstructed [[$box getTechLayer] getName]
    }
    set overhang [past_outline $overhang $box $width $height]
  }
  set supplies {}
  set pins {}
  set top_level 0
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
        set overhang [past_outline $overhang $box $width $height]
      }
    }
    if {$shapes == 0} {
      lappend faults "pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies "[$mterm getName] [$mterm getSigType]"
    } else {
      lappend pins [$mterm getName]
    }
  }
  foreach layer [[[ord::get_db] getTech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $top_level && [$layer getName] ni $obstructed} {
      lappend faults "[$layer getName] is not obstructed over the whole outline"
    }
  }
  # Nothing of the block may stand outside its outline, where the chip places its own cells and wires.
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach edge {west south east north} distance $overhang {
    if {$distance > 0} {
      lappend faults "pins or obstructions reach [expr {$distance / double($units)}] um past the $edge edge of the outline"
    }
  }
  foreach supply {{VDD POWER} {VSS GROUND}} {
    if {$supply ni $supplies} {
      lappend faults "no supply pin [lindex $supply 0] of use [lindex $supply 1]"
    }
  }
  compare_pins [file tail $::env(VIEW_LEF)] $pins $ports
  puts "abstract $::env(DESIGN_NAME): [llength $pins] signal pins, supplies $supplies, obstructions on [lsort -unique $obstructed]"
}

# Timing view
if {[info exists ::env(VIEW_LIB)]} {
  read_view read_liberty $::env(VIEW_LIB) {\[WARNING}
  # A timing view may keep a bus whole, so pins and ports are compared by their bus names.
  set pins [lsort -unique [lmap pin [get_lib_pins -quiet */$::env(DESIGN_NAME)/*] {regsub {\[\d+\]$} [get_name $pin] {}}]]
  set buses [lsort -unique [lmap port $ports {regsub {\[\d+\]$} $port {}}]]
  compare_pins [file tail $::env(VIEW_LIB)] $pins $buses
  puts "timing view [file tail $::env(VIEW_LIB)]: [llength $pins] pins and buses"
}

# Setup and hold slack of every endpoint, keyed by check, path group and endpoint, from the timer's
# endpoint report
proc endpoint_slacks {} {
  set slacks {}
  foreach side {max min} {
    with_output_to_variable text \
      [list report_checks -path_delay $side -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 4]
    set group ""
    set found 0
    foreach line [concat [split $text "\n"] [list END]] {
      set header [regexp {^(max_delay/setup|min_delay/hold) group (.+)$} $line -> check name]
      if {($header || $line eq "END") && $group ne "" && !$found} {
        error "view check: no endpoint under the timer's path group $group"
      }
      if {$header} {
        set group "$check $name"
        set found 0
      } elseif {$group ne "" && [regexp {^(\S+) .*\s(-?[0-9.]+(?:e[-+]?[0-9]+)?) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
        set key "$group\t$endpoint"
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
        incr found
      }
    }
    if {![llength [dict keys $slacks "[expr {$side eq "max" ? "max_delay" : "min_delay"}]/*"]]} {
      error "view check: no $side path group found in the timer's report"
    }
  }
  return $slacks
}

# Worst slack of each side, from endpoint slacks
proc worst_slack_of {slacks side} {
  set worst {}
  dict for {key slack} $slacks {
    if {[string match "${side}_delay/*" $key]} {
      lappend worst $slack
    }
  }
  return [tcl::mathfunc::min {*}$worst]
}

# Reference timing of a mode under the project's own SDC, for the check of the shipped one. The
# SPEF comes first, so that the budgets are taken against the routed tree's mean arrival.
if {[info exists ::env(VIEW_REFERENCE_SDC)]} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_REFERENCE_SDC)
  set_propagated_clock [all_clocks]
  set slacks [endpoint_slacks]
  set handle [open $::env(VIEW_SLACK_FILE) w]
  dict for {key slack} $slacks {
    puts $handle "$slack\t$key"
  }
  close $handle
  puts "reference timing [file tail $::env(VIEW_REFERENCE_SDC)]: [dict size $slacks] endpoint checks"
}

# Constraints
# The shipped SDC must stand alone, read back on the netlist without an unmatched name, and time the
# layout as the project's SDC does, within 1 ps at every endpoint.
if {[info exists ::env(VIEW_MODE_SDC)]} {
  set sdc $::env(VIEW_MODE_SDC)
  set handle [open $sdc r]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp {(^|[\[;\{])\s*source\M} $line]} {
      lappend faults "[file tail $sdc]:$number sources a file: [string trim $line]"
    }
  }
  close $handle

  read_spef $::env(VIEW_SPEF)
  read_view read_sdc $sdc {not found|matches nothing|names nothing|no objects|does nothing}
  set_propagated_clock [all_clocks]
  puts "constraints [file tail $sdc]: [llength [all_clocks]] clocks"

  if {![file readable $::env(VIEW_SLACK_FILE)]} {
    lappend faults "no reference timing in $::env(VIEW_SLACK_FILE)"
  } else {
    set reference {}
    set handle [open $::env(VIEW_SLACK_FILE) r]
    foreach line [split [string trim [read $handle]] "\n"] {
      set fields [split $line "\t"]
      if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 0]]} {
        error "view check: unreadable line in $::env(VIEW_SLACK_FILE): $line"
      }
      dict set reference [join [lrange $fields 1 2] "\t"] [lindex $fields 0]
    }
    close $handle

    # Every endpoint check of the project's SDC, and no other, within 1 ps
    set slacks [endpoint_slacks]
    set differences {}
    dict for {key slack} $reference {
      if {![dict exists $slacks $key]} {
        lappend differences "[join $key { }]: timed by the project's SDC ($slack ps), not by [file tail $sdc]"
      } elseif {abs([dict get $slacks $key] - $slack) > 1.0} {
        lappend differences "[join $key { }]: slack [dict get $slacks $key] ps with [file tail $sdc], $slack ps with the project's SDC"
      }
    }
    dict for {key slack} $slacks {
      if {![dict exists $reference $key]} {
        lappend differences "[join $key { }]: timed by [file tail $sdc] ($slack ps), not by the project's SDC"
      }
    }
    foreach difference [lrange $differences 0 9] {
      lappend faults $difference
    }
    if {[llength $differences] > 10} {
      lappend faults "[expr {[llength $differences] - 10}] more endpoint checks differ"
    }
    puts "endpoint checks: [dict size $slacks] shipped, [dict size $reference] project, [llength $differences] differ"
    foreach side {max min} label {setup hold} {
      puts [format "worst %s slack: %.4f ps shipped, %.4f ps project" $label \
        [worst_slack_of $slacks $side] [worst_slack_of $reference $side]]
    }
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "view check: $fault"
  }
  error "view check: [llength $faults] faults"
}
puts "view check: no faults"
