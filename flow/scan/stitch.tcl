# Scan stitch by placement: chains of nearby flops from each scan_in pin to its scan_out pin
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/place1.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chains $::env(SCAN_CHAINS)
set partitions [expr {[info exists ::env(PARTITION_INSTANCES)] ? $::env(PARTITION_INSTANCES) : {}}]

# Lengths of the partition's own chains, from its stitch
if {[llength $partitions]} {
  set partition_lengths {}
  set handle [open $::env(PARTITION_SCAN_LISTING) r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+)$} $line -> chain length]} {
      dict set partition_lengths $chain $length
    }
  }
  close $handle
  if {[dict size $partition_lengths] != $::env(PARTITION_CHAINS)} {
    error "$::env(PARTITION_SCAN_LISTING) lists [dict size $partition_lengths] chains"
  }
}

proc centre {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Up and down an even number of columns, so that a run of flops starts and
# ends at the south edge, where the scan pins and the channel are.
proc serpentine {flops column_target} {
  if {[llength $flops] == 0} {
    return {}
  }
  set flops [lsort -real -index 1 $flops]
  set west [lindex $flops 0 1]
  set east [lindex $flops end 1]
  set columns [expr {2 * max(1, round(($east - $west) / (2.0 * $column_target)))}]
  set column_width [expr {max(1e-3, ($east - $west) / $columns)}]
  set keyed {}
  foreach flop $flops {
    set column [expr {min($columns - 1, int(([lindex $flop 1] - $west) / $column_width))}]
    set height [lindex $flop 2]
    if {$column % 2} {
      set height [expr {-$height}]
    }
    lappend keyed [list $column $height {*}$flop]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lrange $entry 2 end}]
}

# The tree of a flop: its clock net traced back through buffers and clock gates
# to a port or to the cell that drives the tree, such as a clock mux.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|HB|ICG)} $master]} {
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [[$cell findITerm $input] getNet]
    } else {
      return [$cell getName]
    }
  }
  error "clock of [$inst getName] not traced"
}

# Constant drivers of the scan outputs
# The RTL ties scan_out low through buffers from a tie cell, and those cells go
# once their nets have no load left.
proc remove_dead_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input $inputs {
        set loads 0
        foreach other [$input getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0 && [llength [$input getBTerms]] == 0} {
          remove_dead_driver $input
        }
      }
    }
  }
  odb::dbNet_destroy $net
}

proc output_net {iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

# Scan flops, each with its place and tree
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  lappend flops [list $inst {*}[centre $inst] [clock_root $inst]]
}
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

