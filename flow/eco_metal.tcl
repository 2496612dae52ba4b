# Metal-only ECO on the released routed top, in three sessions (ECO_STEP): the patch's pin moves,
# the changed nets routed with every other net held, and the checks and timing of the spliced layout
set step $::env(ECO_STEP)
set results $::env(RESULTS_DIR)

proc read_nets {path} {
  set file [open $path]
  set names [lsearch -all -inline -not [split [read $file] "\n"] ""]
  close $file
  return $names
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is in the released layout already"
  }
  odb::dbNet_create $block $name
}

proc eco_connect {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "no cell $inst_name or no net $net_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  $iterm disconnect
  $iterm connect $net
}

# Cells, their masters and places, to hold the patch to joins alone
proc cell_list {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $cells]
}

if {$step eq "edit"} {
  # Pin moves, then the changed nets left without wires
  set_thread_count $::env(THREADS)
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(ECO_START_DEF)
  set before [cell_list]
  source $::env(ECO_EDITS)
  if {[cell_list] ne $before} {
    error "the patch changed a cell, its master or its place"
  }

  set block [ord::get_db_block]
  foreach name [read_nets $::env(ECO_ROUTE_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name to route is not in the layout"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  write_def $results/eco_open.def
  puts "eco: [llength [read_nets $::env(ECO_ROUTE_NETS)]] nets left to route"
}

if {$step eq "route"} {
  # Every net but the changed ones becomes special wiring, which the router neither moves nor
  # routes again; its shapes stay as obstacles of the same size.
  set_thread_count $::env(THREADS)
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $results/eco_open.def
  set block [ord::get_db_block]
  set routed [read_nets $::env(ECO_ROUTE_NETS)]
  set held 0
  set boxes 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed [$net getName]] >= 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {$via ne "NULL"} {
            odb::dbSBox_create $swire $via $x $y NONE
          } else {
            odb::dbSBox_create $swire [$shape getVia] $x $y NONE
          }
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "eco: $held nets held as special wiring, $boxes shapes; [llength $routed] nets to route"

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  global_route -allow_congestion -congestion_report_file $results/eco_congestion.rpt
  detailed_route -output_drc $results/eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  write_def $results/eco_routed_scratch.def
}

if {$step eq "final"} {
  # The spliced layout: placement and antennas, then timing on extracted wires
  source $::env(FLOW_DIR)/corners.tcl
  read_def $results/final.def
  check_placement
  set antennas [check_antennas -report_file $results/final_antenna.rpt]
  puts "antenna violations: $antennas"
  write_db $results/final.odb
  write_verilog $results/final.v

  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $results/final.spef
  read_spef $results/final.spef
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set stage_result final
  source $::env(FLOW_DIR)/stage_report.tcl
}

if {$step eq "links"} {
  # Shift hold on the used flop's two chain links at the fast corner
  source $::env(FLOW_DIR)/corners.tcl
  read_db $results/final.odb
  read_spef $results/final.spef
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  set out [open $results/eco_links.rpt w]
  set worst 1e9
  foreach link [read_nets $::env(ECO_LINKS)] {
    lassign $link from to
    foreach corner {fast slow} {
      set path [find_timing_paths -from [get_pins $from/CLK] -to [get_pins $to/SI] -path_delay min -scenes $corner]
      if {$path eq ""} {
        error "no shift path from $from to $to"
      }
      set slack [get_property $path slack]
      puts $out [format "%-5s hold %7.1f ps  %s/CLK -> %s/SI" $corner $slack $from $to]
      set worst [expr {min($worst, $slack)}]
    }
  }
  close $out
  puts "eco: worst shift hold on the new links [format %.1f $worst] ps"
  if {$worst < 0} {
    error "shift hold fails on a new chain link"
  }
}

if {$step eq "delays"} {
  # Each used spare's worst arc and the wire after it, in the functional mode at the slow corner,
  # on sign-off's parasitics and under its delay model
  source $::env(FLOW_DIR)/corners.tcl
  read_db $results/final.odb
  read_spef -corner slow $::env(ECO_DELAY_SPEF)
  if {$::env(TIMING_HOOK) ne ""} {
    source $::env(TIMING_HOOK)
  }
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  set file [open $::env(ECO_SPARES)]
  set spares [lsearch -all -inline -not [split [read $file] "\n"] ""]
  close $file
  set report $results/eco_gate_delays.rpt
  close [open $report w]
  foreach line $spares {
    lassign $line name inst
    set output [expr {[string match *sdfh* $inst] ? "QN" : "Y"}]
    set out [open $report a]
    puts $out "spare $name $inst $output"
    close $out
    report_checks -through [get_pins $inst/$output] -path_delay max -scenes slow -format full \
      -fields {input_pins cap slew} -digits 2 -no_line_splits >> $report
  }
}
