# Netlist, SPEF and stand-alone SDC of one mode and corner read back in OpenSTA: MODE, CORNER
source $::env(FLOW_DIR)/views_common.tcl
set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set log $::env(VIEWS_LOG)
array set counts [read_counts]
set upper [string toupper $corner]

# Any warning while reading is a fault of the views
proc quiet {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { error "READBACK $what FAIL: $message" }
  if {[regexp -line {^(Warning|Error).*$} $text problem]} { error "READBACK $what FAIL: $problem" }
}

quiet liberty {
  read_liberty $::env(${upper}_LIB)
  read_liberty $::env(MACRO_${upper}_LIB)
}
quiet netlist {
  read_verilog $views/$design.v
  link_design $design
}
quiet sdc { read_sdc $views/${design}_${mode}_$corner.sdc }
quiet spef { read_spef $views/${design}_$corner.spef }

# Every net with a driver and a load carries parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} \
    [string trim $annotation] -> listed drivers partial partial_drivers]} {
  error "READBACK spef FAIL: unparsed annotation report:\n$annotation"
}
# Dummy clock loads and unused SRAM outputs drive nets without a load, which have no wire
set unannotated $partial
foreach line [split [string trim $drivers] \n] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    # a port's net carries its name
    set net [get_nets -quiet $name]
  } else {
    error "READBACK spef FAIL: unparsed annotation line '$line'"
  }
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {[llength [split [string trim $drivers] \n]] != $listed && $listed} {
  error "READBACK spef FAIL: $listed unannotated drivers announced, [llength [split [string trim $drivers] \n]] listed"
}
set instances [llength [get_cells *]]
set problems {}
if {$unannotated} { lappend problems "$unannotated loaded drivers without parasitics" }
if {$instances != $counts(timing_instances)} {
  lappend problems "$instances instances, the final database times $counts(timing_instances)"
}

# Port slacks against the project SDC on the final database
write_port_slacks $log/ports_${mode}_${corner}_view.txt
set expected {}
foreach line [split [string trim [read [set channel [open $log/ports_${mode}_${corner}_project.txt]]]] \n] {
  dict set expected [lindex $line 0] [lrange $line 1 2]
}
close $channel
set worst 0.0
set compared 0
foreach line [split [string trim [read [set channel [open $log/ports_${mode}_${corner}_view.txt]]]] \n] {
  set port [lindex $line 0]
  if {![dict exists $expected $port]} {
    lappend problems "$port has no slack with the project SDC"
    continue
  }
  foreach found [lrange $line 1 2] wanted [dict get $expected $port] {
    if {![string is double -strict $found] || ![string is double -strict $wanted] || [string match -nocase *inf* "$found$wanted"]} {
      if {$found ne $wanted} { lappend problems "$port slack $found, project SDC $wanted" }
      continue
    }
    set worst [expr {max($worst, abs($found - $wanted))}]
    incr compared
  }
  dict unset expected $port
}
close $channel
if {[dict size $expected]} { lappend problems "ports missing: [dict keys $expected]" }
if {$worst > 0.001} { lappend problems "port slacks differ from the project SDC's by up to [format %.4f $worst] ns" }
if {[llength $problems]} { error "READBACK timing $mode $corner FAIL: [join $problems {, }]" }
puts [format "READBACK timing %s %s PASS: OpenSTA linked %d instances, SPEF on every loaded net, %d port slacks within %.2f ps of the project SDC's" \
  $mode $corner $instances $compared [expr {$worst * 1000}]]
