# Clock tree, then setup and hold repair at the slow and fast corners
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/place.odb
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

# Macro clock pins off the clock
# Left on the clock net, the macros get a tree of their own that runs apart from the
# registers' tree, so their pins join the register tree once it is built.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name $::env(MACRO_CLOCK_PINS) {
      set iterm [$inst findITerm $name]
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}

# Port buffers
# Sign-off wants a buffer or an inverter between every switching port and the logic, and the
# repairs left a few inputs on a single gate and a scan output on its flop.
proc is_repeater {iterm} {
  set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::env(CLOCK_PORTS)} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set bare [lmap iterm [$net getITerms] {expr {[is_repeater $iterm] ? [continue] : $iterm}}]
  } else {
    set bare [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] && ![is_repeater $iterm] ? $iterm : [continue]}}]
  }
  if {[llength $bare]} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$index -net_name port_net_$index
    incr index
  }
}
puts "port buffers added: $index"

# Output ports of their own
# Where PORT_ISOLATION is 1, an output port whose net also feeds the level's own logic gets a
# buffer that drives the port alone, so that the load outside does not time the paths inside.
if {[info exists ::env(PORT_ISOLATION)] && $::env(PORT_ISOLATION) eq "1"} {
  set isolated 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
      continue
    }
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_isolation_$isolated -net_name port_isolation_net_$isolated
    incr isolated
  }
  puts "output ports given a buffer of their own: $isolated"
}

# Slew, load and fanout, the scan enable's buffer tree among them
estimate_parasitics -placement
repair_design

# Register tree, of the level's own clock buffers where it names them
if {[info exists ::env(CTS_BUFFERS)] && $::env(CTS_BUFFERS) ne ""} {
  clock_tree_synthesis {*}$::env(CTS_ARGS) -buf_list $::env(CTS_BUFFERS)
} else {
  clock_tree_synthesis {*}$::env(CTS_ARGS)
}

# Macro clock pins onto the nearest leaf of the register tree
# A leaf is a net from a tree buffer or inverter to register clock pins that runs back to the
# clock port through buffers and inverters alone, so that no clock gate stops the macros.
proc ungated_leaf {net} {
  while {[$net getBTerms] eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    if {![is_repeater $driver]} {
      return 0
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return 1
}

set leaves {}
foreach pin [all_registers -clock_pins] {
  # The macros' own clock pins are off the net by now.
  set net [get_nets -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  set net [$block findNet [get_full_name $net]]
  if {[dict exists $leaves [$net getName]] || [$net getBTerms] ne "" || ![ungated_leaf $net]} {
    continue
  }
  set box [[[$net getFirstOutput] getInst] getBBox]
  dict set leaves [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro gets a buffer of its own beside its clock pins, on the parent net of the nearest
# leaf, so that its pins sit as deep in the tree as the registers and the macro's large pin
# load stays off the register leaves.
set dbu [$block getDefUnits]
set index 0
dict for {inst pins} $macro_clock_pins {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {net place} $leaves {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver [[[$block findNet $best] getFirstOutput] getInst]
  foreach iterm [$leaf_driver getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $pins {
    $iterm connect $net
  }

  # Outside the macro's halo, on the side of its pins
  set macro_box [$inst getBBox]
  set offset [expr {round(($::env(MACRO_HALO_X) + 1.0) * $dbu)}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set x [expr {[$macro_box xMin] - $offset - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "macro %s clocked by %s from %s, beside %s" [$inst getName] [$buffer getName] [$parent getName] [$leaf_driver getName]]
  incr index
}

# Constraints again, now with the tree's latencies for the port budgets
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold with room for the wires to come
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement
global_connect

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def

estimate_parasitics -placement
set stage_result cts
source $::env(FLOW_DIR)/stage_report.tcl
