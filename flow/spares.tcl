# Spare cell groups on a grid over the standard-cell area, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set core [$block getCoreArea]
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set flop_master [$db findMaster $::env(SPARE_FLOP)]

# Group contents, tie cell last
set group_masters {}
foreach name [concat $::env(SPARE_CELLS) $::env(SPARE_FLOP)] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  lappend group_masters $master
}
set group_width [$tie_master getWidth]
foreach master $group_masters {
  incr group_width [$master getWidth]
}

# Obstacles: macros and partitions with their halo, and hard blockages
set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Rows by their lower edge
set row_height 0
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_bottoms [lsort -integer [dict keys $rows]]

# A group fits where one row holds its whole width clear of every obstacle.
proc group_row {x0 y} {
  global rows obstacles group_width row_height
  set x1 [expr {$x0 + $group_width}]
  set y1 [expr {$y + $row_height}]
  set orient ""
  foreach segment [dict get $rows $y] {
    lassign $segment row_x0 row_x1 row_orient
    if {$row_x0 <= $x0 && $x1 <= $row_x1} {
      set orient $row_orient
    }
  }
  if {$orient eq ""} {
    return ""
  }
  foreach box $obstacles {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$x0 < $box_x1 && $box_x0 < $x1 && $y < $box_y1 && $box_y0 < $y1} {
      return ""
    }
  }
  return $orient
}

# Runs of free rows along one column, between two heights
proc free_runs {x0 bottom top} {
  global row_height row_bottoms
  set runs {}
  set start ""
  set previous ""
  foreach y $row_bottoms {
    if {$y < $bottom || $y + $row_height > $top} {
      continue
    }
    set free [expr {[group_row $x0 $y] ne ""}]
    if {$free && $start eq ""} {
      set start $y
    } elseif {!$free && $start ne ""} {
      lappend runs [list $start [expr {$previous + $row_height}]]
      set start ""
    }
    set previous $y
  }
  if {$start ne ""} {
    lappend runs [list $start [expr {$previous + $row_height}]]
  }
  return $runs
}

# Logic cells by square of half a pitch, so that a grid point with no logic within
# half a pitch either way gets no group
set bin [expr {$pitch / 2}]
set logic_bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  dict incr logic_bins "[expr {$inst_x / $bin}],[expr {$inst_y / $bin}]"
}
proc near_logic {x y} {
  global logic_bins bin
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {[dict exists $logic_bins "[expr {$column + $dx}],[expr {$row + $dy}]"]} {
        return 1
      }
    }
  }
  return 0
}

# Group positions in one column. A run gets groups at most a pitch apart, spread evenly;
# the dense grid takes the heights halfway between the base grid's.
set min_run [expr {round($::env(SPARE_MIN_RUN) * $dbu)}]
proc column_sites {x bottom top offset} {
  global group_width row_height pitch min_run
  set x0 [expr {$x - $group_width / 2}]
  set sites {}
  foreach run [free_runs $x0 $bottom $top] {
    lassign $run run_bottom run_top
    set height [expr {$run_top - $run_bottom}]
    if {$height < $min_run} {
      continue
    }
    set count [expr {max(1, int(ceil(double($height) / $pitch)))}]
    for {set k 0} {$k < $count} {incr k} {
      set y [expr {$run_bottom + round(($k + $offset) * double($height) / $count)}]
      set y [expr {$run_bottom + (($y - $run_bottom) / $row_height) * $row_height}]
      if {$y + $row_height > $run_top} {
        set y [expr {$run_top - $row_height}]
      }
      if {[near_logic $x $y]} {
        lappend sites [list $x0 $y]
      }
    }
  }
  return $sites
}

set sites {}
set core_x0 [$core xMin]
set core_x1 [$core xMax]
for {set x [expr {$core_x0 + $pitch / 2}]} {$x < $core_x1} {incr x $pitch} {
  lappend sites {*}[column_sites $x [$core yMin] [$core yMax] 0.5]
}
set base_groups [llength $sites]

# Dense grid over the busiest logic: the bounding box of the middle 90% of the cells
# that the patterns name, with columns halfway between the base grid's
set dense_groups 0
foreach pattern $::env(SPARE_DENSE_PATTERNS) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] inst_x inst_y
      lappend xs $inst_x
      lappend ys $inst_y
    }
  }
  if {[llength $xs] < 20} {
    error "dense spare region $pattern matches [llength $xs] cells"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 20}]
  set high [expr {[llength $xs] - 1 - [llength $xs] / 20}]
  set x_min [lindex $xs $low]
  set x_max [lindex $xs $high]
  set y_min [lindex $ys $low]
  set y_max [lindex $ys $high]
  puts [format "dense spare region %s: %.2f %.2f to %.2f %.2f um" $pattern \
    [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}]]
  for {set x [expr {$core_x0 + $pitch}]} {$x < $core_x1} {incr x $pitch} {
    if {$x < $x_min || $x > $x_max} {
      continue
    }
    foreach site [column_sites $x $y_min $y_max 0.0] {
      if {[lsearch -exact $sites $site] < 0} {
        lappend sites $site
        incr dense_groups
      }
    }
  }
}

# Groups: cells side by side from the site, every input on the group's tie cell
set index 0
set cells 0
foreach site [lsort -dictionary $sites] {
  lassign $site x y
  set orient [group_row $x $y]
  set prefix [format "spare_%03d" $index]
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  set tie_net [odb::dbNet_create $block "${prefix}_low"]
  foreach iterm [$tie getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm connect $tie_net
    }
  }
  set placed [list $tie]
  set kinds [dict create]
  foreach master $group_masters {
    regsub {_ASAP7_75t_.*$} [$master getName] "" kind
    regsub {x[0-9p]+$} $kind "" kind
    set kind [string tolower $kind]
    dict incr kinds $kind
    set inst [odb::dbInst_create $block $master "${prefix}_${kind}_[expr {[dict get $kinds $kind] - 1}]"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $tie_net
      }
    }
    lappend placed $inst
  }
  foreach inst $placed {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    if {[$inst getMaster] ne $flop_master} {
      $inst setDoNotTouch 1
    }
    incr cells
  }
  $tie_net setDoNotTouch 1
  incr index
}
puts "spare groups: $index ($base_groups on the base grid, $dense_groups on the dense grid), $cells cells"
