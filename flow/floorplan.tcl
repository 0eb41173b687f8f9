# Outline, macros, pins and blockages
source $::env(FLOW_DIR)/common.tcl
read_stage scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }

# Buffers from ABC go before the area is counted
remove_buffers

# Cell and macro area of the netlist, for the starting utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $::env(MACRO)} { lappend macros $inst }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  # Ties are split later into one a TIE_MAX_FANOUT loads, so count them now
  if {[$master getName] in [list [lindex $::env(TIE_LO) 0] [lindex $::env(TIE_HI) 0]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    set ties [expr {($loads + $::env(TIE_MAX_FANOUT) - 1) / $::env(TIE_MAX_FANOUT)}]
    set cell_area [expr {$cell_area + max(0, $ties - 1) * $area}]
  }
}
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)

# The die is the outline agreed with the die's floorplan; the core is the die less the margins and
# must fall on whole rows and sites
set row_height 3.78
set site_width 0.48
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
foreach {size grid what} [list $core_width $site_width "core width" $core_height $row_height "core height"] {
  if {abs($size - [snap $size $grid]) > 1e-6} { error "$what $size um is not a multiple of $grid um" }
}
if {abs($die_width / $die_height - $::env(DIE_ASPECT)) > 1e-3} {
  error "die $die_width x $die_height um is not $::env(DIE_ASPECT):1"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, starting utilization %.2f%%" \
  $cell_area $macro_area $die_width $die_height $utilization]
if {abs($utilization - $::env(UTILIZATION)) > $::env(UTILIZATION_TOLERANCE)} {
  puts [format "WARNING starting utilization %.2f%% is off the %s%% target by more than %s points" \
    $utilization $::env(UTILIZATION) $::env(UTILIZATION_TOLERANCE)]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros: column s holds stream s, even bank above odd bank, all pin edges facing north
if {[llength $macros] != 8} { error "expected 8 $::env(MACRO) instances, found [llength $macros]" }
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set gap $::env(MACRO_COLUMN_GAP)
set channel $::env(MACRO_ROW_CHANNEL)
set array_width [expr {4 * $macro_width + 3 * $gap}]
set array_x [snap [expr {$margin_x + ($core_width - $array_width) / 2.0}] $site_width]
set lower_y $margin_y
set upper_y [expr {$lower_y + $macro_height + $channel}]
foreach inst $macros {
  if {![regexp {u_bank_s(\d)_(even|odd)} [$inst getName] -> stream bank]} {
    error "macro [$inst getName] is not a bank"
  }
  set x [expr {$array_x + $stream * ($macro_width + $gap)}]
  set y [expr {$bank eq "even" ? $upper_y : $lower_y}]
  $inst setOrient $::env(MACRO_ORIENTATION)
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}
set array_top [expr {$upper_y + $macro_height}]

# Macros inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [um 0.005]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro [$inst getName] is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Rows stop a halo short of every macro
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# Hold buffers go in the mid channel and the column gaps, so global placement is kept out of them
if {$::env(CHANNEL_SOFT_BLOCKAGE)} {
  set left $margin_x
  set right [expr {$margin_x + $core_width}]
  set channel_blockage [odb::dbBlockage_create $block [um $left] [um [expr {$lower_y + $macro_height}]] \
    [um $right] [um $upper_y]]
  $channel_blockage setSoft
  for {set column 0} {$column <= 4} {incr column} {
    set x1 [expr {$column == 0 ? $left : $array_x + $column * ($macro_width + $gap) - $gap}]
    set x2 [expr {$column == 4 ? $right : $array_x + $column * ($macro_width + $gap)}]
    if {$x2 - $x1 < 1.0} continue
    set gap_blockage [odb::dbBlockage_create $block [um $x1] [um $lower_y] [um $x2] [um $array_top]]
    $gap_blockage setSoft
  }
}

# Thinner logic along the upper banks' pin edges and the gap mouths
set strip $::env(PIN_EDGE_STRIP)
if {$strip > 0} {
  set edge_blockage [odb::dbBlockage_create $block [um $margin_x] [um [expr {$array_top + $halo}]] \
    [um [expr {$margin_x + $core_width}]] [um [expr {$array_top + $halo + $strip}]]]
  $edge_blockage setMaxDensity $::env(PIN_EDGE_DENSITY)
}

# Room for spares above the upper banks' pins
# Placement packs the rows above the pin-edge strip to 95% and more, so no spare group would fit
# within reach of some of the pins. Hard blockages keep boxes free there until the spares stage
# releases them, and the list lets that stage find exactly these.
set reserve_list [open $stage_dir/spare_reserve.txt w]
set reserve_pitch $::env(SPARE_RESERVE_PITCH_UM)
set reserve_width $::env(SPARE_RESERVE_WIDTH_UM)
set reserve_y1 [expr {$array_top + $halo + $strip}]
set reserve_y2 [expr {$reserve_y1 + $::env(SPARE_RESERVE_HEIGHT_UM)}]
for {set stream 0} {$stream < 4} {incr stream} {
  set bank_x [expr {$array_x + $stream * ($macro_width + $gap)}]
  for {set centre [expr {$bank_x + $reserve_pitch / 2.0}]} {$centre < $bank_x + $macro_width} \
      {set centre [expr {$centre + $reserve_pitch}]} {
    set box [odb::dbBlockage_create $block [um [expr {$centre - $reserve_width / 2.0}]] [um $reserve_y1] \
      [um [expr {$centre + $reserve_width / 2.0}]] [um $reserve_y2]]
    set bbox [$box getBBox]
    puts $reserve_list "[$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]"
  }
}
close $reserve_list

# Pins on the north edge, each group centred at its share of the width
set pin_pitch $::env(PIN_PITCH)
foreach group {PACKET PORT_A SCAN_CONTROL PORT_B SCAN_DATA} {
  set spec $::env(PIN_GROUP_$group)
  set centre [lindex $spec 0]
  set names {}
  foreach item [lrange $spec 1 end] {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $item -> base first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$base\[$bit\]" }
    } else {
      lappend names $item
    }
  }
  set start [expr {$centre * $die_width - ([llength $names] - 1) * $pin_pitch / 2.0}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} { error "pin $name is not a port of $design" }
    set x [snap [expr {$start + $index * $pin_pitch}] $::env(TRACK_PITCH_X)]
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x [expr {$die_height - 0.5}]] \
      -pin_size {0.28 1.0} -force_to_die_boundary -placed_status
    incr index
  }
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins without a place: $unplaced" }

