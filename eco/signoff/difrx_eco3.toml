include = "signoff/difrx.limits.toml"
name = "difrx-eco3"
design = "build/eco2/design.json"
patience = 4

# Release 1.3: spare-cell groups on release 1.2's final database. The RTL is release 1.2's, so its
# patched copy and netlist stand for the design.
[vars]
flow = "build/eco3"
release = "build/eco2"

[files]
synth = "$release/synth/difrx.v"
odb = "$flow/final/difrx.odb"
gds = "$flow/final/difrx.gds"

# Against release 1.2's final database: the die's view of the block, every cell's place and the
# clock trees stay as they were. The check counts no filler, so the fillers that the spares
# replace need no entry.
[frozen]
start = "$release/final/difrx.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_sdfrbpq_1_*"]
reason = "the spare flip-flops are new registers that the clock-tree comparison counts as added sinks; their clock pins are tied low and on no tree, and no cell or wire of a tree changes"

# Cells, moves and routing that the groups need (see DIFRX physical design, Spare cells)
[[goal]]
figure = "cells_moved"
max = 0

# 147 groups of eight spares and three tie cells, and one tie cell beside port B's reused gate.
# The figure leaves antenna diodes out, the groups' 147 among them.
[[goal]]
figure = "cells_added"
max = 1618

# The 442 tie nets, the three nets that the reused gate leaves, and the neighbours that detailed
# routing moves while it clears its markers around the new pins (871 in the layout of run
# eco3-dev)
[[goal]]
figure = "nets_rerouted"
max = 900

# The structure check reports nothing of the tied spares, so no [[allow]] entry is needed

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
