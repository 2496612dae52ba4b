# Top power grid: rails on M1 and M2, straps on M5 to M9
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/swap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 and M6 serve the top's own rows. M7 crosses the partitions and lands on
# their M6 pins, and M8 and M9 carry the current along and across the strip.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_M7_PITCH) \
  -offset [expr {$::env(PDN_M7_PITCH) / 4.0}]
# Supply layers
# M8 and M9 carry no signals, so both rails run across the whole block on each, at
# the widest strap that the deck allows and its spacing for wide metal. The bumps'
# current spreads along M9 to the M8 straps and along those to the M7 straps.
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing $::env(PDN_M8_SPACING) \
  -pitch [expr {2 * ($::env(PDN_M8_WIDTH) + $::env(PDN_M8_SPACING))}] -offset $::env(PDN_M8_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_SPACING) \
  -pitch [expr {2 * ($::env(PDN_M9_WIDTH) + $::env(PDN_M9_SPACING))}] -offset $::env(PDN_M9_OFFSET)

# V6 and V8 arrays at the kit's default pitch break the via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_M8_M9_CUT_PITCH) \
  -max_rows $::env(PDN_M8_M9_CUTS) -max_columns $::env(PDN_M8_M9_CUTS)

# Partitions: dense M7 straps land on their M6 supply pins and carry their current to M8
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(PARTITION_MASTER) \
  -halo [lrepeat 4 0]
add_pdn_stripe -grid partitions -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_PARTITION_M7_PITCH) \
  -offset [expr {$::env(PDN_PARTITION_M7_PITCH) / 4.0}]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $::env(PDN_M6_M7_CUT_PITCH)
add_pdn_connect -grid partitions -layers {M7 M8}

# Macros, whose supply bars on M4 the core's M5 straps cross
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACRO_MASTERS) \
  -halo [lrepeat 4 $::env(PDN_MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
