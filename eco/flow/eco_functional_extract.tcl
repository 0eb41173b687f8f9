# Parasitics and slack of the functional ECO's routed database, in a session of its own, since the
# session that edited and routed it holds the router's patches that extraction drops
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/slack.tcl
read_stage eco both
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_layers
extract_routed both

set summary [open $stage_dir/timing.txt w]
record_slack "after ECO" $summary
close $summary
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $stage_dir/paths_setup.txt
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $stage_dir/paths_hold.txt
