# ECO on the routed database: timing repair on the parasitics that eco_extract.tcl wrote, then
# routing of the touched nets alone, then antenna repair on the detailed wires. Only new and
# resized cells move, and only nets whose pins changed lose their wires. ECO_MODE func repairs
# setup and hold, shift hold alone.
source $::env(FLOW_DIR)/common.tcl
read_stage $::env(ECO_INPUT) both
set ::clock_tree_built 1
read_constraints [eco_sdc]
set_layers
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

source $::env(FLOW_DIR)/slack.tcl
set summary [open $stage_dir/eco.txt w]

# Master, place and pin connections of every cell, to find what an edit touched
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

proc route_details {} {
  detailed_route -output_drc $::stage_dir/drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) \
    -or_seed 1 -verbose 1
}

foreach corner {slow fast} { read_spef -corner $corner $stage_dir/$corner.spef }
record_slack "routed" $summary
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $stage_dir/paths_before.txt

# Timing repair: sizing, pin swaps and cloning only, since new buffers strung on the integrator's
# carry path at global route lengthened it
remove_fillers
set before [cell_states]
global_route -start_incremental
if {$::env(ECO_MODE) eq "func"} {
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_buffering
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Legalise with every untouched cell locked, so that only new and resized cells move
set edited [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || \
      [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set edited $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $edited [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Cells that were added, removed, resized, moved or had their pins swapped
set after [cell_states]
set changed 0
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} { incr changed }
}
dict for {name state} $before {
  if {![dict exists $after $name]} { incr changed }
}
set line "cells added or resized [dict size $edited], cells changed $changed"
puts $line
puts $summary $line

# Nets on the pins of every changed cell, before and after the edits, lose their wires; every
# other wire stays, and the router, finding routed nets in the database, leaves them alone in its
# first passes and routes only the nets without wires
set touched [dict create]
foreach states [list $before $after] {
  dict for {name state} $states {
    if {[dict exists $before $name] && [dict exists $after $name] && \
        [dict get $before $name] eq [dict get $after $name]} continue
    foreach {pin net} [lindex $state 3] { dict set touched $net 1 }
  }
}
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted $name
}
set list [open $stage_dir/rerouted_nets.txt w]
puts $list [join $rerouted \n]
close $list
set line "nets rerouted [llength $rerouted]"
puts $line
puts $summary $line
global_route -end_incremental
route_details

# Antenna repair on the detailed wires: diodes, then the router again, until none is left
set round 0
while {[set violations [check_antennas]] && $round < $::env(ECO_ANTENNA_ROUNDS)} {
  incr round
  repair_antennas -iterations 1 -ratio_margin $::env(ECO_ANTENNA_MARGIN)
  route_details
}
set line "antenna rounds $round, nets left over the ratio [check_antennas -report_file $stage_dir/antenna.rpt]"
puts $line
puts $summary $line

# Plain fillers back in the gaps, supplies joined
filler_placement $::env(FILL_CELLS)
global_connect
check_supplies
strict {DPL-} { check_placement -verbose }

close $summary
write_stage
