# Functional ECO on the routed top: the changed registers' cones from the resynthesized
# netlist replace their released cones, and every other cell stays where it is
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(ECO_START)
source $::env(ECO_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(RESULTS_DIR)/eco_changes.rpt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}
# The layout escapes the brackets of bus bits in names, and the netlist does not.
proc base_name {name} {
  return [string map {\\ {}} [lindex [split $name "\$"] 0]]
}
proc plain_name {name} {
  return [string map {\\ {}} $name]
}
proc escaped {name} {
  return [string map {[ \\[ ] \\]} [plain_name $name]]
}
proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers of the released layout, by their RTL name
set released {}
foreach inst [$block getInsts] {
  if {[string first "\$" [$inst getName]] >= 0} {
    dict set released [base_name [$inst getName]] $inst
  }
}

# Kept, new and removed registers
set kept {}
set added_registers {}
foreach entry $eco_registers {
  lassign $entry name master data_net output_net
  set base [base_name $name]
  if {[dict exists $released $base]} {
    dict set kept $name [dict get $released $base]
  } else {
    lappend added_registers $entry
  }
}
set planned [lmap entry [concat $eco_registers $eco_unchanged] {base_name [lindex $entry 0]}]
set removed_registers {}
dict for {base inst} $released {
  foreach pattern $eco_patterns {
    if {$base ni $planned && [string match $pattern $base]} {
      lappend removed_registers $inst
      break
    }
  }
}
note "registers: [dict size $kept] kept with new cones, [llength $added_registers] added, [llength $removed_registers] removed, [llength $eco_unchanged] left as released"

# The region of the change, for new cells and for the copies of far signals
set sum_x 0
set sum_y 0
dict for {name inst} $kept {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set eco_x [expr {$sum_x / [dict size $kept]}]
set eco_y [expr {$sum_y / [dict size $kept]}]
note "change centred at ([expr {$eco_x / double($dbu)}], [expr {$eco_y / double($dbu)}]) um"

# Clock and scan enable of the new registers: the nets that the kept ones use most
proc most_used {insts pin} {
  set counts {}
  foreach inst $insts {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict incr counts [$net getName]
    }
  }
  set best ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  return [[ord::get_db_block] findNet $best]
}
set clock_net [most_used [dict values $kept] CLK]
set scan_enable_net [most_used [dict values $kept] SE]
note "new registers take clock net [$clock_net getName] and scan enable net [$scan_enable_net getName]"
set touched [list $clock_net $scan_enable_net]

# Released routes and fillers
remove_fillers
global_route -start_incremental

# Scan slot: where a removed register sat in its chain, or else after a kept register
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SI" || [string match $::env(LOCKUP_CELL) [[[$iterm getInst] getMaster] getName]])} {
      lappend loads $iterm
    }
  }
  return [concat $loads [$net getBTerms]]
}
if {[llength $removed_registers]} {
  set slot_register [lindex $removed_registers 0]
  set chain_in [[$slot_register findITerm SI] getNet]
} else {
  set slot_register [lindex [dict values $kept] 0]
  set chain_in [[$slot_register findITerm QN] getNet]
}
set chain_out [chain_loads [[$slot_register findITerm QN] getNet]]
if {[llength $chain_out] != 1} {
  error "[$slot_register getName] feeds [llength $chain_out] chain inputs, not one"
}
set previous [output_iterm $chain_in]
if {$previous ne "" && [string match $::env(SCAN_NOT_LAST) [[$previous getInst] getName]]} {
  error "the chain slot at [$slot_register getName] follows a synchronizer's first stage"
}
set chain_out [lindex $chain_out 0]
lappend touched $chain_in [[$slot_register findITerm QN] getNet]
$chain_out disconnect

# Released cones: each kept register lets go of its data input, and each removed register goes.
set dead_nets {}
dict for {name inst} $kept {
  set data [$inst findITerm D]
  lappend dead_nets [$data getNet]
  $data disconnect
}
foreach inst $removed_registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend dead_nets [$iterm getNet]
      lappend touched [$iterm getNet]
    }
  }
  note "removed register [$inst getName]"
  odb::dbInst_destroy $inst
}
# Signals at the cones' edge
# A far driver, such as the core reset, reaches the region through its buffer tree, so
# the copy joins the tree at the net whose driver lies nearest the change.
proc nearest_copy {net} {
  global eco_x eco_y
  set best $net
  set best_distance inf
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [output_iterm $current]
    if {$driver ne ""} {
      lassign [centre [$driver getInst]] x y
      set distance [expr {abs($x - $eco_x) + abs($y - $eco_y)}]
      if {$distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $best
}

set new_nets {}
proc plan_net {name} {
  global block eco_prefix new_nets touched boundary_nets
  if {[dict exists $boundary_nets $name]} {
    return [dict get $boundary_nets $name]
  }
  set full "$eco_prefix$name"
  set net [$block findNet $full]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $full]
    dict set new_nets $full $net
  }
  return $net
}

