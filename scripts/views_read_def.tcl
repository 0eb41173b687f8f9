# DEF read back over the kit's LEFs and compared with the final database's counts
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/views_common.tcl
set views $::env(VIEWS_DIR)
array set counts [read_counts]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
strict {WARNING|ERROR} { read_def $views/$design.def }

set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]
set found [dict create \
  die_width [expr {[$die dx] / double($units)}] die_height [expr {[$die dy] / double($units)}] \
  instances [llength [$block getInsts]] nets [llength [$block getNets]] ports [llength [$block getBTerms]]]
set problems {}
dict for {name value} $found {
  if {$value != $counts($name)} { lappend problems "$name $value, final database $counts($name)" }
}
if {[llength $problems]} { error "READBACK def FAIL: [join $problems {, }]" }
puts "READBACK def PASS: OpenROAD read [dict get $found instances] instances, [dict get $found nets] nets and\
  [dict get $found ports] ports on a [dict get $found die_width] x [dict get $found die_height] um die, as in the final database"
