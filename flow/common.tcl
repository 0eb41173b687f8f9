# Shared steps of the OpenROAD stages

set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)

proc read_libraries {{corner slow}} {
  if {$corner eq "both"} {
    define_corners slow fast
    foreach name {slow fast} {
      set upper [string toupper $name]
      read_liberty -corner $name $::env(${upper}_LIB)
      read_liberty -corner $name $::env(MACRO_${upper}_LIB)
    }
  } else {
    set upper [string toupper $corner]
    read_liberty $::env(${upper}_LIB)
    read_liberty $::env(MACRO_${upper}_LIB)
  }
}

proc read_stage {stage {corner slow}} {
  read_libraries $corner
  read_db $::env(BUILD_DIR)/$stage/$::design.odb
}

proc write_stage {} {
  write_db $::stage_dir/$::design.odb
}

# Run a command and fail on any warning it prints that matches pattern
proc strict {pattern script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set log [utl::teeStringEnd]
  if {$failed} { error $message }
  set bad [lsearch -all -inline -regexp [split $log \n] $pattern]
  if {[llength $bad]} {
    error "[llength $bad] problem(s):\n[join $bad \n]"
  }
}

# Any object that matches nothing is a constraint fault
# Constraints of the ECO stage's mode
proc eco_sdc {} {
  switch $::env(ECO_MODE) {
    func { return $::env(SDC_FUNC) }
    shift { return $::env(SDC_SHIFT) }
    default { error "ECO_MODE must be func or shift, not $::env(ECO_MODE)" }
  }
}

proc read_constraints {sdc} {
  strict {WARNING STA|ERROR STA} { read_sdc $sdc }
}

# check_setup prints nothing on a clean design
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} { error "check_setup is not clean:\n$log" }
}

proc set_layers {} {
  source $::env(SET_RC)
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
}

# Every supply pin of every instance is on a supply net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        incr open
        if {$open <= 10} { puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { error "$open supply pins unconnected" }
}
