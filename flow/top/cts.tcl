# Top clock trees, then setup and hold repair at the slow and fast corners
# The partitions stay on clk, and the tree meets their clock pins early by the insertion
# delay that their timing model gives, so that their registers line up with the top's.
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/place.odb
if {$::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(PLACE_DONT_USE)

# Top macro clock pins off the clock
# The memories join the register tree once it is built; the partitions keep their pins.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(MACRO_MASTERS)} {
    foreach name $::env(MACRO_CLOCK_PINS) {
      set iterm [$inst findITerm $name]
      dict lappend macro_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}

# Port buffers
# Every signal port gets a buffer of its own. A detector port's buffer stands in the
# north strip right below its pin, between the pin and the partition pin that it
# meets, and it and both of its nets are kept from repair, so that the link stays short.
proc is_repeater {iterm} {
  set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}
proc on_block {iterm} {
  [[$iterm getInst] getMaster] isBlock
}
set dbu [$block getDefUnits]
set north [[$block getDieArea] yMax]
set strip_y [expr {$north - round(($::env(NORTH_STRIP) + $::env(CORE_MARGIN)) / 2.0 * $dbu)}]
set index 0
set strip_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::env(CLOCK_PORTS)} {
    continue
  }
  set block_pins [lmap iterm [$net getITerms] {expr {[on_block $iterm] ? $iterm : [continue]}}]
  if {[$bterm getIoType] eq "INPUT"} {
    set bare [lmap iterm [$net getITerms] {expr {[is_repeater $iterm] ? [continue] : $iterm}}]
  } else {
    set bare [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] && ![is_repeater $iterm] ? $iterm : [continue]}}]
  }
  if {[llength $bare] == 0} {
    continue
  }
  # Detector inputs named in DETECTOR_DELAY_PORTS take a delay cell for hold at the fast
  # corner, where flat timing measured a need; the others a plain buffer.
  set cell $::env(PORT_BUFFER)
  if {[llength $block_pins] && [$bterm getIoType] eq "INPUT" && [[$bterm getBBox] yMax] >= $north} {
    foreach pattern $::env(DETECTOR_DELAY_PORTS) {
      if {[string match $pattern [$bterm getName]]} {
        set cell $::env(DETECTOR_INPUT_BUFFER)
      }
    }
  }
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -buffer_name port_buffer_$index -net_name port_net_$index
  if {[llength $block_pins]} {
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $cell} {
        set buffer [$iterm getInst]
      }
    }
    set pin [$bterm getBBox]
    if {[$pin yMax] >= $north} {
      $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $strip_y
      foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
      # The cell keeps its size and place, so that both links stay short and alike.
      set_dont_touch [get_cells [$buffer getName]]
      incr strip_buffers
    } else {
      $buffer setLocation [expr {[$pin xMax] + round($::env(PIN_STRIP_WIDTH) / 2.0 * $dbu)}] [$pin yMin]
    }
    $buffer setPlacementStatus PLACED
  }
  incr index
}
puts "port buffers added: $index, $strip_buffers of them in the north strip"

# Slew, load and fanout, the scan enable's buffer tree among them
estimate_parasitics -placement
repair_design
source $::env(FLOW_DIR)/top/channel_rows.tcl
channel_rows_spread
detailed_placement

# Trees of clk, reg_clk and tck, with the register-port and TCK data muxes
clock_tree_synthesis {*}$::env(CTS_ARGS) -buf_list $::env(CTS_BUFFERS)

# Memory clock pins onto the nearest leaf of the register tree
# A leaf is a net from a tree buffer or inverter to the top's register clock pins that runs
# back to the clock port through buffers and inverters alone.
proc ungated_leaf {net} {
  while {[$net getBTerms] eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return 0
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq $::env(CORE_CLOCK_PORT)}]
}

set leaves {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  set net [$block findNet [get_full_name $net]]
  if {[dict exists $leaves [$net getName]] || [$net getBTerms] ne "" || ![ungated_leaf $net]} {
    continue
  }
  if {[llength [lmap iterm [$net getITerms] {expr {[on_block $iterm] ? $iterm : [continue]}}]]} {
    continue
  }
  set box [[[$net getFirstOutput] getInst] getBBox]
  dict set leaves [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# Partition clock pins
# A partition's port registers see the top's tree up to its clock pin plus its own
# insertion delay. The channel's long wires are about as slow at the fast corner as at
# the slow one, while the top's registers sit behind cells that speed up, so a partition
# that the tree balances at one corner comes early at the other. Each partition's pin
# gets the buffers that PARTITION_CLOCK_BUFFERS names, as many as flat timing of the
# routed layout showed to bring its port registers level with the top's registers at
# both corners; the estimate at this stage is ten or more ps off that.
source $::env(FLOW_DIR)/top/clock_balance.tcl

# Setup, then hold with room for the wires to come
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
channel_rows_spread
detailed_placement
check_placement
global_connect

write_db $::env(RESULTS_DIR)/cts.odb
write_def $::env(RESULTS_DIR)/cts.def

estimate_parasitics -placement
set stage_result cts
source $::env(FLOW_DIR)/stage_report.tcl
