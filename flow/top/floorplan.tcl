# Top floorplan: the strip, partitions, macros, pins and taps
source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set grid_x $::env(OUTLINE_GRID_X)
set grid_y $::env(OUTLINE_GRID_Y)
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Partitions
set partitions {}
foreach name $::env(PARTITION_INSTANCES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "partition $name is missing or has no abstract"
  }
  lappend partitions $inst
}
set part_master [[lindex $partitions 0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

# South channel from the signals at the XQ/top cut
# A net crosses the cut when it joins XI, XQ or a west pin to a cell east of them.
# The detector ports on the north edge do not count.
set west_insts [lrange $partitions 0 1]
set west_ports $::env(WEST_PORT_PATTERNS)
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getName] in $::env(CHANNEL_FREE_NETS)} {
    continue
  }
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $west_insts} {
      set west 1
    } else {
      set east 1
    }
  }
  foreach bterm [$net getBTerms] {
    set on_west 0
    foreach pattern $west_ports {
      if {[string match $pattern [$bterm getName]]} {
        set on_west 1
      }
    }
    if {$on_west} {
      set west 1
    }
  }
  if {$west && $east} {
    incr crossing
  }
}
set channel_height [expr {max($::env(SOUTH_CHANNEL_MIN), \
  ceil($crossing / ($::env(SOUTH_CHANNEL_TRACKS_PER_UM) * $::env(SOUTH_CHANNEL_TRACK_USE)) / $grid_y) * $grid_y)}]
set height [expr {$part_height + $channel_height + $::env(NORTH_STRIP)}]