# New registers, as scan flops under their RTL names. ECO_SCAN = 0 leaves them plain and
# off the chains, which only the floorplan and scan check's demonstration asks for.
set with_scan [expr {![info exists ::env(ECO_SCAN)] || $::env(ECO_SCAN)}]
set twin_map [expr {$with_scan ? $::env(SCAN_TWIN_MAP) : {}}]
set new_registers {}
set register_outputs {}
foreach entry $added_registers {
  lassign $entry name master data_net output_net
  set twin ""
  foreach {plain scan} $twin_map {
    if {[string match "$plain*" $master]} {
      set twin "$scan[string range $master [string length $plain] end]"
    }
  }
  if {!$with_scan} {
    set twin $master
  }
  if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
    error "no scan twin of $master for $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] [escaped $name]]
  [$inst findITerm CLK] connect $clock_net
  if {$with_scan} {
    [$inst findITerm SE] connect $scan_enable_net
  }
  lappend new_registers $inst
  dict set register_outputs [plain_name $name] $output_net
  note "added register $name ($twin)"
}

set boundary_nets {}
foreach entry $eco_registers {
  lassign $entry name master data_net output_net
  if {[dict exists $kept $name]} {
    dict set boundary_nets $output_net [[[dict get $kept $name] findITerm QN] getNet]
  }
}
foreach entry $eco_boundary {
  lassign $entry net kind source
  if {[dict exists $boundary_nets $net]} {
    continue
  }
  if {$kind eq "port"} {
    dict set boundary_nets $net [[$block findBTerm [escaped $source]] getNet]
    continue
  }
  lassign $source name pin
  if {[lsearch -index 0 -exact $added_registers $name] >= 0} {
    continue
  }
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL" && [dict exists $released [base_name $name]]} {
    set inst [dict get $released [base_name $name]]
  }
  if {$inst eq "NULL"} {
    error "driver $name of $net is not in the released layout"
  }
  dict set boundary_nets $net [nearest_copy [[$inst findITerm $pin] getNet]]
}

# New registers' outputs and data inputs, and the kept registers' data inputs
foreach inst $new_registers {
  set output [plan_net [dict get $register_outputs [plain_name [$inst getName]]]]
  [$inst findITerm QN] connect $output
}
foreach entry $eco_registers {
  lassign $entry name master data_net output_net
  if {[dict exists $kept $name]} {
    set inst [dict get $kept $name]
  } else {
    set inst [$block findInst [escaped $name]]
  }
  set net [plan_net $data_net]
  [$inst findITerm D] connect $net
  lappend touched $net
}

# Cone cells
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    set target [plan_net $net]
    [$inst findITerm $pin] connect $target
    lappend touched $target
  }
  lappend new_cells $inst
}
note "added [llength $new_cells] cone cells"

# Dead gates: every released cell left without a load once the new cones are joined, so
# that a released gate that a new cone repeats keeps its place and its loads.
set removed_cells {}
while {[llength $dead_nets]} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[catch {$net getName}] || [load_count $net] > 0} {
    continue
  }
  set driver [output_iterm $net]
  if {$driver ne ""} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[$cell isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
      lappend touched $net
      continue
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead_nets [$iterm getNet]
        lappend touched [$iterm getNet]
      }
    }
    lappend removed_cells "[$cell getName] $master"
    odb::dbInst_destroy $cell
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
note "removed [llength $removed_cells] cells of the released cones"
foreach cell $removed_cells {
  puts $report "  removed $cell"
}

# Stitch: the new registers in a row at the slot, then on to the chain's next input
set chain_net $chain_in
foreach inst [expr {$with_scan ? $new_registers : {}}] {
  [$inst findITerm SI] connect $chain_net
  set chain_net [[$inst findITerm QN] getNet]
}
$chain_out connect $chain_net
lappend touched $chain_net
if {$with_scan} {
  note "stitched [llength $new_registers] registers into the chain through [$chain_in getName]"
} else {
  note "new registers left plain and off the chains"
}

# Placement of the new cells only, each first at the middle of what it connects to
set new_insts [concat $new_registers $new_cells]
foreach inst $new_insts {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [centre $other_inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  } else {
    $inst setLocation $eco_x $eco_y
  }
  $inst setPlacementStatus PLACED
}
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    lappend locked $inst
  }
}
detailed_placement

# Repair of the copied cones, which come from synthesis unsized and unbuffered. Every
# released cell is held as it is, so only new cells are sized and buffered.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# New cells are those left movable, repair's buffers among them.
set new_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend new_insts $inst
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
}
check_placement

# Routes of every touched net again
set rerouted {}
foreach net [lsort -unique $touched] {
  if {[catch {$net getName}]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
  }
}
set rerouted [lsort -unique $rerouted]
note "nets to route again: [llength $rerouted]"
global_connect
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/eco_congestion.rpt

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(RESULTS_DIR)/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Every pin of the new cells must be joined, and no net left without a driver.
set open {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [load_count $net] > 0 && [output_iterm $net] eq "" && [llength [$net getBTerms]] == 0} {
    lappend open "net $name has no driver"
  }
}
if {[llength $open]} {
  error "ECO left [llength $open] open pins: [lrange $open 0 9]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/final_antenna.rpt]
note "antenna violations: $antennas"

note "summary: cells added [llength $new_insts], cells removed [expr {[llength $removed_cells] + [llength $removed_registers]}], nets rerouted [llength $rerouted]"
foreach name $rerouted {
  puts $report "  rerouted $name"
}
close $report

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set stage_result final
source $::env(FLOW_DIR)/stage_report.tcl
