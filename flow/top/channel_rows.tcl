# Channel repeaters, spread over the south channel's rows
# The buses along the channel start at the partitions' pins on its north edge, so their
# Steiner trunks, and the repeaters that repair puts on them, hug the channel's top rows:
# about 2,400 of them stood in the two rows under the partitions, and global routing
# ran short of tracks there. Each chain of repeaters moves to a row of its own, taken in
# turn over the channel's rows, so that the buses spread over its height.
proc channel_rows_spread {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # The channel: under the partitions, west and east of the top logic
  set channel_top ""
  set logic_west ""
  set logic_east ""
  set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  foreach name $::env(PARTITION_INSTANCES) {
    set box [[$block findInst $name] getBBox]
    if {$channel_top eq "" || [$box yMin] < $channel_top} {
      set channel_top [$box yMin]
    }
    if {[$box xMax] < $centre && ($logic_west eq "" || [$box xMax] > $logic_west)} {
      set logic_west [$box xMax]
    }
    if {[$box xMin] > $centre && ($logic_east eq "" || [$box xMin] < $logic_east)} {
      set logic_east [$box xMin]
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 1] + [[$row getSite] getHeight] <= $channel_top} {
      dict set rows [lindex $origin 1] [$row getOrient]
    }
  }
  set row_ys [lsort -integer -unique [dict keys $rows]]

  # Movable repeaters in the channel
  set repeaters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] > $channel_top || ([$box xMin] >= $logic_west && [$box xMax] <= $logic_east)} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    dict set repeaters [$inst getName] $inst
  }

  # Chains: repeaters joined output to input
  set chain_of {}
  set chains 0
  foreach name [lsort [dict keys $repeaters]] {
    if {[dict exists $chain_of $name]} {
      continue
    }
    set stack [list $name]
    while {[llength $stack]} {
      set current [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $chain_of $current]} {
        continue
      }
      dict set chain_of $current $chains
      foreach iterm [[dict get $repeaters $current] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {[dict exists $repeaters $other_name] && ![dict exists $chain_of $other_name]} {
            lappend stack $other_name
          }
        }
      }
    }
    incr chains
  }

  dict for {name chain} $chain_of {
    set inst [dict get $repeaters $name]
    set y [lindex $row_ys [expr {$chain % [llength $row_ys]}]]
    $inst setLocation [lindex [$inst getLocation] 0] $y
    $inst setOrient [dict get $rows $y]
  }
  puts [format "channel repeaters: %d in %d chains over %d rows" [dict size $chain_of] $chains [llength $row_ys]]
}

