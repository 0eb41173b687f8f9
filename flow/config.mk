# DIFRX flow settings, by stage

# Design
DESIGN = difrx
FARROW_ORDER ?= 2
THREADS = 8

# Kit
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO = RM_IHPSG13_2P_1024x32_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEF = $(SRAM_DIR)/lef/$(MACRO).lef
SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_SLOW_LIB = $(SRAM_DIR)/lib/$(MACRO)_slow_1p08V_125C.lib
MACRO_FAST_LIB = $(SRAM_DIR)/lib/$(MACRO)_fast_1p32V_m55C.lib
SET_RC = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
TIE_HI = sg13g2_tiehi L_HI
TIE_LO = sg13g2_tielo L_LO

# Synthesis
# Carry look-ahead of the wide adders: Yosys's Brent-Kung when empty, else one of its parallel-prefix
# maps (+/choices/kogge-stone.v, sklansky.v, han-carlson.v)
ADDER_MAP = +/choices/kogge-stone.v
ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_area.script
ABC_PERIOD_PS = 9708
ABC_DRIVER = sg13g2_buf_4
ABC_LOAD_FF = 6.0

# Scan
# Chains per functional clock, named by the clock mux that drives the domain
SCAN_CHAINS = u_pclk_mux:4 u_sclk_a_mux:2 u_sclk_b_mux:2
SCAN_ENABLE = scan_en

# Floorplan
# The outline agreed with the die's floorplan: 2:1, sized at RTL freeze so that cells and macros
# fill 53% of the core (derivation in DIFRX physical design, Outline). The flow takes it as
# given and reports the utilization of the netlist it reads.
DIE_WIDTH = 3204.48
DIE_HEIGHT = 1602.72
DIE_ASPECT = 2
UTILIZATION = 53
UTILIZATION_TOLERANCE = 1.0
# Loads of one tie cell, the Liberty fanout limit
TIE_MAX_FANOUT = 8
CORE_MARGIN_X = 15.36
CORE_MARGIN_Y = 15.12
MACRO_ORIENTATION = MX
MACRO_COLUMN_GAP = 80
MACRO_ROW_CHANNEL = 100
MACRO_HALO = 10
# Soft blockage over the mid channel and column gaps, kept free for hold buffers
CHANNEL_SOFT_BLOCKAGE = 1
# Partial blockage strip above the upper macros' pin edge, in um and percent
PIN_EDGE_STRIP = 30
PIN_EDGE_DENSITY = 50
# Sites kept free for the spare groups above each upper bank's pin edge, in um: one box a pitch,
# released by the spares stage
SPARE_RESERVE_PITCH_UM = 140
SPARE_RESERVE_WIDTH_UM = 60
SPARE_RESERVE_HEIGHT_UM = 20
TRACK_PITCH_X = 0.48
TRACK_PITCH_Y = 0.42
SIGNAL_LAYERS = Metal2-Metal5
PIN_LAYER = Metal4
PIN_PITCH = 8.64
# North edge, west to east; each group is centred at a fraction of the die width
PIN_GROUP_PACKET = 0.14 s_axis_tdata[0:63] s_axis_tvalid s_axis_tlast s_axis_tready pclk rst_n
PIN_GROUP_PORT_A = 0.38 sa_data[0:15] sclk_a sa_data[16:31] sa_valid sa_stream
PIN_GROUP_SCAN_CONTROL = 0.50 scan_clk scan_mode scan_en
PIN_GROUP_PORT_B = 0.68 sb_data[0:15] sclk_b sb_data[16:31] sb_valid sb_stream
PIN_GROUP_SCAN_DATA = 0.93 scan_in[0:7] scan_out[0:7]

# Power
RAIL_WIDTH = 0.44
TOPMETAL1_STRAP_WIDTH = 2.2
TOPMETAL1_STRAP_PITCH = 75.6
TOPMETAL1_STRAP_OFFSET = 13.6
MACRO_STRAP_WIDTH = 2.2
MACRO_STRAP_PITCH = 25.2
MACRO_STRAP_OFFSET = 10

# Placement
PLACE_DENSITY = 0.60
SLEW_MARGIN = 35
CAP_MARGIN = 35
CELL_PAD = 1
DPL_MAX_DISPLACEMENT_UM = 600
GPL_TIMING_DRIVEN = 1
# Overflow below which the timing-driven iterations keep their repair, so 0 keeps none
GPL_KEEP_RESIZE_BELOW_OVERFLOW = 0
GPL_ROUTABILITY_DRIVEN = 0
TNS_END_PERCENT = 100
SETUP_MARGIN = 0.0

# CTS
CTS_ROOT_BUFFER = sg13g2_buf_16
CTS_BUFFERS = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
# Clusters of the banks' tree, which also takes the clock gates
CTS_MACRO_CLUSTER_SIZE = 2
CTS_MACRO_CLUSTER_DIAMETER = 200
CTS_BUFFER_DISTANCE = 200
HOLD_MARGIN = 0.05
HOLD_BUFFER_PERCENT = 20

# Spares
# Cells of one group, and the Manhattan reach of a group centre in the plan and of a placed spare
# flip-flop in the check (DIFRX physical design, Spare cells)
SPARE_MIX = flow/spares.mix
SPARE_PLAN_REACH_UM = 140
SPARE_REACH_UM = 150
# A candidate centre needs twice the group's sites free within 12 um, and each cell takes the free
# sites nearest its centre within 40 um
SPARE_ROOM = 2
SPARE_SEARCH_UM = 40
SPARE_TIE_FANOUT = 8

# Routing
ROUTING_LAYER_ADJUSTMENT = 0.3
GRT_CONGESTION_ITERATIONS = 50
FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
DRT_END_ITERATION = 64
# Sign-off's slow corner reads 12% more wire capacitance than the flow's extraction, which left a
# quarter of a nanosecond of pclk setup on the first routed layout
ROUTE_SETUP_MARGIN = 0.3
ANTENNA_MARGIN = 60
# The lower banks' read addresses came out 60% slower after detailed routing than the
# global-route estimate, so repair aims lower here than at placement
ROUTE_SLEW_MARGIN = 50

# ECO
# Wire capacitance of the slow and fast corners against the nominal extraction, as sign-off reads it
WIRE_CAP_SLOW = 1.12
WIRE_CAP_FAST = 0.88
# Setup is repaired on extracted parasitics, but the touched nets are routed again afterwards and
# read slower than the repair's estimate: a repair to +0.177 ns measured +0.013 ns once routed
ECO_SETUP_MARGIN = 0.15
ECO_HOLD_MARGIN = 0.05
# Rounds of diodes and rerouting on the detailed wires, with the ratio margin of each
ECO_ANTENNA_ROUNDS = 3
ECO_ANTENNA_MARGIN = 10
