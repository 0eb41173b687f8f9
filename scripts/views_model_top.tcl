# The early and late Liberty models of one mode and corner timed as the top level sees them: MODE,
# CORNER
source $::env(FLOW_DIR)/views_common.tcl
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set log $::env(VIEWS_LOG)
set library ${design}_${mode}_$corner

# A one-instance top with the block's ports
set channel [open $views/$design.v]
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s} $line]} {
    lappend declarations [string trim $line]
  } elseif {[llength $declarations]} {
    break
  }
}
close $channel
set names {}
foreach declaration $declarations {
  lappend names [string trimright [lindex $declaration end] ";"]
}
if {![llength $names]} { error "no port declarations in $views/$design.v" }
set connections {}
foreach name $names { lappend connections ".$name\($name\)" }
set top_netlist $log/${design}_top_${mode}_$corner.v
set channel [open $top_netlist w]
puts $channel "module ${design}_top ([join $names {, }]);"
foreach declaration $declarations { puts $channel "  $declaration" }
puts $channel "  $design u_$design ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# The late library times max paths and setup, the early one min paths and hold
sta::redirect_string_begin
read_liberty -max $views/${library}_late.lib
read_liberty -min $views/${library}_early.lib
read_verilog $top_netlist
link_design ${design}_top
read_sdc $log/model_${mode}_$corner.sdc
set messages [sta::redirect_string_end]
puts $messages
if {[regexp -line {^(Warning|Error).*} $messages problem]} { error "READBACK lib $mode $corner FAIL: $problem" }

# Bus ports are listed once whole and once by bit
array set counts [read_counts]
foreach side {early late} {
  set names {}
  foreach pin [get_lib_pins ${library}_$side/$design/*] { lappend names [get_name $pin] }
  set buses [lsort -unique [regsub -all {\[\d+\]} [lsearch -all -inline $names {*\[*}] {}]]
  set pins [expr {[llength $names] - [llength $buses]}]
  if {$pins != $counts(ports)} {
    error "READBACK lib $mode $corner FAIL: ${library}_$side has $pins pins, the block has $counts(ports) ports"
  }
}
set verdict "READBACK lib $mode $corner PASS: OpenSTA read ${library}_early and _late with $pins pins each\
  and timed them as the instance of a top level"

# The SDC sets the derates the die would set, and the models already carry them, so the block's
# instance is taken out of them as the die must take it out
set_timing_derate -early 1.0 [get_cells u_$design]
set_timing_derate -late 1.0 [get_cells u_$design]
write_port_figures $log/figures_model_${mode}_$corner.txt
puts $verdict
