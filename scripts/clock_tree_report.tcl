# Clock insertion delay and skew by domain, in both modes at both corners

set design $::env(DESIGN)
set modes {func {pclk sclk_a sclk_b} shift {scan_clk}}
set corners {slow fast}

# One mode at one corner, started by the run below
if {[info exists ::env(CLOCK_MODE)]} {
  source $::env(FLOW_DIR)/common.tcl
  set mode $::env(CLOCK_MODE)
  set corner $::env(CLOCK_CORNER)
  read_libraries $corner
  read_db $::env(CLOCK_ODB)
  set ::clock_tree_built 1
  read_constraints $::env(SDC_[string toupper $mode])
  set_layers
  set unannotated {}
  if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)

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

  # Late arrival of each clock's rising edge at every flop and SRAM clock pin.
  # report_arrival gives early:late for each edge of each clock that reaches the pin.
  set arrivals {}
  set unclocked {}

  # Spare flip-flops have their clock pins tied, so they must be reached by no clock
  set off_tree {}
  if {[info exists ::env(CLOCK_OFF_TREE)] && $::env(CLOCK_OFF_TREE) ne ""} {
    set list [open $::env(CLOCK_OFF_TREE)]
    foreach line [split [read $list] \n] {
      if {[llength $line]} { dict set off_tree [lindex $line 0] 1 }
    }
    close $list
  }
  set spares {}
  set clocked_spares {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $off_tree $cell]} {
      lappend spares [get_full_name $pin]
      utl::redirectStringBegin
      report_arrival -digits 4 $pin
      if {[string trim [utl::redirectStringEnd]] ne ""} { lappend clocked_spares [get_full_name $pin] }
      continue
    }
    utl::redirectStringBegin
    report_arrival -digits 4 $pin
    set text [string trim [utl::redirectStringEnd]]
    set reached 0
    foreach line [split $text \n] {
      if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge \
          rise_early rise_late fall_early fall_late]} {
        error "unparsed arrival at [get_full_name $pin]: '$line'"
      }
      if {$edge ne "^"} continue
      set late [lsearch -all -inline -not -exact [list $rise_late $fall_late] ---]
      if {![llength $late]} continue
      dict lappend arrivals $clock [list [tcl::mathfunc::max {*}$late] [get_full_name $pin]]
      set reached 1
    }
    if {!$reached} { lappend unclocked [get_full_name $pin] }
  }

  # Insertion delay counts from the block's clock pin. The arrival there is the outside driver
  # that the SDC models (set_driving_cell), which belongs to the clock's source, not to the tree.
  set pin_arrival {}
  foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    utl::redirectStringBegin
    report_arrival -digits 4 $port
    set text [string trim [utl::redirectStringEnd]]
    foreach line [split $text \n] {
      if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> source edge \
          rise_early rise_late fall_early fall_late]} {
        error "unparsed arrival at clock pin [get_full_name $port]: '$line'"
      }
      if {$edge eq "^" && $source eq [get_full_name $clock]} {
        dict set pin_arrival $source $rise_late
      }
    }
    if {![dict exists $pin_arrival [get_full_name $clock]]} {
      error "no arrival at the clock pin of [get_full_name $clock]"
    }
  }

  # Per domain: sinks, least, mean and largest insertion delay, skew, earliest and latest sink
  set result [open $::env(STAGE_DIR)/clock_${mode}_${corner}.txt w]
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {![dict exists $arrivals $name]} {
      puts $result "domain $name 0"
      continue
    }
    set offset [dict get $pin_arrival $name]
    set sinks {}
    foreach sink [dict get $arrivals $name] {
      lappend sinks [list [expr {[lindex $sink 0] - $offset}] [lindex $sink 1]]
    }
    set sinks [lsort -real -index 0 $sinks]
    lassign [lindex $sinks 0] least earliest
    lassign [lindex $sinks end] largest latest
    set total 0.0
    foreach sink $sinks { set total [expr {$total + [lindex $sink 0]}] }
    puts $result [format "domain %s %d %.4f %.4f %.4f %.4f %s %s" $name [llength $sinks] \
      $least [expr {$total / [llength $sinks]}] $largest [expr {$largest - $least}] $earliest $latest]
  }
  puts $result "unclocked [llength $unclocked] [lrange $unclocked 0 4]"
  puts $result "spares [llength $spares] [llength $clocked_spares] [lrange $clocked_spares 0 4]"
  puts $result "unannotated [llength $unannotated] [lrange $unannotated 0 4]"
  close $result
  exit
}

