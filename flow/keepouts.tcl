# Keep-outs round macros and hold buffer strips in front of their pins

# Blockage edges are rounded towards the macro onto the site and row grid,
# because the placer widens a blockage to whole sites and would cover the endcaps.
proc snap {value step origin direction} {
  set units [expr {($value - $origin) / $step}]
  set units [expr {$direction eq "up" ? ceil($units - 1e-6) : floor($units + 1e-6)}]
  return [expr {$origin + $units * $step}]
}

proc row_grid {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  return [list [expr {[$site getWidth] / $dbu}] [expr {[$site getHeight] / $dbu}] \
    [expr {[lindex [$row getOrigin] 0] / $dbu}] [expr {[lindex [$row getOrigin] 1] / $dbu}]]
}

proc macro_box {inst} {
  set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Hard blockage over the macro and its halo, inside the core
proc add_keepout {inst halo_x halo_y core} {
  lassign [row_grid] site_width row_height x_origin y_origin
  lassign [macro_box $inst] x0 y0 x1 y1
  lassign $core core_x0 core_y0 core_x1 core_y1
  create_blockage -region [list \
    [expr {max($core_x0, [snap [expr {$x0 - $halo_x}] $site_width $x_origin up])}] \
    [expr {max($core_y0, [snap [expr {$y0 - $halo_y}] $row_height $y_origin up])}] \
    [expr {min($core_x1, [snap [expr {$x1 + $halo_x}] $site_width $x_origin down])}] \
    [expr {min($core_y1, [snap [expr {$y1 + $halo_y}] $row_height $y_origin down])}]]
}

# Low-density strip along the pin edge. It starts behind the row's endcap, which
# a partial blockage may not cover.
proc add_pin_strip {inst side halo_x strip density} {
  lassign [row_grid] site_width row_height x_origin y_origin
  lassign [macro_box $inst] x0 y0 x1 y1
  set endcap [expr {[[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth] / double([[ord::get_db_block] getDefUnits])}]
  if {$side eq "east"} {
    set start [expr {[snap [expr {$x1 + $halo_x}] $site_width $x_origin up] + $endcap}]
    create_blockage -region [list $start $y0 [expr {$start + $strip}] $y1] -max_density $density
  } else {
    set end [expr {[snap [expr {$x0 - $halo_x}] $site_width $x_origin down] - $endcap}]
    create_blockage -region [list [expr {$end - $strip}] $y0 $end $y1] -max_density $density
  }
}
