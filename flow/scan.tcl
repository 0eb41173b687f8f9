# Scan flops in place of plain flops
# scan_replace crashes on IHP once the power grid exists, so it runs ahead of the floorplan
source $::env(FLOW_DIR)/common.tcl
read_stage synth

set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Clock gates take scan_en on SCE so that shift clocks every register
set block [ord::get_db_block]
set enable [$block findNet $::env(SCAN_ENABLE)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set sce [$inst findITerm SCE]
  if {[$sce getNet] ne $enable} {
    puts "[$inst getName]: SCE moved to $::env(SCAN_ENABLE)"
    $sce disconnect
    $sce connect $enable
  }
}

# Every flop must have a scan twin
set plain {}
foreach cell [all_registers -cells] {
  if {![string match {sg13g2_sdf*} [get_property $cell ref_name]] && ![string match {RM_*} [get_property $cell ref_name]]} {
    lappend plain $cell
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops left without scan, e.g. [get_full_name [lindex $plain 0]]"
}
set scan [get_cells -filter "ref_name =~ sg13g2_sdf*"]
set summary [open $stage_dir/scan.txt w]
puts $summary "scan_flops [llength $scan]"
close $summary

write_stage
