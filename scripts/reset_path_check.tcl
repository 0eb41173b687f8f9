# Reset-domain paths from the port resets into the sample ports' output registers

set out $::env(RESET_PATH_OUT)
file mkdir $out
set ::env(STAGE_DIR) $out
source $::env(FLOW_DIR)/common.tcl
set started [clock seconds]

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} { return [string trim $::env($name)] }
  return $default
}

set faults {}
proc fault {message} { lappend ::faults $message }

proc stop {message} {
  puts "ERROR $message"
  puts "RESET PATH FAIL: the check could not be made"
  exit 1
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return ""
}

# Clock gates on the way from a clock pin back through the tree's buffers and inverters
proc clock_gates_before {pin} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match *lgcp* $master]} {
      lappend gates $cell
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf)} $master]} {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    } else {
      break
    }
  }
  return $gates
}

proc data_pin {cell} {
  return [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
}

# Registers whose outputs reach the pins through gates alone, and any other source found
proc sources_of {pins} {
  set registers {}
  set others {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      set cell [get_cells -of_objects $pin]
      dict set registers [get_full_name $cell] $cell
    } else {
      lappend others [get_full_name $pin]
    }
  }
  return [list $registers [lsort -unique $others]]
}

proc bits {name} {
  return [regsub -all {\[[0-9]+\]} $name {[*]}]
}

# Registers the path crosses from an input other than the clock, which leaves clear and preset arcs
proc clear_arcs {path_end clock} {
  set pins [lreverse [[$path_end path] pins]]
  set first [lsearch -exact [lmap pin $pins { get_full_name $pin }] [get_full_name $clock]]
  set arcs {}
  for {set i [expr {$first + 1}]} {$i < [llength $pins] - 1} {incr i} {
    set from [lindex $pins $i]
    set to [lindex $pins [expr {$i + 1}]]
    if {[get_property $from direction] ne "input" || [get_property $to direction] ne "output"} continue
    set cell [get_cells -of_objects $from]
    if {[get_full_name $cell] ne [get_full_name [get_cells -of_objects $to]]} continue
    if {[get_property $from is_register_clock] || [clock_pin $cell] eq ""} continue
    lappend arcs [list [get_full_name $cell] [get_property $from lib_pin_name] [get_property $to lib_pin_name]]
  }
  return $arcs
}

# Inputs
set odb [setting RESET_PATH_ODB]
set netlist [setting RESET_PATH_NETLIST]
set spef [setting RESET_PATH_SPEF]
set sdc [setting RESET_PATH_SDC $::env(SDC_FUNC)]
set ports [setting RESET_PATH_PORTS "A B"]
set capture [setting RESET_PATH_CAPTURE]
if {($odb eq "") == ($netlist eq "")} { stop "give one of RESET_PATH_ODB and RESET_PATH_NETLIST" }
foreach file [list $odb $netlist $spef $sdc] {
  if {$file ne "" && ![file readable $file]} { stop "cannot read $file" }
}
if {![llength $ports]} { stop "no sample port named in RESET_PATH_PORTS" }

# Design, constraints and parasitics
read_libraries slow
if {$odb ne ""} {
  read_db $odb
  set ::clock_tree_built 1
  set design_source "database $odb"
} else {
  foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] { read_lef $lef }
  read_verilog $netlist
  link_design [setting RESET_PATH_TOP $design]
  set design_source "netlist $netlist"

  # A netlist with its SPEF is a routed one, with the clock trees built
  set ::clock_tree_built [expr {$spef ne ""}]
}

# The sample clocks share no period with pclk, and only bounds relate them
suppress_message STA 1010
read_constraints $sdc

if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$odb ne ""} {
  set_layers
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics "none, cell delays only"
}

# Output registers and the registers one cycle before them
set guarded {}
foreach port $ports {
  set patterns [setting RESET_PATH_${port}_OUTPUTS]
  set port_pins [get_ports -quiet $patterns]
  if {![llength $port_pins]} {
    fault "port $port: no output ports match '$patterns'"
    continue
  }
  lassign [sources_of $port_pins] outputs others
  if {[llength $others]} { fault "port $port: output ports driven from [join $others {, }], not a register" }
  set output_pins {}
  dict for {name cell} $outputs {
    set pin [data_pin $cell]
    if {$pin eq ""} {
      fault "port $port: output register $name has no D pin"
      continue
    }
    lappend output_pins $pin
    dict set guarded $port [get_full_name $pin] [list output $name $pin]
  }
  dict set counts $port outputs [dict size $outputs]
  if {![llength $output_pins]} {
    fault "port $port: no output register found"
    continue
  }
  lassign [sources_of $output_pins] feeders others
  foreach other $others { puts "Note: port $port output registers also take $other" }
  set count 0
  dict for {name cell} $feeders {
    if {[dict exists $outputs $name]} continue
    incr count
    set pin [data_pin $cell]
    if {$pin eq ""} {
      fault "port $port: register $name feeds an output register and has no D pin"
      continue
    }
    dict set guarded $port [get_full_name $pin] [list feeder $name $pin]
  }
  dict set counts $port feeders $count

  # Enables of the clock gates in front of the feeders: a port reset there could cut an edge off
  # a feeder's clock between edges
  set gates {}
  dict for {name cell} $feeders {
    set clock [clock_pin $cell]
    if {$clock eq ""} continue
    foreach gate [clock_gates_before $clock] {
      set pin [get_pins -quiet -of_objects $gate -filter "lib_pin_name == GATE"]
      if {$pin eq ""} {
        fault "port $port: clock gate [get_full_name $gate] has no GATE pin"
        continue
      }
      dict set gates [get_full_name $pin] [list gate [get_full_name $gate] $pin]
    }
  }
  dict for {name entry} $gates { dict set guarded $port $name $entry }
  dict set counts $port gates [dict size $gates]
  if {![dict exists $guarded $port]} { fault "port $port: no guarded endpoint found" }
}