# Ties next to their loads, each shared by up to the kit's fanout limit. repair_tie_fanout gives
# every load a tie of its own and ignores its -max_fanout here, which made 2,267 ties of
# 16,450 um2, a third of a point of utilization. We join the loads of neighbouring ties, in the
# order of their load pins' names, so that the bits of one bus or bank pin row share a tie.
set_layers
foreach tie [list $::env(TIE_LO) $::env(TIE_HI)] {
  lassign $tie tie_master tie_pin
  repair_tie_fanout -separation 5 $tie_master/$tie_pin
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set net [[$inst findITerm $tie_pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $inst $iterm]
    }
    foreach bterm [$net getBTerms] { lappend loads [list "~[$bterm getName]" $inst ""] }
  }
  set kept ""
  set count 0
  foreach load [lsort -index 0 $loads] {
    lassign $load name inst iterm
    if {$iterm eq ""} continue
    set old_net [$iterm getNet]
    if {$kept eq "" || $count == $::env(TIE_MAX_FANOUT)} {
      set kept $old_net
      set count 1
      continue
    }
    if {$old_net eq $kept} {
      incr count
      continue
    }
    $iterm disconnect
    $iterm connect $kept
    incr count
    if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
    }
  }
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set summary [open $stage_dir/floorplan.txt w]
puts $summary [format "die_um %.2f %.2f" $die_width $die_height]
puts $summary [format "core_um %.2f %.2f" $core_width $core_height]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "utilization_pct %.2f" $utilization]
close $summary

write_stage
