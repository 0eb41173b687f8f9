# Delays of the clock-domain crossings into each synchroniser's first stage, as the SDF of the
# same corner has them

source $::env(FLOW_DIR)/common.tcl
set corner $::env(GATE_CORNER)
read_libraries $corner
read_db $::env(GATE_ODB)
read_spef $::env(GATE_SPEF)

# Bare clocks without derates or uncertainty, so that the report adds up the SDF's delays. The
# sample clocks run at the simulation's grid period.
create_clock -name pclk -period 9.708 [get_ports pclk]
create_clock -name sclk_a -period 16.180 [get_ports sclk_a]
create_clock -name sclk_b -period 16.180 [get_ports sclk_b]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# The slow SDF carries late delays and the fast SDF early ones
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set report [open $::env(GATE_REPORT) w]
foreach pin [get_pins -hierarchical {*sync.meta*/D *_rst.meta/D}] {
  foreach from {pclk sclk_a sclk_b} {
    utl::redirectStringBegin
    report_checks -from [get_clocks $from] -to $pin -path_delay $delay -format full_clock_expanded -digits 4
    set text [utl::redirectStringEnd]
    if {![string match "*Endpoint*" $text]} continue
    puts $report "PATH $from [get_full_name $pin]"
    puts $report $text
  }
}
close $report
