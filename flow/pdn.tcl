# Power grid
source $::env(FLOW_DIR)/common.tcl
read_stage floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid: Metal1 rails under upright TopMetal1 straps, which carry the pins
# Metal5 straps across the cell rows would feed no rail (both run east-west) and make pdngen fail
# its channel repair beside the macros, so Metal5 is used only over the banks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOPMETAL1_STRAP_WIDTH) \
  -pitch $::env(TOPMETAL1_STRAP_PITCH) -offset $::env(TOPMETAL1_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the macros' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $::env(MACRO) -voltage_domains CORE \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset $::env(MACRO_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Cells are not placed yet, so the grid itself is checked after placement
check_supplies

write_stage
