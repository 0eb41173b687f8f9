# The Liberty model of one corner timed as the top level sees it: CORNER
source $::env(FLOW_DIR)/views_common.tcl
set design $::env(DESIGN)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set log $::env(VIEWS_LOG)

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
set channel [open $log/${design}_top.v w]
puts $channel "module ${design}_top ([join $names {, }]);"
foreach declaration $declarations { puts $channel "  $declaration" }
puts $channel "  $design u_$design ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

sta::redirect_string_begin
read_liberty $views/${design}_$corner.lib
read_verilog $log/${design}_top.v
link_design ${design}_top
read_sdc $log/model_func_$corner.sdc
set messages [sta::redirect_string_end]
puts $messages
if {[regexp -line {^(Warning|Error).*} $messages problem]} { error "READBACK lib $corner FAIL: $problem" }

# Bus ports are listed once whole and once by bit
set names {}
foreach pin [get_lib_pins ${design}_$corner/$design/*] { lappend names [get_name $pin] }
set buses [lsort -unique [regsub -all {\[\d+\]} [lsearch -all -inline $names {*\[*}] {}]]
set pins [expr {[llength $names] - [llength $buses]}]
array set counts [read_counts]
if {$pins != $counts(ports)} { error "READBACK lib $corner FAIL: $pins pins, the block has $counts(ports) ports" }
set verdict "READBACK lib $corner PASS: OpenSTA read ${design}_$corner with $pins pins and timed it as the instance of a top level"

# The model holds no derate of its own
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_port_figures $log/figures_model_$corner.txt
puts $verdict
