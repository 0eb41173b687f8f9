# Final database and DEF for streaming
source $::env(FLOW_DIR)/common.tcl
read_stage eco_shift
global_connect
check_supplies
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
write_stage
