# Stage, database copy and parasitics shared by the clock and reset timing checks.
# The caller sets design and check (CLOCK or RESET), then sources this file.

# Stage: the one asked for, else the routed database if there is one, else the clock tree
if {[info exists ::env(${check}_STAGE)] && $::env(${check}_STAGE) ne ""} {
  set stage $::env(${check}_STAGE)
} else {
  set stage cts
  foreach later {route final} {
    if {[file exists $::env(BUILD_DIR)/$later/$design.odb]} { set stage $later }
  }
}
set odb [expr {[info exists ::env(${check}_ODB)] ? $::env(${check}_ODB) : "$::env(BUILD_DIR)/$stage/$design.odb"}]
set out [expr {[info exists ::env(${check}_OUT)] ? $::env(${check}_OUT) : "build/clockchecks/[string tolower $check]_$stage"}]
if {![file exists $odb]} {
  puts "$check FAIL: no database $odb"
  exit 1
}
file mkdir $out
set ::env(STAGE_DIR) $out
source $::env(FLOW_DIR)/common.tcl

# Work on a copy, so that a flow run writing the stage meanwhile cannot mix two versions
file copy -force $odb $out/$design.odb
read_db $out/$design.odb

# Routed nets get extracted parasitics, a placed design the placement estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef ""
set parasitics "placement estimate (estimate_parasitics -placement)"
if {$routed} {
  set spef $out/$design.spef
  set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  set parasitics "extracted by OpenRCX with [file tail $rules]"
  define_process_corner -ext_model_index 0 X
  if {[catch {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
  } message]} {
    puts "$check FAIL: extraction stopped: $message"
    exit 1
  }
}