# Chain order
# A partition's chains are equal slices of its flops from west to east, so that
# each chain sits over its scan pins. At the top the flops of the core tree run
# west to east, and each other tree joins as one block where the run passes it,
# so that the chains change tree as seldom as possible. The top's chains are then
# cut into equal segments behind the partitions' chains.
set core_root [expr {[llength $partitions] ? $::env(CORE_CLOCK_PORT) : ""}]
if {[llength $partitions] == 0} {
  set flops [lsort -real -index 1 $flops]
  set segments {}
  for {set k 0} {$k < $chains} {incr k} {
    lappend segments [serpentine [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]] \
      $::env(SCAN_COLUMN_WIDTH)]
  }
} else {
  set trees [lsort -unique [lmap flop $flops {lindex $flop 3}]]
  set run [serpentine [lsearch -all -inline -exact -index 3 $flops $core_root] $::env(SCAN_COLUMN_WIDTH)]
  foreach tree $trees {
    if {$tree eq $core_root} {
      continue
    }
    set members [serpentine [lsearch -all -inline -exact -index 3 $flops $tree] $::env(SCAN_COLUMN_WIDTH)]
    set x [expr {([lindex $members 0 1] + [lindex $members end 1]) / 2.0}]
    set at [llength $run]
    for {set i 0} {$i < [llength $run]} {incr i} {
      if {[lindex $run $i 1] >= $x} {
        set at $i
        break
      }
    }
    set run [linsert $run $at {*}$members]
    puts "scan stitch: tree $tree, [llength $members] flops, joins the core run at $at"
  }
  set segments {}
  for {set k 0} {$k < $chains} {incr k} {
    lappend segments [lrange $run [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
  }
}

# Chains
# A lockup latch on the launching tree's clock sits at every change of tree and
# behind each partition segment, never between a chain's last flop and its pin.
set lockup_master [[ord::get_db] findMaster $::env(LOCKUP_CELL)]
set latches 0
proc add_lockup {data clock x y} {
  global block lockup_master latches
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$latches"]
  incr latches
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  $latch setLocation [expr {round($x * [$block getDefUnits])}] [expr {round($y * [$block getDefUnits])}]
  $latch setPlacementStatus PLACED
  return [list $latch [output_net [$latch findITerm Q] "[$latch getName]_q"]]
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set k 0} {$k < $chains} {incr k} {
  set order [lindex $segments $k]
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$k\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan pins of chain $k not found"
  }

  # A synchronizer's first stage never ends a chain or a run of one tree, where it
  # would drive a scan output or a lockup latch; it swaps with the flop before it.
  for {set i 0} {$i < [llength $order]} {incr i} {
    set flop [lindex $order $i]
    set next_root [expr {$i + 1 < [llength $order] ? [lindex $order $i+1 3] : ""}]
    if {$next_root eq [lindex $flop 3]} {
      continue
    }
    foreach pattern $::env(SCAN_NOT_LAST) {
      if {![string match $pattern [[lindex $flop 0] getName]]} {
        continue
      }
      if {$i == 0 || [lindex $order $i-1 3] ne [lindex $flop 3]} {
        error "[[lindex $flop 0] getName] is alone on its tree in chain $k"
      }
      set order [lreplace $order $i-1 $i $flop [lindex $order $i-1]]
      break
    }
  }

  set lines {}
  set length 0
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  set tree ""
  set clock_net "NULL"

  # Partition segment: the top's scan_in already feeds the partition's scan_in in the RTL.
  if {[llength $partitions]} {
    set part [$block findInst [lindex $partitions [expr {$k / $::env(PARTITION_CHAINS)}]]]
    set chain [expr {$k % $::env(PARTITION_CHAINS)}]
    set part_in [$part findITerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    set part_out [$part findITerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set feed [$part_in getNet]
    for {set step 0} {$step < 16 && $feed ne $previous} {incr step} {
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set feed [[[$iterm getInst] findITerm A] getNet]
        }
      }
    }
    if {$feed ne $previous} {
      error "[$scan_in getName] does not feed [$part getName]/[[$part_in getMTerm] getName]"
    }
    set part_length [dict get $::partition_lengths $chain]
    lassign [centre $part] x y
    lappend lines [format "  %s %s %s %d %.2f %.2f" [$part getName] [[$part_in getMTerm] getName] \
      [[$part_out getMTerm] getName] $part_length $x $y]
    incr length $part_length
    set old [$part_out getNet]
    if {$old ne "NULL"} {
      $part_out disconnect
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    set previous [output_net $part_out "scan_[$part getName]_$chain"]
    set tree partition
    set clock_net [[$part findITerm $::env(CORE_CLOCK_PORT)] getNet]
  }

  foreach flop $order {
    lassign $flop inst x y root
    if {$tree ne "" && $root ne $tree} {
      lassign [add_lockup $previous $clock_net $x $y] latch previous
      lappend lines [format "  %s D Q 0 %.2f %.2f" [$latch getName] $x $y]
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "scan_[$inst getName]"]
    set tree $root
    set clock_net [[$inst findITerm CLK] getNet]
    lappend lines [format "  %s SI QN 1 %.2f %.2f" [$inst getName] $x $y]
    incr length
  }

  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && $tied ne $previous} {
    remove_dead_driver $tied
  }
  puts $listing "chain $k [$scan_in getName] [$scan_out getName] $length"
  puts $listing [join $lines "\n"]
}
close $listing

# The lockup latches join the supply nets by the grid's rules.
global_connect
puts "scan stitch: $count flops and $latches lockup latches on $chains chains"

write_db $::env(RESULTS_DIR)/stitch.odb
write_def $::env(RESULTS_DIR)/stitch.def
