# Timing model of one mode at one corner, and the flat figures of its arcs: MODE, CORNER
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/views_common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set log $::env(VIEWS_LOG)
set view_sdc $stage_dir/${design}_${mode}_$corner.sdc
set model_sdc $log/model_${mode}_$corner.sdc

# Only this corner's libraries are loaded, since with several corners every model takes the slow
# corner's clock-to-output
read_libraries $corner
read_db $::env(FINAL_ODB)

# write_timing_model counts the clock ports' driving cell into every arc, so the model's SDC
# leaves it out. Uncertainty and the port budgets are dropped as well, so that the flat figures
# measured below are the bare requirements the model holds. The derates stay.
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
  if {[regexp {^\s*set_timing_derate -(early|late) ([0-9.]+)\s*$} $line -> side value]} { set derate($side) $value }
  regsub {\[expr \{[-0-9.]+ [-+] \$arrival_(early|late)\([^)]+\)\}\]} $line 0.0 line
  lappend model_lines $line
}
if {$dropped < 2} { error "$view_sdc has no set_driving_cell or set_clock_uncertainty to drop" }
if {[llength [lsearch -all -regexp $model_lines {\$arrival_}]]} { error "budgets left in $model_sdc" }
if {![info exists derate(early)] || ![info exists derate(late)]} { error "$view_sdc sets no early and late derate" }
set channel [open $model_sdc w]
puts $channel [join $model_lines \n]
close $channel

read_constraints $model_sdc
read_spef $stage_dir/${design}_$corner.spef

# write_timing_model sets the derates aside and keeps the late clock-to-output only, so this is
# the bare model, which flow/views_derate.py turns into the early and late libraries
set model $log/model_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $model.partial

# The model is written without the output loads, and the reduced parasitics it leaves behind
# read each output 2 to 3 ps early with the loads back, until the SPEF is read again
read_spef $stage_dir/${design}_$corner.spef

# Clock-to-output of each output and clock, early and late, from the arrivals at the port as
# write_timing_model takes them. report_arrival also lists the filtered arrivals that a search
# -from a port leaves behind, so the outputs are read before any input.
proc output_arcs {state} {
  set arcs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    utl::redirectStringBegin
    report_arrival -digits 5 $port
    set text [string trim [utl::redirectStringEnd]]
    foreach line [split $text \n] {
      if {![regexp {^\((\S+) (\^|v)\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)$} $line \
          -> clock edge rise_early rise_late fall_early fall_late]} {
        error "unparsed arrival at $name: '$line'"
      }
      if {$edge ne "^"} { error "$name is launched on the falling edge of $clock, which the models do not handle" }
      foreach side {early late} {
        foreach rf {rise fall} {
          lappend arcs "clock_to_output_$side $name $clock $rf $state [set ${rf}_$side]"
        }
      }
    }
  }
  return $arcs
}

# Setup and hold requirement of each input, clock and transition, in write_timing_model's terms
proc check_arcs {state} {
  set arcs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {figure check} {setup max hold min} {
        set worst [dict create]
        foreach end [find_timing_paths -${rf}_from $port -path_delay $check -group_path_count 100000 \
            -endpoint_path_count 1] {
          if {[$end is_unconstrained]} continue
          if {[[$end target_clk_edge] transition] ne "^"} {
            error "$name is checked on the falling edge of [get_name [$end target_clk]], which the models do not handle"
          }
          set arrival [$end data_arrival_time]
          set value [expr {$check eq "max" ? $arrival - [$end target_clk_delay] + [$end margin] \
            : [$end target_clk_delay] - $arrival + [$end margin]}]
          set clock [get_name [$end target_clk]]
          if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} { dict set worst $clock $value }
        }
        dict for {clock value} $worst {
          lappend arcs [format "%s %s %s %s %s %.5f" $figure $name $clock $rf $state [sta::time_sta_ui $value]]
        }
      }
    }
  }
  return $arcs
}

# Each arc flat, with the SDC's derates and without
set arcs [output_arcs derated]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lappend arcs {*}[output_arcs bare] {*}[check_arcs bare]
set_timing_derate -early $derate(early)
set_timing_derate -late $derate(late)
lappend arcs {*}[check_arcs derated]
set channel [open $log/arcs_${mode}_$corner.txt w]
puts $channel "derate early $derate(early) late $derate(late)"
puts $channel [join $arcs \n]
close $channel

# Flat figures of the port groups, with the SDC's derates and without
write_port_figures $log/figures_flat_ocv_${mode}_$corner.txt
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_port_figures $log/figures_flat_${mode}_$corner.txt

# The model is the target make sees, so it is put in place only once every figure is written
file rename -force $model.partial $model
