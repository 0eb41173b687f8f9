# Recovery and removal of the asynchronous resets by domain, func mode at both corners

set design $::env(DESIGN)
set clocks {pclk sclk_a sclk_b}
set corners {slow fast}

# One corner, started by the run below
if {[info exists ::env(RESET_CORNER)]} {
  source $::env(FLOW_DIR)/common.tcl
  set corner $::env(RESET_CORNER)
  read_libraries $corner
  read_db $::env(RESET_ODB)
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  set_layers
  set unannotated {}
  if {$::env(RESET_SPEF) ne ""} {
    read_spef $::env(RESET_SPEF)

    # A name that the SPEF spells differently leaves its net without parasitics and too fast
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    foreach line [split [utl::redirectStringEnd] \n] {
      if {![string match " *" $line]} continue
      set name [string trim $line]
      set driver [get_pins -quiet $name]
      if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "NULL"} continue
      } else {
        # a port's net carries its name
        set net [get_nets -quiet $name]
      }
      if {$net eq ""} {
        lappend unannotated $name
        continue
      }
      if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
      }
    }
  } else {
    estimate_parasitics -placement
  }
  sta::set_recovery_removal_checks_enabled 1

  set result [open $::env(STAGE_DIR)/reset_${corner}.txt w]
  foreach clock $clocks {
    set pins [all_registers -clock [get_clocks $clock] -async_pins]

    # Worst path into every reset pin: recovery (late) and removal (early) from the synchroniser,
    # and the bound that the SDC puts on rst_n into the synchroniser's own clears
    set timed {}
    set checks {recovery {} removal {} bound {}}
    foreach delay {max min} {
      foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1000000 \
          -endpoint_path_count 1] {
        if {[get_full_name [get_property $path endpoint_clock]] ne $clock} continue
        set check [$path check_role]
        if {$check eq "recovery" && [$path is_path_delay]} { set check bound }
        if {$check ni {recovery removal bound}} continue
        set endpoint [get_full_name [$path pin]]
        dict set timed $endpoint 1
        dict lappend checks $check [list [get_property $path slack] $endpoint \
          [get_full_name [get_property $path startpoint]]]
      }
    }
    dict for {check paths} $checks {
      set sources {}
      foreach path $paths { dict incr sources [lindex $path 2] }
      set worst [lindex [lsort -real -index 0 $paths] 0]
      puts $result [list $clock $check [llength $paths] {*}[lrange $worst 0 1] $sources]
    }

    # Every other reset pin must be tied off
    set tied 0
    set open {}
    foreach pin $pins {
      if {[dict exists $timed [get_full_name $pin]]} continue
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] == 1 && [get_property [get_cells -of_objects $drivers] ref_name] eq [lindex $::env(TIE_HI) 0]} {
        incr tied
      } else {
        lappend open [get_full_name $pin]
      }
    }
    puts $result [list $clock pins [llength $pins] $tied $open]
  }
  puts $result [list all unannotated [llength $unannotated] [lrange $unannotated 0 4]]
  close $result
  exit
}

set check RESET
source [file join [file dirname [info script]] timing_stage.tcl]

# Both corners at once, two threads each
set ::env(RESET_ODB) $out/$design.odb
set ::env(RESET_SPEF) $spef
set ::env(THREADS) 2
set sessions {}
set started [clock seconds]
foreach corner $corners {
  file delete $out/reset_${corner}.txt
  set ::env(RESET_CORNER) $corner
  dict set sessions $corner [open "|openroad -exit -no_init [info script] >& $out/$corner.log" w]
}
unset ::env(RESET_CORNER)

set limit [expr {[info exists ::env(RESET_SLACK_LIMIT_NS)] ? $::env(RESET_SLACK_LIMIT_NS) : 0.0}]
set misses {}
set faults {}
set rows {}
set notes {}
dict for {corner channel} $sessions {
  if {[catch {close $channel}]} {
    lappend faults "$corner session failed ($out/$corner.log)"
    continue
  }
  set result [open $out/reset_${corner}.txt]
  set figures {}
  foreach line [split [string trim [read $result]] \n] {
    if {[catch {lindex $line 1} kind] || $kind ni {recovery removal bound pins unannotated}} {
      lappend faults "$corner: unparsed result line '$line'"
      continue
    }
    dict set figures [lindex $line 0] $kind [lrange $line 2 end]
  }
  close $result

  if {![dict exists $figures all unannotated]} {
    lappend faults "$corner: no parasitics count"
  } elseif {[lindex [dict get $figures all unannotated] 0] > 0} {
    lassign [dict get $figures all unannotated] count names
    lappend faults "$corner: $count nets without parasitics ([join $names {, }])"
  }
  foreach clock $clocks {
    if {![dict exists $figures $clock] || [dict size [dict get $figures $clock]] != 4} {
      lappend faults "$corner $clock: no figures"
      continue
    }
    lassign [dict get $figures $clock pins] pins tied open
    set row [list $corner $clock $pins $tied]
    foreach check {recovery removal bound} {
      lassign [dict get $figures $clock $check] count slack endpoint sources
      if {$count} {
        lappend row $count [format %.3f $slack]
      } else {
        lappend row 0 -
      }
      if {$count == 0} {
        lappend faults "$corner $clock: no $check check on any reset pin"
      } elseif {$slack < $limit} {
        lappend misses [format "%s %s %s %.3f ns at %s" $corner $clock $check $slack $endpoint]
      }
      lappend notes "$corner $clock $check: worst at $endpoint, from [join [dict keys $sources] {, }]"
    }
    if {[llength $open]} {
      lappend faults "$corner $clock: [llength $open] reset pins neither timed nor tied off ([join [lrange $open 0 4] {, }])"
    }
    lappend rows $row
  }
}

# Table and verdict
puts "Reset timing of $stage ($odb), func mode, parasitics: $parasitics"
puts "Slack in ns, limit $limit. Pins: reset pins of the domain's flops. Tied: held high by a tie cell."
puts "Bound: the SDC's max delay from rst_n into the synchroniser's own clears."
puts [format "%-6s %-7s %5s %5s %9s %7s %9s %7s %6s %7s" Corner Clock Pins Tied Recovery Slack \
  Removal Slack Bound Slack]
foreach row $rows {
  puts [format "%-6s %-7s %5d %5d %9d %7s %9d %7s %6d %7s" {*}$row]
}
puts [join $notes \n]
puts "Sessions took [expr {[clock seconds] - $started}] s"
foreach fault $faults { puts "ERROR $fault" }
if {[llength $faults]} {
  puts "RESET FAIL: [llength $faults] check(s) could not be made"
  exit 1
} elseif {[llength $misses]} {
  puts "RESET FAIL: [join $misses {, }]"
  exit 1
}
puts "RESET PASS"
