# Hold repair of the shift paths on the built trees
source $::env(FLOW_DIR)/common.tcl
read_libraries both
read_db $stage_dir/$design.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_layers
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_connect

strict {DPL-} { check_placement -verbose }
check_supplies
write_stage
