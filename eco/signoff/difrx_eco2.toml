include = "signoff/difrx.limits.toml"
name = "difrx-eco2"
design = "build/eco2/design.json"
patience = 4

# Release 1.2: the functional ECO of eco/eco2.patch on release 1.1's final database
[vars]
flow = "build/eco2"
release = "build/eco1"

[files]
synth = "$flow/synth/difrx.v"
odb = "$flow/final/difrx.odb"
gds = "$flow/final/difrx.gds"

# Against release 1.1's final database: the die's view of the block (ports, pin shapes and order,
# outline) and every cell's place stay as they were
[frozen]
start = "$release/final/difrx.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["eco1_cell_3", "eco1_cell_4", "place12652", "place12655", "place12656", "place12657",
          "place12658", "place12765", "place12767", "place12768", "place12769", "place12770",
          "place12771", "place12944", "place12945", "place12946", "place12947", "place12948",
          "place12949", "place12950", "place12951", "place12952", "place12961", "place12962",
          "place12963", "sclk_a_out_rst_sync_n", "sclk_b_out_rst_sync_n",
          'u_port_a.g_stream\[1\].slot_edge', 'u_port_b.g_stream\[1\].slot_edge',
          "u_sclk_a_out_rst.meta", "u_sclk_b_out_rst.meta"]
reason = "the ECO removes 31 cells of release 1.1: 25 buffers and gates that drive nothing after its edits (the port resets' buffers that fed only registers now on the output register's reset, and port A's two gates of the old stream input), and the six plain flip-flops that new scan flip-flops replace"

# Cells, moves and routing that the change needs (see DIFRX physical design, Functional ECO of
# release 1.2)
[[goal]]
figure = "cells_moved"
max = 0

# Six scan flip-flops in place of release 1.1's plain ones, two inverters of the new stream inputs,
# two clock leaf buffers, 38 buffers that spread the moved resets over 90 registers a port, and
# one delay cell on a scan input
[[goal]]
figure = "cells_added"
max = 49

# The 101 nets whose pins the ECO changes, and the neighbours that detailed routing moves while it
# clears its markers around them
[[goal]]
figure = "nets_rerouted"
max = 240

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port environment of both modes, as the SDC sets it
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Every port in shift is timed against scan_clk with the tester's quarter-period budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan data ports carry nothing in func and get a loose budget in their chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan flops replace plain ones before the floorplan and chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow; scan_out is tied low in the RTL"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["config_request", "count_gray", "msg_ack", "msg_req", "rcount_gray", "u_port_a.port_enable", "u_port_b.port_enable", "u_port_a.u_wcount_sync.d", "u_port_b.u_wcount_sync.d"]
reason = "Gray-coded read, sample and write counts, handshake toggles, port enables and configuration reset requests, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released by each domain's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["stall_request"]
reason = "stall pulses from the packet domain assert a port's reset asynchronously; release is synchronised in the port's domain"

[[crossing]]
scheme = "qualified"
from = ["msg_kind", "msg_pos", "msg_first", "msg_ratio"]
reason = "message registers held stable under the toggle handshake; a port loads them only after msg_req has passed its synchroniser"

# Coverage
[[coverage.exclude]]
module = "difrx_writer"
text = ["default: begin"]
reason = "the state register holds only the nine encoded states, so no input reaches the default arm"
