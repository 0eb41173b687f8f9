# A placed database that breaks the floorplan and scan targets in five ways
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

# Bank turned back to R0, so its pins face south
set bank [$block findInst u_bank_s1_odd.u_macro]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y
$bank setPlacementStatus FIRM

# Packet bus LSB swapped with the next bit
set first [lindex [[$block findBTerm {s_axis_tdata[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {s_axis_tdata[1]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach {pin offset} [list $first $shift $second [expr {-$shift}]] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set x1 [expr {[$box xMin] + $offset}]
  set x2 [expr {[$box xMax] + $offset}]
  set y1 [$box yMin]
  set y2 [$box yMax]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
}

# scan_clk on the south edge
set pin [lindex [[$block findBTerm scan_clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x1 [$box xMin]
set x2 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x1 0 $x2 $height

# One chain cut between two flops
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set scd [$inst findITerm SCD]
  set net [$scd getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      $scd disconnect
      break
    }
  }
  if {[$scd getNet] eq "NULL"} break
}

# Die grown 48 um to the east
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 48000}] [$die yMax]]

write_db $::env(BAD_OUTPUT)
