# Scan swap: every plain flop becomes its scan twin, with SE on the scan enable
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# The twin keeps D, CLK and QN, so the flop is rebuilt under its own name on the
# same nets. SI stays open until the chains are stitched after placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set twin_name ""
  foreach {plain scan} $::env(SCAN_TWIN_MAP) {
    if {[string match "$plain*" $master]} {
      set twin_name "$scan[string range $master [string length $plain] end]"
      break
    }
  }
  if {$twin_name eq ""} {
    continue
  }
  set name [$inst getName]

  # Flops clocked straight from a listed port, such as the TAP's raw tck tree,
  # hold the test set-up and stay off the chains.
  set excluded 0
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL"} {
    foreach port [$clock getBTerms] {
      if {[$port getName] in $::env(SCAN_EXCLUDE_CLOCKS)} {
        set excluded 1
      }
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for $name"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  # The twin takes the flop's place in a placement region too.
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept off the chains"

write_db $::env(RESULTS_DIR)/swap.odb
write_def $::env(RESULTS_DIR)/swap.def
