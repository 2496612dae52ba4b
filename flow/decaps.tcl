# Decap cells in the gaps of each row, before detailed routing

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set keep [expr {round($::env(DECAP_KEEP) * $dbu)}]
set min_gap [expr {round($::env(DECAP_MIN_GAP) * $dbu)}]

# Decap masters, widest first
set decaps {}
foreach name $::env(DECAP_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "decap cell $name is not in the libraries"
  }
  lappend decaps [list [$master getWidth] $master]
}
set decaps [lsort -integer -decreasing -index 0 $decaps]

# Occupied spans of each row: cells, macros, partitions and every blockage, so that
# keep-outs and the hold buffer strips in front of macro pins stay free
set site_width 0
set row_index [dict create]
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_index [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  dict set spans [$box yMin] {}
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set row_base [tcl::mathfunc::min {*}[dict keys $row_index]]
proc occupy {x0 y0 x1 y1} {
  global spans row_base row_height
  set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
  set last [expr {($y1 - $row_base - 1) / $row_height}]
  for {set k $first} {$k <= $last} {incr k} {
    set y [expr {$row_base + $k * $row_height}]
    if {[dict exists $spans $y]} {
      dict lappend spans $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Each gap keeps a margin at both ends for later repair, and a share of the rest
# takes decaps, centred.
set count 0
set area 0
dict for {y segments} $row_index {
  set occupied [lsort -integer -index 0 [dict get $spans $y]]
  foreach segment $segments {
    lassign $segment row_x0 row_x1 orient
    set x $row_x0
    foreach span [concat $occupied [list [list $row_x1 $row_x1]]] {
      lassign $span span_x0 span_x1
      set span_x0 [expr {min($span_x0, $row_x1)}]
      set gap [expr {$span_x0 - $x}]
      if {$gap >= $min_gap} {
        set fill [expr {int(($gap - 2 * $keep) * $::env(DECAP_FILL) / $site_width) * $site_width}]
        set cursor [expr {$x + (($gap - $fill) / 2 / $site_width) * $site_width}]
        set end [expr {$cursor + $fill}]
        foreach decap $decaps {
          lassign $decap width master
          while {$cursor + $width <= $end} {
            set inst [odb::dbInst_create $block $master [format "decap_%d" $count]]
            $inst setOrient $orient
            $inst setLocation $cursor $y
            $inst setPlacementStatus PLACED
            incr cursor $width
            incr count
            set area [expr {$area + $width * $row_height}]
          }
        }
      }
      set x [expr {max($x, $span_x1)}]
      if {$x >= $row_x1} {
        break
      }
    }
  }
}
puts [format "decaps: %d cells, %.1f um2" $count [expr {double($area) / $dbu / $dbu}]]
