# LEF abstract read back over the kit's technology, as the die reads it
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/views_common.tcl
set views $::env(VIEWS_DIR)
array set counts [read_counts]

read_lef $::env(TECH_LEF)
strict {WARNING|ERROR} { read_lef $views/$design.lef }

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "$views/$design.lef has no macro $design" }
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set problems {}
if {[$master getType] ne "BLOCK"} { lappend problems "class [$master getType]" }
if {abs($width - $counts(die_width)) > 0.001 || abs($height - $counts(die_height)) > 0.001} {
  lappend problems "size $width x $height, die $counts(die_width) x $counts(die_height)"
}
if {[llength [$master getMTerms]] != $counts(ports)} {
  lappend problems "[llength [$master getMTerms]] pins, the block has $counts(ports) ports"
}
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} { lappend problems "$name is not a $type pin" }
}
if {[llength $problems]} { error "READBACK lef FAIL: [join $problems {, }]" }
puts "READBACK lef PASS: OpenROAD read $design as a [$master getType] of $width x $height um with [llength [$master getMTerms]] pins"