set check CLOCK
source [file join [file dirname [info script]] timing_stage.tcl]

# Four sessions at once, one thread each
set ::env(CLOCK_ODB) $out/$design.odb
set ::env(CLOCK_SPEF) $spef
set ::env(THREADS) 1
set sessions {}
set started [clock seconds]
dict for {mode clocks} $modes {
  foreach corner $corners {
    file delete $out/clock_${mode}_${corner}.txt
    set ::env(CLOCK_MODE) $mode
    set ::env(CLOCK_CORNER) $corner
    dict set sessions "$mode $corner" \
      [open "|openroad -exit -no_init [info script] >& $out/${mode}_${corner}.log" w]
  }
}
unset ::env(CLOCK_MODE)

set skew_limit [expr {[info exists ::env(SKEW_LIMIT_NS)] ? $::env(SKEW_LIMIT_NS) : 0.6}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_NS)] ? $::env(INSERTION_LIMIT_NS) : 2.7}]
set misses {}
set faults {}
set rows {}
set ends {}
set spare_counts {}
dict for {case channel} $sessions {
  lassign $case mode corner
  if {[catch {close $channel}]} {
    lappend faults "$mode $corner session failed ($out/${mode}_${corner}.log)"
    continue
  }
  set found {}
  set result [open $out/clock_${mode}_${corner}.txt]
  foreach line [split [string trim [read $result]] \n] {
    if {[regexp {^domain (\S+) (\d+)( \S+ \S+ \S+ \S+ \S+ \S+)?$} $line -> clock sinks figures]} {
      if {$sinks == 0} {
        lappend faults "$mode $corner $clock has no sinks"
        continue
      }
      lassign $figures least mean largest skew earliest latest
      lappend rows [list $mode $corner $clock $sinks $least $mean $largest $skew]
      lappend ends "$mode $corner $clock: earliest $earliest, latest $latest"
      dict set found $clock 1
      if {$largest > $insertion_limit} {
        lappend misses [format "%s %s %s insertion %.3f ns" $mode $corner $clock $largest]
      }
      if {$skew > $skew_limit} {
        lappend misses [format "%s %s %s skew %.3f ns" $mode $corner $clock $skew]
      }
    } elseif {[regexp {^unclocked (\d+)} $line -> count]} {
      if {$count > 0} { lappend faults "$mode $corner: $count clock pins reached by no clock ([lrange $line 2 end])" }
    } elseif {[regexp {^spares (\d+) (\d+)} $line -> count clocked]} {
      lappend spare_counts "$mode $corner $count"
      if {$clocked > 0} { lappend faults "$mode $corner: $clocked spare clock pins reached by a clock ([lrange $line 3 end])" }
    } elseif {[regexp {^unannotated (\d+)} $line -> count]} {
      if {$count > 0} { lappend faults "$mode $corner: $count nets without parasitics ([lrange $line 2 end])" }
    } else {
      lappend faults "$mode $corner: unparsed result line '$line'"
    }
  }
  close $result
  foreach clock [dict get $modes $mode] {
    if {![dict exists $found $clock]} { lappend faults "$mode $corner: no figures for $clock" }
  }
}

# Table and verdict
puts "Clock trees of $stage ($odb), parasitics: $parasitics"
puts "Late arrival of the rising edge with the SDC's derates, from the block's clock pin, in ns."
puts "Limits: insertion delay $insertion_limit ns, skew $skew_limit ns."
puts [format "%-5s %-6s %-8s %5s %7s %7s %7s %7s" Mode Corner Clock Sinks Min Mean Max Skew]
foreach row $rows {
  puts [format "%-5s %-6s %-8s %5d %7.3f %7.3f %7.3f %7.3f" {*}$row]
}
puts [join $ends \n]
if {[info exists ::env(CLOCK_OFF_TREE)] && $::env(CLOCK_OFF_TREE) ne ""} {
  puts "Spare flip-flops off the trees, clock pins tied and reached by no clock: [join $spare_counts {, }]"
}
puts "Sessions took [expr {[clock seconds] - $started}] s"
foreach fault $faults { puts "ERROR $fault" }
if {[llength $faults]} {
  puts "CLOCK FAIL: [llength $faults] figure(s) could not be computed"
  exit 1
} elseif {[llength $misses]} {
  puts "CLOCK FAIL: [join $misses {, }]"
  exit 1
}
puts "CLOCK PASS"
