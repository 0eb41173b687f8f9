# Netlist into a database
source $::env(FLOW_DIR)/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
read_libraries
read_verilog $stage_dir/$design.v
link_design $design

write_stage