# Top logic region from its own cells and macros
# Flops count at their scan twin's area, because the swap after this stage widens them.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[$master getName] ne [$part_master getName]} {
      lappend macros $inst
      set cell_area [expr {$cell_area + $area}]
    }
  } elseif {[string match $::env(SCAN_SWAP_PATTERN) [$master getName]]} {
    set cell_area [expr {$cell_area + $area * $::env(SCAN_TWIN_AREA_RATIO)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set logic_width [expr {ceil($cell_area / ($::env(TOP_LOGIC_UTILIZATION) / 100.0) / $height / $grid_x) * $grid_x}]

# The strip's proportion is the chip's, so the top logic region takes whatever
# width the partitions leave of it.
set channel $::env(PARTITION_CHANNEL)
set fixed_width [expr {$::env(PIN_STRIP_WIDTH) + 4 * $part_width + 4 * $channel}]
set strip_width [expr {ceil($::env(STRIP_ASPECT) * $height / $grid_x) * $grid_x}]
set logic_width [expr {max($logic_width, $strip_width - $fixed_width)}]

set x_xi $::env(PIN_STRIP_WIDTH)
set x_xq [expr {$x_xi + $part_width + $channel}]
set logic_west [expr {$x_xq + $part_width + $channel}]
set logic_east [expr {$logic_west + $logic_width}]
set x_yi [expr {$logic_east + $channel}]
set x_yq [expr {$x_yi + $part_width + $channel}]
set width [expr {$x_yq + $part_width}]
puts [format "outline: %d nets at the XQ/top cut, south channel %.2f um, top logic %.2f um wide at %.1f%%, die %.2f x %.2f um (%.2f:1)" \
  $crossing $channel_height $logic_width [expr {100.0 * $cell_area / ($logic_width * $height)}] $width $height [expr {$width / $height}]]

# The core stops short of the north and west edges, so that the straps end before
# the pins on the same layers. Two rows are left free at the south edge, because the
# lowest rail and the straps that reach down to it would otherwise stand past the die.
set margin $::env(CORE_MARGIN)
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $::env(CORE_MARGIN_SOUTH) $width [expr {$height - $margin}]] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Partitions below the north strip, XI, XQ, top logic, YI, YQ from the west
# The strip holds the buffers of the detector ports, each right below its pin.
set part_y [expr {$height - $::env(NORTH_STRIP) - $part_height}]
foreach inst $partitions x [list $x_xi $x_xq $x_yi $x_yq] {
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($part_y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Top macros either side of the solver at the region's centre, pins towards it
set history_inst ""
set store_inst ""
foreach inst $macros {
  if {[string match $::env(TAP_HISTORY_INSTANCE) [$inst getName]]} {
    set history_inst $inst
  } elseif {[string match $::env(REF_STORE_INSTANCE) [$inst getName]]} {
    set store_inst $inst
  }
}
if {$history_inst eq "" || $store_inst eq ""} {
  error "the tap history and reference store macros were not found"
}
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
set history_width [microns [[$history_inst getMaster] getWidth]]
set store_width [microns [[$store_inst getMaster] getWidth]]
set centre [expr {($logic_west + $logic_east) / 2.0}]
set gap [expr {min($::env(TOP_MACRO_GAP), $logic_width - $history_width - $store_width - 4 * $halo_x)}]
# The macro pins lie on M4, so each macro's origin keeps to that layer's track pitch, or the
# router finds no way into them.
proc on_track {y} {
  expr {floor($y / $::env(MACRO_TRACK_PITCH) + 1e-6) * $::env(MACRO_TRACK_PITCH)}
}
set history_top [on_track [expr {$height - $margin - [microns [[$history_inst getMaster] getHeight]]}]]
set store_top [on_track [expr {$height - $margin - [microns [[$store_inst getMaster] getHeight]]}]]
place_macro -macro_name [$history_inst getName] \
  -location [list [expr {$centre - $gap / 2.0 - $history_width}] $history_top] -orientation MY -exact
place_macro -macro_name [$store_inst getName] \
  -location [list [expr {$centre + $gap / 2.0}] $store_top] -orientation R0 -exact
foreach inst [list $history_inst $store_inst] {
  $inst setPlacementStatus FIRM
}

# Keep-outs
# The row cuts of the partitions' halos leave the channels between neighbours plain.
source $::env(FLOW_DIR)/keepouts.tcl
set core [list $margin 0 $width [expr {$height - $margin}]]
foreach inst [list $history_inst $store_inst] {
  add_keepout $inst $halo_x $halo_y $core
}

# Hold buffer room in front of the macro pins
add_pin_strip $history_inst east $halo_x $::env(MACRO_PIN_STRIP_WIDTH) $::env(MACRO_PIN_STRIP_DENSITY)
add_pin_strip $store_inst west $halo_x $::env(MACRO_PIN_STRIP_WIDTH) $::env(MACRO_PIN_STRIP_DENSITY)

# Channel mouths
# The south channel's nets turn up into the top logic at its west and east ends, about
# 305 of them at the XQ/top cut. The TAP's registers, pulled towards their west pins,
# packed the west mouth and left global routing 28 tracks short there, so the global
# placer keeps both mouths free (soft blockages, since the rows' well taps stand there),
# and the TAP region starts east of the west one.
set mouth $::env(CHANNEL_MOUTH_WIDTH)
create_blockage -region [list $logic_west 0 [expr {$logic_west + $mouth}] $channel_height] -soft
create_blockage -region [list [expr {$logic_east - $mouth}] 0 $logic_east $channel_height] -soft

# TAP region
# The TAP's registers stay together in the south-west corner of the top logic, nearest
# the BIST results of all partitions and the TAP's west pins. Spread along the strip,
# the 232 data register bits put the controller's shift and capture decodes 2.3 ns
# away, over the crossing bound that holds when their tree runs on clk. The channel's
# west end, nearer the pins, is too crowded with the west pins' wires.
set tap_region [odb::dbRegion_create $block tap_region]
$tap_region setRegionType INCLUSIVE
odb::dbBox_create $tap_region [expr {round(($logic_west + $mouth) * $dbu)}] 0 \
  [expr {round(($logic_west + $mouth + $::env(TAP_REGION_WIDTH)) * $dbu)}] [expr {round($::env(TAP_REGION_HEIGHT) * $dbu)}]
set tap_group [odb::dbGroup_create $tap_region tap_group]
set tap_members 0
foreach inst [$block getInsts] {
  if {[string match $::env(TAP_REGION_PATTERN) [$inst getName]]} {
    $tap_group addInst $inst
    incr tap_members
  }
}
puts "TAP region: $tap_members instances"

# North pins: each detector port above the partition pin that it feeds
set unplaced {}
foreach inst $partitions {
  set origin_x [microns [[$inst getBBox] xMin]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
    if {[$pin_box yMax] < [$part_master getHeight]} {
      continue
    }
    set ports [[$iterm getNet] getBTerms]
    if {[llength $ports] != 1} {
      lappend unplaced "[$inst getName]/[$mterm getName]"
      continue
    }
    set x [expr {$origin_x + [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    place_pin -pin_name [[lindex $ports 0] getName] -layer $layer -location [list $x $height] -force_to_die_boundary \
      -pin_size [list [microns [expr {[$pin_box xMax] - [$pin_box xMin]}]] [microns [expr {[$pin_box yMax] - [$pin_box yMin]}]]]
  }
}
if {[llength $unplaced]} {
  error "partition pins on the north edge without exactly one top port: [lrange $unplaced 0 4]"
}

# Clock and reset at the north centre of the top logic
place_pin -pin_name clk -layer $::env(EDGE_PIN_LAYER) -location [list $centre $height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $::env(EDGE_PIN_LAYER) -location [list [expr {$centre + 0.96}] $height] \
  -force_to_die_boundary

# West pins: scan pins nearest the south channel that leads them to the
# partitions, then the register port, then the TAP
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}
set west_order {}
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  lappend west_order "$::env(SCAN_IN_PORT)\[$k\]" "$::env(SCAN_OUT_PORT)\[$k\]"
}
lappend west_order {*}[ports_of {scan_en reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]
lappend west_order {*}[ports_of {tck trst_n tms tdi tdo}]
set layers $::env(WEST_PIN_LAYERS)
set pitch $::env(WEST_PIN_PITCH)
set index 0
foreach port $west_order {
  set y [expr {$pitch * (1 + $index / 2)}]
  place_pin -pin_name $port -layer [lindex $layers [expr {$index % 2}]] -location [list 0 $y] -force_to_die_boundary
  incr index
}

# Taps and row cuts
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y

# A row shorter than the tap distance, such as those between the two macros, gets only
# its endcaps, and its middle is then too far from a tap for the wells: one more tap there.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set short_row_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [microns [expr {[$box xMax] - [$box xMin]}]]
  if {$length < $::env(TAP_DISTANCE) / 2.0 || $length >= $::env(TAP_DISTANCE)} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set x [expr {[$box xMin] + ([$row getSiteCount] / 2) * $site_width}]
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$short_row_taps"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus FIRM
  incr short_row_taps
}
puts "taps added in short rows: $short_row_taps"

# Revision cells
# Each IDCODE version bit's tie-high and tie-low stand side by side in one row of the TAP
# region, fixed, with a free site between pairs, so that a metal change can move the bit's
# connection from one to the other without touching the base layers.
set revision_x [expr {round(($logic_west + $mouth + $::env(REVISION_OFFSET_X)) * $dbu)}]
set revision_y [expr {round($::env(REVISION_OFFSET_Y) * $dbu)}]
set revision_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $revision_y && $revision_y < [$box yMax] && [$box xMin] <= $revision_x && $revision_x < [$box xMax]} {
    set revision_row $row
  }
}
if {$revision_row eq ""} {
  error "no row under the revision cells' place"
}
set site_width [[$revision_row getSite] getWidth]
set x [expr {[[$revision_row getBBox] xMin] + (($revision_x - [[$revision_row getBBox] xMin]) / $site_width) * $site_width}]
set y [[$revision_row getBBox] yMin]
set revision_cells 0
for {set bit 0} {$bit < 4} {incr bit} {
  foreach half {high low} {
    set inst [$block findInst "u_tap.u_revision_$bit.u_$half"]
    if {$inst eq "NULL"} {
      error "revision cell u_tap.u_revision_$bit.u_$half is not in the netlist"
    }
    $inst setOrient [$revision_row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr x [[$inst getMaster] getWidth]
    incr revision_cells
  }
  incr x $site_width
}
puts "revision cells fixed: $revision_cells"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
