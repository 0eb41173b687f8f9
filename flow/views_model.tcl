# Liberty timing model of the functional mode at one corner: CORNER
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/views_common.tcl
set corner $::env(CORNER)
set view_sdc $stage_dir/${design}_func_$corner.sdc
set model_sdc $::env(VIEWS_LOG)/model_func_$corner.sdc

# Only this corner's libraries are loaded, since with several corners every model takes the slow
# corner's clock-to-output
read_libraries $corner
read_db $::env(FINAL_ODB)

# write_timing_model counts the clock ports' driving cell into every arc, so the model's SDC
# leaves it out. Uncertainty and the port budgets are dropped as well, so that the flat figures
# measured below are the bare requirements the model holds.
set channel [open $view_sdc]
set lines [split [read $channel] \n]
close $channel
set model_lines {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_clock_uncertainty)\M} $line]} {
    incr dropped
    continue
  }
  regsub {\[expr \{[-0-9.]+ [-+] \$arrival_(early|late)\([^)]+\)\}\]} $line 0.0 line
  lappend model_lines $line
}
if {$dropped < 2} { error "$view_sdc has no set_driving_cell or set_clock_uncertainty to drop" }
if {[llength [lsearch -all -regexp $model_lines {\$arrival_}]]} { error "budgets left in $model_sdc" }
set channel [open $model_sdc w]
puts $channel [join $model_lines \n]
close $channel

read_constraints $model_sdc
read_spef $stage_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/${design}_$corner.lib

# Flat figures of the same ports on the routed database, with and without the SDC's derates
write_port_figures $::env(VIEWS_LOG)/figures_flat_ocv_$corner.txt
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_port_figures $::env(VIEWS_LOG)/figures_flat_$corner.txt
