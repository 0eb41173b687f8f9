# SDF of one corner from a final database and its extracted parasitics

source $::env(FLOW_DIR)/common.tcl
set corner $::env(GATE_CORNER)

# One corner a session: with several corners loaded, OpenSTA mixes their delays in the SDF
read_libraries $corner
read_db $::env(GATE_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
read_spef $::env(GATE_SPEF)

# OpenSTA leaves the arcs from an asynchronous clear to Q out of delay calculation unless asked,
# and writes them as 0 ns: the port reset's path through h3_valid would then take no time
set sta_preset_clear_arcs_enabled 1

# Every routed net must have parasitics, or its wire delay reads as zero
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
puts $annotation
set missing 0
foreach line [split $annotation \n] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} { set net [get_nets -quiet -of_objects $pin] }
  }
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr missing
    if {$missing <= 10} { puts "no parasitics on $name" }
  }
}
if {$missing} { error "$missing nets with loads have no parasitics in $::env(GATE_SPEF)" }

# Icarus takes the typical value of a triple, so all three are written
write_sdf -divider . -include_typ -digits 4 $::env(GATE_SDF)

# The netlist without fill, decap, tap and antenna cells, which carry no function
if {[info exists ::env(GATE_NETLIST)] && $::env(GATE_NETLIST) ne ""} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [regexp {^sg13g2_(fill|decap|antenna)} $name]} {
      if {$name ni $physical} { lappend physical $name }
    }
  }
  puts "physical masters left out: $physical"
  write_verilog -remove_cells $physical $::env(GATE_NETLIST)
}
