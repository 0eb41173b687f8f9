# Abstract, netlists, DEF and parasitics of the final database, for the block's views
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extract.tcl
read_libraries both
read_db $::env(FINAL_ODB)

write_abstract_lef $stage_dir/$design.lef
write_verilog $stage_dir/$design.v
write_verilog -include_pwr_gnd $stage_dir/${design}_pwr.v
write_def $stage_dir/$design.def

# Parasitics of both corners from the extraction the ECO stage and the timing reports use
extract_routed both
foreach corner {slow fast} {
  file rename -force $stage_dir/$corner.spef $stage_dir/${design}_$corner.spef
}

# Counts the read-back of each view is held to
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]
set channel [open $::env(VIEWS_LOG)/final_counts.txt w]
puts $channel "die_width [expr {[$die dx] / double($units)}]"
puts $channel "die_height [expr {[$die dy] / double($units)}]"
puts $channel "instances [llength [$block getInsts]]"
puts $channel "timing_instances [llength [get_cells *]]"
puts $channel "nets [llength [$block getNets]]"
puts $channel "ports [llength [$block getBTerms]]"
close $channel
