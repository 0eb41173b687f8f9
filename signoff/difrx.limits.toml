# Aalstin-DIFRX limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling, twice the planned 32,000 cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the die

# Clocks by mode
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 9.708              # 103 MHz from the MAC
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "sclk_a"
modes = ["func"]
period_ns = 16.276             # 61.44 MHz from modem front end A
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "sclk_b"
modes = ["func"]
period_ns = 16.276             # 61.44 MHz from modem front end B
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0               # 25 MHz, replaces all three clocks in scan shift
uncertainty_ns = [0.05, 0.5]

# Packet bus
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.9]

# Sample ports
[[timing.port]]
name = "sa_*"
modes = ["func"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "sb_*"
modes = ["func"]
output_ns = [0.0, 6.5]

# Throughput of each stream, from the workload run
[[goal]]
figure = "bench_stream_msps"
min = 30.72

# Outline at RTL freeze: 2:1 at 53% starting utilization, 3,204.48 x 1,602.72 um
[[goal]]
figure = "die_area_um2"
max = 5136000