# Named capture registers, at most one a port
set captures {}
foreach name $capture {
  set owners {}
  dict for {port endpoints} $guarded {
    dict for {endpoint entry} $endpoints {
      if {[lindex $entry 0] eq "feeder" && [lindex $entry 1] eq $name} { lappend owners $port }
    }
  }
  if {![llength $owners]} { fault "capture register $name is not among the registers that feed a port's output registers" }
  foreach port $owners {
    if {[dict exists $captures $port]} {
      fault "port $port: two capture registers, [dict get $captures $port] and $name"
    }
    dict set captures $port $name
  }
}

# Startpoints and the synchroniser they must enter. The scan inputs of the kit's scan flops are
# left out, since func mode holds scan_en low.
set scan_pins {SCD SCE}
set starts {}
foreach port $ports {
  set sync_pins {}
  foreach name [setting RESET_PATH_${port}_SYNC] {
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [clock_pin $cell] eq ""} {
      fault "port $port: synchroniser register $name not found"
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock] || [get_property $pin lib_pin_name] in $scan_pins} continue
      lappend sync_pins $pin
    }
  }
  set names [setting RESET_PATH_${port}_STARTS]
  if {![llength $names]} { fault "port $port: no startpoint named" }
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      fault "port $port: startpoint $name not found"
      continue
    }
    set clock [clock_pin $cell]
    if {$clock eq ""} {
      fault "port $port: startpoint $name is not a register"
      continue
    }
    dict lappend starts $port [list $name $clock $sync_pins]
  }

  # Every register that enters the synchroniser must be one of the named startpoints
  if {[llength $sync_pins]} {
    lassign [sources_of $sync_pins] sources others
    dict for {name cell} $sources {
      if {$name ni $names && $name ni [setting RESET_PATH_${port}_SYNC]} {
        fault "port $port: register $name enters the synchroniser and is not a named startpoint"
      }
    }
    dict set counts $port sync_others $others
  }
}

if {[llength $faults]} {
  foreach message $faults { puts "ERROR $message" }
  puts "RESET PATH FAIL: [llength $faults] check(s) could not be made"
  exit 1
}

# Search through preset and clear arcs
set ::sta_preset_clear_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} { stop "sta_preset_clear_arcs_enabled did not take" }

set all_guarded {}
dict for {port endpoints} $guarded {
  dict for {endpoint entry} $endpoints { lappend all_guarded [lindex $entry 2] }
}

set entries {}
set found {}
dict for {port list} $starts {
  foreach start $list {
    lassign $start name clock sync_pins

    # A startpoint that never reaches its synchroniser is misnamed
    set entered {}
    if {[llength $sync_pins]} {
      foreach end [find_timing_paths -from $clock -to $sync_pins -unconstrained -path_delay max \
          -group_path_count 1000 -endpoint_path_count 1] {
        lappend entered [get_full_name [$end pin]]
      }
    }
    set entered [lsort -unique $entered]
    if {![llength $entered]} { fault "port $port: startpoint $name reaches no synchroniser input" }
    foreach end [find_timing_paths -from $clock -to $all_guarded -unconstrained -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set endpoint [get_full_name [$end pin]]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      set key [list $port $name $endpoint]
      if {[dict exists $found $key] && [lindex [dict get $found $key] 0] >= $arrival} continue
      dict set found $key [list $arrival [clear_arcs $end $clock] $clock [$end pin]]
    }
    set reached [llength [lsearch -all -index 1 -exact [dict keys $found] $name]]
    lappend entries [list $port $name $entered $reached]
  }
}

