include = "signoff/difrx.limits.toml"
name = "difrx-eco1"
design = "build/eco1/design.json"
patience = 4

# Release 1.1: the functional ECO of eco/eco1.patch on release 1.0's final database
[vars]
flow = "build/eco1"
release = "build/flow"

[files]
synth = "$flow/synth/difrx.v"
odb = "$flow/final/difrx.odb"
gds = "$flow/final/difrx.gds"

# Against release 1.0's final database: the die's view of the block (ports, pin shapes and order,
# outline) and every cell's place stay as they were
[frozen]
start = "$release/final/difrx.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# Buffers of the ports' reset trees that drove only output and h3 registers, which the ECO moves
# to the new synchronisers, and the buffer in front of sb_stream's port buffer, which the output
# register now drives directly; with nothing left to drive they are swept
except = ["place12645", "place12646", "place12647", "place12650", "place12651", "place12653", "place12654",
          "place12953", "place12954", "place12955", "place12956", "place12957", "place12958", "place12959",
          "place12960", "place13323"]
reason = "the 16 buffers listed drive nothing after the ECO's edits, so its sweep removes them"

# Cells, moves and routing that the change needs (see DIFRX physical design, Functional ECO)
[[goal]]
figure = "cells_moved"
max = 0

# Six registers (two synchronisers of two stages, two slot registers), nine gates of the new
# logic and 32 buffers that spread the new resets over 70 registers a port
[[goal]]
figure = "cells_added"
max = 47

# The 71 nets whose pins the ECO changes, and the neighbours that detailed routing moves while it
# clears its markers around them
[[goal]]
figure = "nets_rerouted"
max = 180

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
