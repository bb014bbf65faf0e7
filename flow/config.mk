# Flow settings for bfw

# Design
DESIGN_JSON ?= design.json
TOP := bfw
LANES ?=
THREADS ?= 4
# Placement and routing repeat byte for byte only at the same thread count, so the layout stages
# run at a fixed one whatever THREADS says: release 1.0 (runs/signoff_7) was built at 12 and ECO
# eco1 (runs/eco1_2) at 8. THREADS sets the sign-off tool's, the checks' and the views' threads.
FLOW_THREADS := 12
ECO1_THREADS := 8

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_LEFS := $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
# The clock gate is kept out of mapping and repair, but the RTL's clk_gate wrapper instantiates it.
DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Synthesis
ABC_SCRIPT := flow/abc_area.script

# Floorplan: the core of RTL freeze, sized then for 48% utilization with growth 1.32 at 1.3:1
UTILIZATION := 0.48
GROWTH := 1.32
CORE_WIDTH := 2612.64
CORE_HEIGHT := 2010.96
DIE_MARGIN := 20

# Macros
PIN_CHANNEL := 80
BAND_HEIGHT := 300
MACRO_HALO := 10

# Pins
PIN_LAYER_VERTICAL := Metal2
PIN_LAYER_HORIZONTAL := Metal3

# Scan
SCAN_CHAINS := 8

# Power grid
PEAK_POWER_MW := 150
POWER_MARGIN := 1.25

# Placement
PLACE_DENSITY := 0.60
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5
# The calibrated placement estimate reads setup 0.05 ns better than sign-off's extraction
SETUP_MARGIN := 0.05

# Clock tree
CTS_ROOT_BUFFER := sg13g2_buf_16
CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_MACRO_BUFFER := sg13g2_buf_8
# The kit's fanout limit of 8 binds the tree too
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 60
CTS_BUFFER_DISTANCE := 200
# Macro clock pins lead the register mean by about this much, fed from a tree net within reach
CTS_MACRO_LEAD := 0.05
CTS_FEED_REACH := 400
# Clock gates whose registers arrive earlier than this on the register mean get delay buffers
CTS_DELAY_BUFFER := sg13g2_buf_2
CTS_GATE_TOLERANCE := 0.05
# Leaves more than this ahead of the latest register get delay buffers
CTS_SKEW_TARGET := 0.45
# Leaf buffers are sized down to the smallest that keeps their sinks within this slew at the slow corner
CTS_LEAF_SLEW := 0.10
# Leaves of registers that feed macros only get at most this many delay buffers to meet the macro's clock
CTS_PORT_DELAY_MAX := 4
# Loads of a tie net are grouped along bands of rows this high
TIE_BAND := 20
TIE_SPAN := 100
CTS_SETUP_MARGIN := 0.10
# Hold at the tree stage: 0.03 ns of margin over the 0.05 ns by which the estimate reads hold better
CTS_HOLD_MARGIN := 0.08
# Hold in the ECO, timed on the sign-off tool's own extraction. 0.05 ns left a buffered delay cell
# 0.063 ns short of hold at a BIST data input after the reroute (trial of the third ECO round)
HOLD_MARGIN := 0.08
HOLD_BUFFER_PERCENT := 30

# Global routing
GRT_ADJUSTMENTS := Metal2 0.25 Metal3 0.1 Metal4 0.1 Metal5 0.05
GRT_SETUP_MARGIN := 0.05
# Gate for detailed routing: the estimate's offsets from sign-off (-0.133 ns setup, +0.049 ns hold)
# with 0.03 ns to spare
GRT_SETUP_GATE := -0.10
GRT_HOLD_GATE := 0.08

# Detailed routing
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
DRT_END_ITERATION := 64
DRT_ANTENNA_ROUNDS := 3

# Timing ECO
# Macro inputs slower than this get a stronger driver (the kit's limits there are 0.38 to 0.595 ns)
ECO_MACRO_SLEW := 0.30
ECO_ANTENNA_ROUNDS := 6
# Setup in the ECO, with room for the reroute of the touched nets
ECO_SETUP_MARGIN := 0.10
# Rounds of setup repair, each on the extraction read again
ECO_SETUP_ROUNDS := 4
# 1 puts a buffer beside gates at their largest size that drive a short path's route at over
# ECO_DRIVE_SLEW (ns, slow corner)
ECO_SETUP_BUFFER := 1
ECO_DRIVE_SLEW := 0.50
# Clock delay buffers at most ahead of a register that sizing leaves short of setup
ECO_SKEW_BUFFERS := 3
# Register clock pins slower than this at the slow corner get a stronger driver (sign-off: 150 ps at typical)
ECO_CLOCK_SLEW := 0.16
# Drivers loaded over this share of their capacitance limit step up, with room for the reroute
ECO_CAP_MARGIN := 0.90
# 0 runs the incremental route with no repair, to see what the route alone does
ECO_REPAIR := 1
