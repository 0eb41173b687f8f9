# Clocks and crossings of the reset path case, as in the functional mode

create_clock -name pclk -period 9.708 [get_ports pclk]
create_clock -name sclk_a -period 16.276 [get_ports sclk_a]
set_case_analysis 0 [get_ports scan_en]

set_max_delay 9.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks sclk_a]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks sclk_a]
set_max_delay 9.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
