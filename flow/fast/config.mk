export DESIGN_NAME = fec_decoder
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LAYOUT_SCRIPTS := $(PROJECT_ROOT)/flow
export GRADE_SCRIPTS := $(PROJECT_ROOT)/flow/fast

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/fast/synth/fec_decoder.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/fast/func.sdc
# the flow drops SDC_FILE after placement, and the SDC is read again once the tree is built
export CONSTRAINTS_SDC := $(SDC_FILE)

# cells: RVT first gives taps, ties and fillers
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# layer values, with M8 and M9 added for the grid
export LAYER_PARASITICS_FILE = $(LAYOUT_SCRIPTS)/layer_rc.tcl

# floorplan: outline from the netlist, then macros, taps and grid
export OUTLINE_UTILIZATION ?= 0.50
export OUTLINE_ASPECT ?= 1.6
export OUTLINE_MARGIN ?= 1.08

# outline fixed at RTL freeze, from the synthesis of the frozen RTL
export OUTLINE_CORE_SIZE ?= 277.344 173.340
export PRE_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(LAYOUT_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(LAYOUT_SCRIPTS)/pdn.tcl

# units by instance path: the macros of each memory sort into index order
export STAGING_MACROS ?= u_staging.*
export POSTERIOR_MACROS ?= u_ldpc.u_posterior.*
export CHECK_MACROS ?= u_ldpc.u_check.*
export SURVIVOR_MACROS ?= u_bcc.u_survivor_memory.*
export LANE_CELLS ?= u_ldpc.u_lanes.*

export MACRO_HALO ?= 2.0
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export WEST_BAND ?= 24.0
export EAST_BAND ?= 20.0
export PIN_CHANNEL ?= 20.0
export NORTH_STRETCH_MIN ?= 4.0
export LANE_ORDER ?= straight
export TAP_DISTANCE ?= 25
export ROW_MIN_WIDTH ?= 14.0

# pins: every signal pin where release 1.1 has it
export PRE_IO_PLACEMENT_TCL = $(GRADE_SCRIPTS)/pins.tcl
export GRADE_PIN_TABLE = $(PROJECT_ROOT)/fast/pins_1_1.csv

# placement, scan stitching after the first full placement
export PLACE_DENSITY ?= 0.60
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/after_global_place.tcl
export SCAN_CHAINS ?= 16
export SCAN_ENABLE_FANOUT ?= 24

# spare modules, placed fixed after the full global placement, each on the least crowded
# free span near its target, so that legalization moves few cells: four in each unit where
# a change is likeliest, and enough others that no site lies farther than the plan distance
# from one
export SPARE_CELLS ?= sdfh SDFHx1_ASAP7_75t_R 3 nand2 NAND2x1_ASAP7_75t_R 2 nor2 NOR2x1_ASAP7_75t_R 2 \
	aoi22 AOI22x1_ASAP7_75t_R 1 oai22 OAI22x1_ASAP7_75t_R 1 xor2 XOR2x2_ASAP7_75t_R 1 \
	xnor2 XNOR2x2_ASAP7_75t_R 1 ao22 AO22x1_ASAP7_75t_R 2 ao32 AO32x1_ASAP7_75t_R 1 \
	inv INVx1_ASAP7_75t_R 2 invx2 INVx2_ASAP7_75t_R 1 buf BUFx2_ASAP7_75t_R 1 bufx4 BUFx4_ASAP7_75t_R 1
export SPARE_UNITS ?= registers u_registers.* 4 cfg_clk,cfg_clk,clk scheduler u_ldpc.u_scheduler.* 4 clk \
	packer u_packer.* 4 clk ingress u_ingress.* 4 clk
export SPARE_CLOCK ?= clk
export SPARE_PLAN_DISTANCE ?= 23.0
# a module in a spot full of cells costs as much as one 20 um from its target: ten modules
# set down among the ACS nodes pushed their cells apart and cost 26 ps of setup at SS
export SPARE_CROWDING ?= 20.0
export POST_DETAIL_PLACE_TCL = $(LAYOUT_SCRIPTS)/place_netlist.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# clock tree of approved buffers, skew bounded for the port registers; the register
# files' port gates are hung on it afterwards, ahead of the registers that feed the ports
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -max_skew 40
export PRE_CTS_TCL = $(GRADE_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(GRADE_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MACRO_CLOCK_LEAD ?= 40
export MACRO_GATE_CELL ?= ICGx8DC_ASAP7_75t_L
export PORT_BUFFER ?= BUFx4_ASAP7_75t_R

# repair after the tree, both corners; the repair at global route is left out, because
# it pads hundreds of ends that meet hold to mend a few, and the repair on extracted wires
# after routing mends those few one buffer at a time
export HOLD_SLACK_MARGIN ?= 5
# sign-off reads setup at SS about 7 ps above the flow at this period, so the repair after
# the tree works to 10 ps, where the frozen design's works to 0 (set by the grade's tree hook,
# so that the floorplan's repair stays as the frozen design's)
export GRADE_SETUP_MARGIN ?= 10
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS = 1

# repair on extracted wires after routing, where these margins are missed; sign-off read
# hold at FF about 1 ps below the flow, so the hold margin keeps 2 ps above its +5 ps target
export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN ?= 7
export ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
export ECO_HOLD_ROUNDS ?= 4