# Verdict on every path
set rows {}
set hazards {}
set groups {}
foreach port $ports { dict set hazards $port {} }
dict for {key value} $found {
  lassign $key port start endpoint
  lassign $value arrival arcs clock pin
  set owner ""
  set kind ""
  dict for {guarded_port endpoints} $guarded {
    if {[dict exists $endpoints $endpoint]} {
      set owner $guarded_port
      lassign [dict get $endpoints $endpoint] kind register
    }
  }
  set allowed [expr {$owner eq $port && $kind eq "feeder" && [dict exists $captures $port]
                     && [dict get $captures $port] eq $register}]
  if {!$allowed} { dict set hazards $port $endpoint 1 }
  set through [lmap arc $arcs { format "%s %s->%s" {*}$arc }]
  lappend rows [list $port $start $endpoint $owner $kind [expr {$allowed ? "capture" : "hazard"}] $arrival $through]

  set group [list $port [bits $endpoint] [expr {$allowed ? "capture" : $kind}]]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 -1 {} {} {} {} {}]
  }
  lassign [dict get $groups $group] count worst worst_endpoint worst_clock worst_pin starts_seen last_arcs
  incr count
  if {$arrival > $worst} {
    lassign [list $arrival $endpoint $clock $pin] worst worst_endpoint worst_clock worst_pin
  }
  lappend starts_seen $start
  if {[llength $arcs]} { lappend last_arcs [bits [lindex $arcs end 0]] }
  dict set groups $group [list $count $worst $worst_endpoint $worst_clock $worst_pin \
    [lsort -unique $starts_seen] [lsort -unique $last_arcs]]
}

# Every path, and the longest of each group in full
set table [open $out/reset_paths.txt w]
puts $table [join {Port Startpoint Endpoint Owner Kind Verdict Arrival_ns Through} "\t"]
foreach row [lsort -index 6 -real -decreasing $rows] {
  lassign $row port start endpoint owner kind verdict arrival through
  puts $table [join [list $port $start $endpoint $owner $kind $verdict [format %.3f $arrival] [join $through {, }]] "\t"]
}
close $table

set worst_file $out/worst_paths.txt
file delete $worst_file
foreach group [lsort -index 0 [lsort -index 1 [dict keys $groups]]] {
  lassign [dict get $groups $group] count worst worst_endpoint worst_clock worst_pin
  set channel [open $worst_file a]
  puts $channel "\n=== port [lindex $group 0], group [lindex $group 1] ([lindex $group 2]), $count endpoint(s)"
  close $channel
  report_checks -from $worst_clock -to $worst_pin -unconstrained -path_delay max -fields {input_pin} \
    -digits 3 >> $worst_file
}

# Table and verdict
puts "Reset paths of $design_source"
puts "Constraints $sdc, parasitics: $parasitics"
puts "Search through clear arcs (sta_preset_clear_arcs_enabled 1), unconstrained paths included"
foreach port $ports {
  set others [dict get $counts $port sync_others]
  puts "Port $port synchroniser also takes [expr {[llength $others] ? [join $others {, }] : {nothing else}}]"
}
puts ""
puts [format "%-5s %-20s %9s  %s" Port Startpoint Endpoints "Enters the synchroniser at"]
foreach entry $entries {
  lassign $entry port name entered reached
  puts [format "%-5s %-20s %9d  %s" $port $name $reached [expr {[llength $entered] ? [join $entered {, }] : "nowhere"}]]
}
puts ""
puts [format "%-5s %7s %7s %7s %7s %7s %s" Port Outputs Feeders Guarded Reached Hazards Capture]
foreach port $ports {
  set reached {}
  dict for {key value} $found {
    if {[lindex $key 0] eq $port} { dict set reached [lindex $key 2] 1 }
  }
  puts [format "%-5s %7d %7d %7d %7d %7d %s" $port [dict get $counts $port outputs] \
    [dict get $counts $port feeders] [dict size [dict get $guarded $port]] [dict size $reached] \
    [dict size [dict get $hazards $port]] [expr {[dict exists $captures $port] ? [dict get $captures $port] : "none"}]]
}
puts ""
puts [format "%-5s %-40s %-8s %5s %8s  %-28s %s" Port "Endpoint group" Kind Count "Worst ns" "Last clear arcs" "Worst endpoint"]
foreach group [lsort -index 0 [lsort -index 1 [dict keys $groups]]] {
  lassign [dict get $groups $group] count worst worst_endpoint worst_clock worst_pin starts_seen last_arcs
  set shown [lrange $last_arcs 0 2]
  if {[llength $last_arcs] > 3} { lappend shown "[expr {[llength $last_arcs] - 3}] more" }
  puts [format "%-5s %-40s %-8s %5d %8.3f  %-28s %s" [lindex $group 0] [lindex $group 1] \
    [lindex $group 2] $count $worst [join $shown {, }] $worst_endpoint]
}
puts ""
puts "Every path: $out/reset_paths.txt, the longest of each group: $worst_file"
puts "Check took [expr {[clock seconds] - $started}] s"

foreach message $faults { puts "ERROR $message" }
if {[llength $faults]} {
  puts "RESET PATH FAIL: [llength $faults] check(s) could not be made"
  exit 1
}
set failed {}
foreach port $ports {
  set count [dict size [dict get $hazards $port]]
  if {$count} { lappend failed "port $port $count endpoints" }
}
if {[llength $failed]} {
  puts "RESET PATH FAIL: [join $failed {, }]"
  exit 1
}
puts "RESET PATH PASS: no port reset reaches an output register or its feeders outside the capture registers"
