include = "signoff/difrx.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
release = "build/releases/1.3/src/build"

[files]
synth = "$flow/synth/difrx.v"
odb = "$flow/final/difrx.odb"
gds = "$flow/final/difrx.gds"

# Release 2.0 is a new layout, so only the die's view of the block is held to release 1.3's final
# database, as make release-1.3 builds it
[frozen]
start = "$release/eco3/final/difrx.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the die takes release 2.0 in place of release 1.3, so the block keeps release 1.3's ports, pin shapes and order, and outline"

# 20% below release 1.3's 58.36 mW in run clean9, on the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 46.6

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

# Runs beyond the twelve that the bench may have, for coverage and mutants
[[extra_bench]]
top = "difrx_tb"
files = ["tb/difrx_tb.sv"]
plusargs = ["+test=store_steps", "+test=store_messages", "+test=store_stall_late", "+test=reset_stop_acquire",
            "+test=store_lapping", "+test=late_space", "+test=late_rebase", "+test=stall_old",
            "+test=stream_starve", "+test=restart_ratio", "+test=header_hold"]
