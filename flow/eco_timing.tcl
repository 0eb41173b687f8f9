# Slack of the ECO stage's result, in a session of its own: a second extraction in the session
# that made the edits would read the wire factors twice (see extract.tcl)
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/slack.tcl
read_libraries both
read_db $stage_dir/$design.odb
set ::clock_tree_built 1
read_constraints [eco_sdc]
set_layers
extract_routed both
set summary [open $stage_dir/eco.txt a]
record_slack "after ECO" $summary
close $summary
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $stage_dir/paths_after.txt
