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
  set overhang 0
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend obstructed [[$box getTechLayer] getName]
    }
    set overhang [expr {max($overhang, -[$box xMin], -[$box yMin], [$box xMax] - $width, [$box yMax] - $height)}]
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
        set overhang [expr {max($overhang, -[$box xMin], -[$box yMin], [$box xMax] - $width, [$box yMax] - $height)}]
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
  if {$overhang > 0} {
    puts "view check: note, pins or obstructions of $::env(DESIGN_NAME) reach [expr {$overhang / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}] um past its outline"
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

# Constraints
if {[info exists ::env(VIEW_MODE_SDC)]} {
  read_view read_sdc $::env(VIEW_MODE_SDC) {not found|matches nothing|names nothing|no objects|does nothing}
  puts "constraints [file tail $::env(VIEW_MODE_SDC)]: [llength [all_clocks]] clocks"
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "view check: $fault"
  }
  error "view check: [llength $faults] faults"
}
puts "view check: no faults"
