# Global placement
source $::env(FLOW_DIR)/common.tcl
read_stage pdn
read_constraints $::env(SDC_FUNC)
set_layers
set_dont_use $::env(DONT_USE)

set options {}
if {$::env(GPL_TIMING_DRIVEN)} { lappend options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend options -routability_driven }
global_placement {*}$options -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

write_db $stage_dir/global.odb
