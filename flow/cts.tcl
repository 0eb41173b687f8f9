# Clock trees, then setup and hold repair in func mode at both corners
source $::env(FLOW_DIR)/common.tcl
read_stage place both
read_constraints $::env(SDC_FUNC)
set_layers
set_dont_use $::env(DONT_USE)

# Liberty's fanout limit of 8 binds the tree too. The builder hangs the clock gates on the
# banks' tree. In clusters of four up to 1.4 mm across, a gate's branch took up to seven delay
# buffers and the register tree six more to match it, so that tree is clustered in pairs within
# 200 um (44 delay buffers in all instead of 72).
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets

# A strong buffer at each clock pin drives the long wire to its mux, which sits at the centre
# of its registers. Without it the port's own driver and the mux took 1.2 ns of the pclk insertion.
# scan_clk is no clock in func mode, so it already has an input buffer from placement: that one is
# sized up instead.
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set clock_ports {}
foreach spec $::env(SCAN_CHAINS) {
  set mux [$block findInst [lindex [split $spec :] 0].u_mux]
  foreach input {A0 A1} {
    set net [[$mux findITerm $input] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ni $clock_ports} { lappend clock_ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set source [[$driver findITerm A] getNet]
      if {[string match sg13g2_buf_* [[$driver getMaster] getName]] && [llength [$source getBTerms]]} {
        $driver swapMaster $root_master
      }
    }
  }
}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {[$box yMin] / double([$block getDbUnitsPerMicron]) - 10.0}]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [[$bterm getNet] getName] \
    -location [list $x $y] -buffer_name ${port}_pin_buffer
}

# A root buffer beside each clock mux drives the wires to its two trees, which the mux2_2 took
# 0.4 to 0.7 ns to do. It goes in after the tree, since the builder skips a net that already
# has a buffer.
set dbu [$block getDbUnitsPerMicron]
foreach spec $::env(SCAN_CHAINS) {
  set mux [lindex [split $spec :] 0]
  lassign [[$block findInst $mux.u_mux] getLocation] x y
  set net [get_full_name [get_nets -of_objects [get_pins $mux.u_mux/X]]]
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${mux}_buffer
}

# Port budgets move to the tree's mean arrival once it exists
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
detailed_placement

repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_connect

strict {DPL-} { check_placement -verbose }
check_supplies
report_clock_skew
write_stage
