# Routing layers of the top's links across the south channel, by the router's own net setting,
# sourced before each step that routes
# The nets are those of the link stages' ports but the clock and scan enable, and of the
# partitions' pins towards the top, followed through repeaters to the first other cell.
set block [ord::get_db_block]

set seeds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match u_link_* $name]} {
    set skip {CLK SE}
  } elseif {$master eq $::env(PARTITION_MASTER)} {
    set skip {clk scan_en smp_* dec_* ref_*}
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[llength [lmap pattern $skip {expr {[string match $pattern $pin] ? 1 : [continue]}}]] == 0} {
      lappend seeds $net
    }
  }
}

# Through the repeaters
set link_nets [dict create]
set pending $seeds
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $link_nets [$net getName]]} {
    continue
  }
  dict set link_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]
        && ![string match {HB*} [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other ne $iterm && $other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} {
        lappend pending $other_net
      }
    }
  }
}

set names [dict keys $link_nets]
set nets [get_nets $names]
if {[llength $nets] != [llength $names]} {
  error "link nets: [llength $names] found in the layout, [llength $nets] found by name"
}
set_net_routing -layers $::env(LINK_LAYERS) $nets
puts "link nets: [llength $nets] kept to $::env(LINK_LAYERS)"
