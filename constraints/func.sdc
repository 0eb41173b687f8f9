# DIFRX functional mode

# Clocks
create_clock -name pclk -period 9.708 [get_ports pclk]
create_clock -name sclk_a -period 16.276 [get_ports sclk_a]
create_clock -name sclk_b -period 16.276 [get_ports sclk_b]
set_clock_uncertainty -setup 0.3 [get_clocks pclk]
set_clock_uncertainty -setup 0.5 [get_clocks {sclk_a sclk_b}]
set_clock_uncertainty -hold 0.05 [get_clocks {pclk sclk_a sclk_b}]

# Scan off: the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports scan_mode]
# Scan off: every scan flop loads D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# Port environment, derates and clock arrival
source [file join [file dirname [info script]] common.tcl]

# Packet bus
set pclk_ref [at_mean_arrival pclk]
set packet_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$pclk_ref -max 4.4 $packet_inputs
set_input_delay {*}$pclk_ref -min 0.0 $packet_inputs
set_output_delay {*}$pclk_ref -max 4.9 [get_ports s_axis_tready]
set_output_delay {*}$pclk_ref -min 0.0 [get_ports s_axis_tready]

# Sample port A
set sclk_a_ref [at_mean_arrival sclk_a]
set_output_delay {*}$sclk_a_ref -max 6.5 [get_ports {sa_data[*] sa_valid sa_stream}]
set_output_delay {*}$sclk_a_ref -min 0.0 [get_ports {sa_data[*] sa_valid sa_stream}]

# Sample port B
set sclk_b_ref [at_mean_arrival sclk_b]
set_output_delay {*}$sclk_b_ref -max 6.5 [get_ports {sb_data[*] sb_valid sb_stream}]
set_output_delay {*}$sclk_b_ref -min 0.0 [get_ports {sb_data[*] sb_valid sb_stream}]

# Scan data ports carry nothing in this mode. Each is timed in its chain's domain (chains 0 to 3
# in pclk, 4 and 5 in sclk_a, 6 and 7 in sclk_b) with a loose 2 ns budget, so that no endpoint is
# left open and a chain tail far from the east end still fits the pclk cycle.
foreach {first last ref} [list 0 3 $pclk_ref 4 5 $sclk_a_ref 6 7 $sclk_b_ref] {
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$ref -max 2.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$ref -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$ref -max 2.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$ref -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}

# Crossings between pclk and the sample clocks. Each goes through a two-flop synchroniser (Gray
# counts, enables, toggles, reset requests) or is a message held stable under a toggle
# handshake, so none is a single-cycle path. The bound has no lower end, so a Gray count's bits
# may arrive anywhere from 0 to 8.0 ns after their launch, and the launch and capture trees may
# add 0.6 ns of skew each. That spread of 9.2 ns stays under the write count's step of one pclk
# period (9.708 ns), so a capture never mixes bits of two steps.

# Write counts, handshakes, enables and reset requests to port A, bounded as above
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks sclk_a]
# No hold relation between unrelated clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks sclk_a]
# Write counts, handshakes, enables and reset requests to port B, bounded as above
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks sclk_b]
# No hold relation between unrelated clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks sclk_b]
# Read counts, sample counts and acknowledges from port A, bounded as above
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sclk_a] -to [get_clocks pclk]
# No hold relation between unrelated clocks
set_false_path -hold -from [get_clocks sclk_a] -to [get_clocks pclk]
# Read counts, sample counts and acknowledges from port B, bounded as above
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sclk_b] -to [get_clocks pclk]
# No hold relation between unrelated clocks
set_false_path -hold -from [get_clocks sclk_b] -to [get_clocks pclk]

# Chip reset. rst_n is asynchronous and its release is synchronised in each domain, so it gets
# a bound rather than a clocked budget.
set_max_delay 9.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so there is no hold relation to check
set_false_path -hold -from [get_ports rst_n]
