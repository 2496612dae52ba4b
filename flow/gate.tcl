# Placement gate: constraints that match nothing, unconstrained endpoints, illegal macros, open supplies
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/place.odb

set faults {}

# Constraints
# Every object that the SDC names must exist, so its messages are kept and read.
log_begin $::env(RESULTS_DIR)/gate_sdc.log
read_sdc $::env(FLOW_SDC)
log_end
set handle [open $::env(RESULTS_DIR)/gate_sdc.log r]
foreach line [split [read $handle] "\n"] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    lappend faults "constraint: $line"
  }
}
close $handle

# The timer lists endpoints reached only from unclocked inputs, such as the
# reset synchronizers' first stages under set_max_delay. An endpoint counts as
# unconstrained only where no timing path at all ends on it.
check_setup -unconstrained_endpoints -verbose > $::env(RESULTS_DIR)/gate_endpoints.rpt
set handle [open $::env(RESULTS_DIR)/gate_endpoints.rpt r]
set listed [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle
set unconstrained {}
foreach line $listed {
  set name [string map {[ \\[ ] \\]} [string trim $line]]
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  if {[llength $object] == 0 || [llength [find_timing_paths -to $object -path_delay max]] == 0} {
    lappend unconstrained [string trim $line]
  }
}
if {[llength $unconstrained]} {
  lappend faults "timing: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 2]"
}

# Macros inside the die, placed, and clear of each other
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro [$inst getName] leaves the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 5} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}
if {$open > 5} {
  lappend faults "[expr {$open - 5}] more open supply pins"
}

# The report keeps its own name only when the gate passes, so that make runs the gate again after a fault.
set report $::env(RESULTS_DIR)/[expr {[llength $faults] ? "gate_faults.rpt" : "gate.rpt"}]
set out [open $report w]
puts $out "gate faults: [llength $faults]"
foreach fault $faults {
  puts $out $fault
}
close $out
if {[llength $faults]} {
  error "placement gate: [llength $faults] faults, see $report"
}
puts "placement gate: no faults"
