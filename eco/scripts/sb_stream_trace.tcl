# Clock-to-output path of sb_stream in func, on one database with one pair of SPEFs

set out $::env(TRACE_OUT)
file mkdir $out
set ::env(STAGE_DIR) $out
source $::env(FLOW_DIR)/common.tcl
set label $::env(TRACE_LABEL)

proc stop {message} {
  puts "ERROR sb_stream_trace: $message"
  exit 1
}

foreach name {TRACE_ODB TRACE_SLOW_SPEF TRACE_FAST_SPEF} {
  if {![file exists $::env($name)]} { stop "$name $::env($name) is missing" }
}

# Design, constraints and parasitics
read_libraries both
read_db $::env(TRACE_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TRACE_[string toupper $corner]_SPEF)
}

# Every net of the path must carry extracted wires at both corners, or the figures mean nothing.
# report_parasitic_annotation is no guard: with read_spef -name it counted the path's nets as annotated
# while timing ran on pin loads alone.
set port [get_ports sb_stream]
set register [get_cells {sb_stream$_DFF_PN0_}]
set q_net [get_nets -of_objects [get_pins -of_objects $register -filter "lib_pin_name == Q"]]
set clock_net [get_nets -of_objects [get_pins -of_objects $register -filter "lib_pin_name == CLK"]]

proc net_capacitance {net corner} {
  utl::teeStringBegin
  report_net -corner $corner -digits 4 [get_full_name $net]
  set text [utl::teeStringEnd]
  set caps {}
  foreach kind {Pin Wire Total} {
    if {![regexp "$kind capacitance: (\\S+)" $text -> value]} { stop "report_net gave no $kind capacitance" }
    lappend caps [string tolower $kind] $value
  }
  return [list $text $caps]
}

foreach corner {slow fast} {
  foreach net [list $q_net $clock_net [get_nets sb_stream]] {
    set wire [lindex [split [dict get [lindex [net_capacitance $net $corner] 1] wire] -] 0]
    if {!($wire > 0.0)} { stop "[get_full_name $net] has no parasitics" }
  }
}

# Path reports, late at both corners and early at both corners
set reports [open $out/paths.txt w]
foreach {check corner} {max slow max fast min slow min fast} {
  utl::teeStringBegin
  report_checks -path_delay $check -corner $corner -to $port -format full_clock_expanded \
    -fields {cap slew input_pins} -digits 3
  set text [utl::teeStringEnd]
  puts $reports $text
  dict set report_text $check $corner $text
}
set net_lines {}
foreach corner {slow fast} {
  lassign [net_capacitance $q_net $corner] text caps
  puts $reports "[get_full_name $q_net], $corner corner\n$text"
  lappend net_lines "TRACE $label $corner net [get_full_name $q_net] $caps"
}
close $reports

# Arrival at each pin of the worst path, and the slack, by corner and check
set period [get_property [get_clocks sclk_b] period]
set figures [open $out/figures.txt w]
foreach {check corner} {max slow max fast min slow min fast} {
  set path [find_timing_paths -path_delay $check -corner $corner -to $port]
  if {[llength $path] != 1} { stop "no $check path to sb_stream at the $corner corner" }
  set line [format "TRACE %s %s %s slack %.4f" $label $corner $check [get_property $path slack]]

  # The launch register's clock pin and the budget's reference pin, from the expanded clock paths
  set text [dict get $report_text $check $corner]
  if {![regexp {(\S+) \^ sb_stream\$_DFF_PN0_/CLK } $text -> launch]} { stop "no launch clock pin in the $check report" }
  set references [regexp -all -inline {(\S+) [\^v] (\S+/CLK) \(} $text]
  if {[llength $references] < 6} { stop "no reference pin in the $check report at the $corner corner" }
  lassign [lrange $references end-2 end] -> reference_time reference
  append line [format " clock %.3f reference %s %.3f" $launch $reference \
    [expr {$reference_time - ($check eq "max" ? $period : 0.0)}]]
  foreach point [get_property $path points] {
    append line [format " %s %.4f" [get_full_name [get_property $point pin]] [get_property $point arrival]]
  }
  puts $figures $line
  puts $line
}
foreach line $net_lines {
  puts $figures $line
  puts $line
}
close $figures
puts "TRACE DONE $label"
