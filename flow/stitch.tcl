# Scan chains by location, sourced after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Clock mux that a register's clock pin comes from, with the number of inversions on the way
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list "" 0] }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} { return [list [$source getName] $inversions] }
    if {[string match sg13g2_inv_* $master]} { incr inversions }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} { set input [$source findITerm A] }
    if {$input eq "NULL"} { return [list "" 0] }
    set net [$input getNet]
  }
  return [list "" 0]
}

# Registers by domain
set domains {}
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] mux count
  dict set domains $mux count $count
  dict set domains $mux flops {}
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [clock_root $inst] root inversions
  set mux [lindex [split $root .] 0]
  if {![dict exists $domains $mux]} { error "scan flop [$inst getName] is clocked from '$root', which has no chain" }
  lassign [$inst getLocation] x y
  dict with domains $mux { lappend flops [list [expr {$inversions % 2}] $x $y $inst] }
}

# Falling-edge flops lead each chain so that no bit is lost between them and the rising-edge ones
proc snake {flops band} {
  set rows {}
  foreach flop $flops { dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop }
  set order {}
  set flip 0
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -real -index 1 [dict get $rows $row]]
    if {$flip} { set line [lreverse $line] }
    lappend order {*}$line
    set flip [expr {!$flip}]
  }
  return $order
}

set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set report [open $::stage_dir/scan_chains.txt w]
set chain 0
foreach mux [dict keys $domains] {
  set count [dict get $domains $mux count]
  set flops [lsort -real -index 1 [dict get $domains $mux flops]]
  if {[llength $flops] < $count} { error "$mux has [llength $flops] scan flops for $count chains" }
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set strip [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set falling [lsearch -all -inline -index 0 $strip 1]
    set rising [lsearch -all -inline -index 0 $strip 0]
    set order [concat [snake $falling [expr {50 * $dbu}]] [snake $rising [expr {50 * $dbu}]]]

    # A synchroniser's first stage must not end a chain, or it would drive scan_out
    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0 && [regexp {\.meta(\\?\[[0-9]+\\?\])?$} [[lindex $order $tail 3] getName]]} { incr tail -1 }
    if {$tail < 0} { error "chain $chain holds only synchroniser first stages" }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
      set inst [lindex $flop 3]
      set scd [$inst findITerm SCD]
      set sce [$inst findITerm SCE]
      if {[$scd getNet] ne "NULL"} { $scd disconnect }
      if {[$sce getNet] ne "NULL"} { $sce disconnect }
      $scd connect $previous
      $sce connect $enable
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $q connect $net
      }
      set previous [$q getNet]
    }

    # The tail drives scan_out through a buffer, in place of the RTL's tie
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    lassign [[lindex $order end 3] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain $mux [llength $order] [[lindex $order 0 3] getName] [[lindex $order end 3] getName]"
    incr chain
  }
}
close $report
