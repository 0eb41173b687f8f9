# DIFRX scan shift mode

# Clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Shift: the clock muxes pass scan_clk to every domain and asynchronous resets are held off
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop loads SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Port environment, derates and clock arrival
source [file join [file dirname [info script]] common.tcl]

# Scan data. The tester drives and strobes at a quarter of the 40 ns period; chains start
# and end anywhere in their domain, up to about 3 mm of wire from the east-end pins, which
# the remaining 20 ns covers with room to spare.
set scan_ref [at_mean_arrival scan_clk]
set_input_delay {*}$scan_ref -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_ref -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_ref -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_ref -min 0.0 [get_ports {scan_out[*]}]

# Functional ports carry nothing in shift, but every register still captures and launches on
# scan_clk, so they get the tester's budget rather than being left open
set functional_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set functional_outputs [get_ports {s_axis_tready sa_data[*] sa_valid sa_stream sb_data[*] sb_valid sb_stream}]
set_input_delay {*}$scan_ref -max 10.0 $functional_inputs
set_input_delay {*}$scan_ref -min 0.0 $functional_inputs
set_output_delay {*}$scan_ref -max 10.0 $functional_outputs
set_output_delay {*}$scan_ref -min 0.0 $functional_outputs
