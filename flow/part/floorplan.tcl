# Partition floorplan: outline, macros, pins and taps
source $::env(FLOW_DIR)/setup.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline from the netlist
# Flops count at their scan twin's area, because the swap after this stage widens them.
set scan_twin_growth $::env(SCAN_TWIN_AREA_RATIO)
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match $::env(SCAN_SWAP_PATTERN) [$master getName]]} {
    set cell_area [expr {$cell_area + $area * $scan_twin_growth}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set history [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] $::env(HISTORY_MACRO_REGEXP)]
set banks [lsort -dictionary [lsearch -all -inline -not -regexp [lmap inst $macros {$inst getName}] $::env(HISTORY_MACRO_REGEXP)]]
if {[llength $history] != 1 || [llength $banks] != 4} {
  error "expected one history macro and four bank macros, found [llength $history] and [llength $banks]"
}

set macro_width [expr {[[[$block findInst $history] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[$block findInst $history] getMaster] getHeight] / double($dbu)}]

# The west column of three macros sets the partition's height, and the area at
# the target utilization its width. The core stops short of the north and south
# edges, so that the M5 straps end before the edge pins on the same layer.
set macro_gap $::env(MACRO_STACK_GAP)
set grid_x $::env(OUTLINE_GRID_X)
set grid_y $::env(OUTLINE_GRID_Y)
set pin_margin $::env(CORE_MARGIN_Y)
set column_height [expr {3 * $macro_height + 2 * $macro_gap + $::env(SOUTH_LOGIC_HEIGHT) + 2 * $pin_margin}]
set height [expr {ceil($column_height / $grid_y - 1e-6) * $grid_y}]
set core_height [expr {$height - 2 * $pin_margin}]
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set width [expr {round($core_area / $core_height / $grid_x) * $grid_x}]

# The 1.2 GHz grade keeps the 1.06 GHz die's outline in the strip, so its netlist gets an area
# budget from the outline in place of a width from its area. The budget is the most cell area
# that the rule above still rounds to this width.
if {$::env(FIXED_DIE_SIZE) ne ""} {
  lassign $::env(FIXED_DIE_SIZE) width fixed_height
  if {abs($fixed_height - $height) > 1e-6} {
    error "fixed die height $fixed_height um differs from the macro column's $height um"
  }
}
set budget [expr {$::env(CORE_UTILIZATION) / 100.0 * ($width + $grid_x / 2.0) * $core_height - $macro_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $core_height)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height $utilization]
set outline [open $::env(RESULTS_DIR)/outline.rpt w]
puts $outline [format "die_um %.2f %.2f" $width $height]
puts $outline [format "core_um %.2f %.2f" $width $core_height]
puts $outline [format "synthesized_cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "cell_area_budget_um2 %.1f" $budget]
puts $outline [format "utilization_pct %.2f" $utilization]
close $outline

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $pin_margin $width [expr {$height - $pin_margin}]] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Macros
# West macros are mirrored so that their pins, on the macro's left edge, face the lanes.
# The macro pins lie on M4, so each macro's origin keeps to that layer's track pitch, or the
# router finds no way into them.
proc on_track {y} {
  expr {floor($y / $::env(MACRO_TRACK_PITCH) + 1e-6) * $::env(MACRO_TRACK_PITCH)}
}
set north [on_track [expr {$height - $pin_margin - $macro_height}]]
set middle [on_track [expr {$north - $macro_height - $macro_gap}]]
set south [on_track [expr {$middle - $macro_height - $macro_gap}]]
set east [expr {$width - $macro_width}]
place_macro -macro_name $history -location [list 0 $north] -orientation MY -exact
place_macro -macro_name [lindex $banks 0] -location [list 0 $middle] -orientation MY -exact
place_macro -macro_name [lindex $banks 1] -location [list 0 $south] -orientation MY -exact
place_macro -macro_name [lindex $banks 2] -location [list $east $middle] -orientation R0 -exact
place_macro -macro_name [lindex $banks 3] -location [list $east $south] -orientation R0 -exact
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Keep-outs round the macros, and room for their hold buffers
# The macros need about five hold buffers on every input, so the strip in front of
# their pins is held to a low density through placement.
source $::env(FLOW_DIR)/keepouts.tcl
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
set core [list 0 $pin_margin $width [expr {$height - $pin_margin}]]
foreach inst $macros {
  add_keepout $inst $halo_x $halo_y $core
}
foreach name [concat $history [lrange $banks 0 1]] {
  add_pin_strip [$block findInst $name] east $halo_x $::env(MACRO_PIN_STRIP_WIDTH) $::env(MACRO_PIN_STRIP_DENSITY)
}
foreach name [lrange $banks 2 3] {
  add_pin_strip [$block findInst $name] west $halo_x $::env(MACRO_PIN_STRIP_WIDTH) $::env(MACRO_PIN_STRIP_DENSITY)
}

# Pins
proc place_row {ports layer y first last} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($last - $first) / double($count)}]
  set index 0
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list [expr {$first + ($index + 0.5) * $step}] $y] \
      -force_to_die_boundary
    incr index
  }
}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

set layer $::env(EDGE_PIN_LAYER)
set margin $::env(EDGE_PIN_MARGIN)
set centre [expr {$width / 2.0}]

# North edge: detector links, samples and decisions over the history, references east of them
set inputs [ports_of {smp_valid smp_tag* smp_data* dec_valid dec_tag* dec_symbols* dec_context*}]
set outputs [ports_of {ref_valid ref_pair* ref_data*}]
set split [expr {$margin + ($width - 2 * $margin) * [llength $inputs] / double([llength $inputs] + [llength $outputs])}]
place_row $inputs $layer $height $margin $split
place_row $outputs $layer $height $split [expr {$width - $margin}]

# South edge: clock at the centre, fit links beside it, MBIST towards the west
place_pin -pin_name clk -layer $layer -location [list $centre 0] -force_to_die_boundary
set pitch $::env(SOUTH_PIN_PITCH)
set west_of_clock [ports_of {bist_mode bist_cmd_* bist_fail* fit_dn_valid fit_dn_last fit_dn_data* rst_n}]
set east_of_clock [ports_of {epoch_start fit_up_valid fit_up_last fit_up_data* scan_en}]
place_row $west_of_clock $layer 0 [expr {$centre - $pitch * (0.5 + [llength $west_of_clock])}] [expr {$centre - $pitch * 0.5}]
place_row $east_of_clock $layer 0 [expr {$centre + $pitch * 0.5}] [expr {$centre + $pitch * (0.5 + [llength $east_of_clock])}]

# Scan pins sit at the centres of the chains' slices on a layer of their own, so
# that each chain starts and ends under its own flops.
set chains $::env(SCAN_CHAINS)
for {set k 0} {$k < $chains} {incr k} {
  set x [expr {($k + 0.5) * $width / $chains}]
  place_pin -pin_name "scan_in\[$k\]" -layer $::env(SCAN_PIN_LAYER) \
    -location [list [expr {$x - $pitch / 2.0}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$k\]" -layer $::env(SCAN_PIN_LAYER) \
    -location [list [expr {$x + $pitch / 2.0}] 0] -force_to_die_boundary
}

# Taps and row cuts
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
