# Global placement
source $::env(FLOW_DIR)/common.tcl
read_stage pdn
read_constraints $::env(SDC_FUNC)
set_layers
set_dont_use $::env(DONT_USE)

# Bank ties held in place
# The banks' tie cells stand beside their pins, and the lower banks' pins face the mid channel
# under its soft blockage. With nothing but one tie net to hold them, the density penalty of the
# last iterations blew those ties out of the channel to the north edge of the die. They are fixed
# here, and placement puts every tie beside its load again afterwards.
set tie_masters [list [lindex $::env(TIE_LO) 0] [lindex $::env(TIE_HI) 0]]
set bank_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $tie_masters} continue
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set bank_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[[[$iterm getInst] getMaster] isBlock]} { incr bank_loads }
  }
  if {$loads && $loads == $bank_loads} {
    $inst setPlacementStatus FIRM
    lappend bank_ties $inst
  }
}

# Pin-edge strip kept empty
# The legaliser takes the strip's partial blockage as a hard one and empties its rows, so the
# cells that global placement left there at 50% were packed at 95 to 99% into the rows above it.
# That left no room for a spare group within reach of some upper bank pins. Global placement
# sees the strip as the legaliser does, and the floorplan's density is put back afterwards.
set strips {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    lappend strips [list $blockage [$blockage getMaxDensity]]
    $blockage setMaxDensity 0
  }
}

# Timing-driven placement keeps only its net weights here, and repair buffers come after it.
# Buffers that its repair kept at an overflow of 0.19 on the lower banks' nets were pushed out
# of the channel like the ties, up to 1.6 mm from the pins they drive.
set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven -keep_resize_below_overflow $::env(GPL_KEEP_RESIZE_BELOW_OVERFLOW)
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend options -routability_driven }
global_placement {*}$options -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

foreach inst $bank_ties { $inst setPlacementStatus PLACED }
foreach strip $strips { [lindex $strip 0] setMaxDensity [lindex $strip 1] }
write_db $stage_dir/global.odb
