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
# clock trees stay as they were
[frozen]
start = "$release/final/difrx.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*"]
reason = "the spares take sites where fillers stood, so the ECO removes those fillers and fills the rest of each gap again (build/eco3/place/removed_fillers.txt lists them); fillers carry no logic and no pins"

# Cells, moves and routing that the groups need (see DIFRX physical design, Spare cells)
[[goal]]
figure = "cells_moved"
max = 0

# 144 groups of eight spares and two tie cells, and one tie cell beside port B's reused gate
[[goal]]
figure = "cells_added"
max = 1441

# The 289 tie nets, the three nets that the reused gate leaves, and the neighbours that detailed
# routing moves while it clears its markers around them
[[goal]]
figure = "nets_rerouted"
max = 600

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
