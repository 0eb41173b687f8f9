# Slack by clock for one mode and corner: MODE, CORNER, REPORT_STAGE
source $::env(FLOW_DIR)/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
read_stage $::env(REPORT_STAGE) $corner
if {$::env(REPORT_STAGE) ni {floorplan pdn place}} { set ::clock_tree_built 1 }
read_constraints $::env(SDC_[string toupper $mode])
set_layers
if {$::env(REPORT_STAGE) in {route eco final}} {
  source $::env(FLOW_DIR)/extract.tcl
  extract_routed $corner
} else {
  estimate_parasitics -placement
}

set checks [expr {$corner eq "slow" ? {max min} : {min}}]
set groups {}
foreach clock [all_clocks] { lappend groups [get_full_name $clock] }
set table [open $stage_dir/timing_${mode}_${corner}.txt w]
foreach check $checks {
  foreach group $groups {
    set worst [find_timing_paths -path_group $group -path_delay $check -group_path_count 1]
    if {![llength $worst]} continue
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set violators 0
    foreach path [find_timing_paths -path_group $group -path_delay $check -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr violators
    }
    puts $table [format "%-5s %-4s %-3s %-13s wns %8.3f tns %10.3f violators %d" \
      $mode $corner $check $group $wns $tns $violators]
  }
}
close $table

report_checks -path_delay [expr {$corner eq "slow" ? "min_max" : "min"}] -group_path_count 2 \
  -fields {slew cap fanout} -digits 3 > $stage_dir/paths_${mode}_${corner}.txt
