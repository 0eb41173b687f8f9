# Parasitics of a routed database, shared by the ECO stage and the timing reports.
# OpenRCX with the kit's rules gives the nominal wires; the slow corner then takes 12% more wire
# capacitance and the fast corner 12% less (WIRE_CAP_SLOW, WIRE_CAP_FAST), as the sign-off
# extraction reads them. Each corner's SPEF is written to the stage folder and read back.
# corners: "slow", "fast", or "both" after read_libraries both.
# Once a session only: a second extraction in the same session read the routed block's setup slack
# 0.6 ns worse at the slow corner, as if the wire factor were applied twice.

proc extract_routed {corners} {
  if {[info exists ::extracted_once]} {
    error "extract_routed: parasitics were already extracted in this session"
  }
  set ::extracted_once 1
  set names [expr {$corners eq "both" ? {slow fast} : [list $corners]}]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set applied 1.0
  foreach name $names {
    set factor $::env(WIRE_CAP_[string toupper $name])
    set step [expr {$factor / $applied}]
    adjust_rc -cc_factor $step -gndc_factor $step
    set applied $factor
    write_spef $::stage_dir/$name.spef
  }
  foreach name $names {
    if {$corners eq "both"} {
      read_spef -corner $name $::stage_dir/$name.spef
    } else {
      read_spef $::stage_dir/$name.spef
    }
  }
}
