# Netlist with supply pins read back and linked over the kit's LEFs
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/views_common.tcl
set views $::env(VIEWS_DIR)
array set counts [read_counts]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
# Linked on the LEFs alone, because the kit's Liberty has no supply pins and would find no VDD on
# any filler. Every master then lacks a Liberty cell, which is expected here.
strict {ERROR|WARNING (?!ORD-2011)} {
  read_verilog $views/${design}_pwr.v
  link_design $design
}

# Every supply pin of every instance is on VDD or VSS
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} { incr open }
  }
}
set instances [llength [$block getInsts]]
set problems {}
if {$open} { lappend problems "$open supply pins off VDD and VSS" }
if {$instances != $counts(timing_instances)} {
  lappend problems "$instances instances, the final database times $counts(timing_instances)"
}
if {[llength $problems]} { error "READBACK netlist_pwr FAIL: [join $problems {, }]" }
puts "READBACK netlist_pwr PASS: OpenROAD linked $instances instances with every supply pin on VDD or VSS"
