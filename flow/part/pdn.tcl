# Partition power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/swap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps run to the die edge and become the supply pins that the top's M7 joins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# Their supply bars are on M4, thin and 8 um long. The core's M5 straps cross each macro only
# once or twice, which left 1% of drop at the macros, so the macro grid has denser M5 straps.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
set masters [lsort -unique $masters]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $masters \
  -halo [lrepeat 4 $::env(PDN_MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_MACRO_M5_PITCH) -offset $::env(PDN_MACRO_M5_OFFSET)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $::env(RESULTS_DIR)/pdn.odb
write_def $::env(RESULTS_DIR)/pdn.def
