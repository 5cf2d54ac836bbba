BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = callisto_mlg
export DESIGN_NICKNAME = callisto_mlg

include $(BLOCK_DIR)/../settings.mk

# SOURCES
# lane_rx is a hardened block here: its Liberty view stands in for its RTL,
# and its views come from the partition's placed database.
LANE_RX_VIEWS = $(PROJECT_DIR)/build/lane_rx
# The file list is found once per make, not at every reference.
ifeq ($(origin VERILOG_FILES), undefined)
  VERILOG_FILES := $(shell cd $(PROJECT_DIR) && python3 scripts/rtl_files.py callisto_mlg --stop lane_rx)
endif
ifeq ($(strip $(VERILOG_FILES)),)
  $(error no RTL files for $(DESIGN_NAME))
endif
export VERILOG_FILES
export BLOCK_SDC = $(PROJECT_DIR)/constraints/callisto_mlg.func.sdc
export SDC_FILE = $(BLOCK_SDC)
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

# MACROS
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(LANE_RX_VIEWS)/views/lane_rx.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(LANE_RX_VIEWS)/views/lane_rx_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_RX_VIEWS)/views/lane_rx_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_RX_VIEWS)/views/lane_rx_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_RX_VIEWS)/views/lane_rx_typical.lib

# The partitions' layout comes from their own GDS. fakeram7_256x34 has no
# layout in the platform, so the merge leaves its outline empty.
export ADDITIONAL_GDS = $(LANE_RX_VIEWS)/results/asap7/lane_rx/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeram7_.*

# FLOORPLAN
# Width: four 79.2 um partitions, three channels of 10 um and a 12 um margin
# at each end (372 um). Height: half the width, which leaves from south to
# north a 6.5 um strip for the SerDes port buffers, the partitions (84.6 um),
# a 12 um band for ingress and the core_clk trunk, the 42 um macro row and
# about 38 um for stream units and host registers.
export DIE_AREA = 0 0 372 186
export CORE_AREA = 1.08 1.08 370.92 184.92

export IO_CONSTRAINTS = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# CLOCK TREE
# The core_clk trunk is placed by script and the tree builder works below
# its taps. The SRAM clock pins get leaf buffers of their own afterwards.
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl

# Hold margin for the scan inputs, which post_cts.tcl repairs apart from the
# functional endpoints.
export SCAN_HOLD_SLACK_MARGIN = 10

# Setup margin of the repair at the tree step, on placement parasitics: r08
# lost up to 71 ps of setup between that step and the routed database.
export CTS_SETUP_SLACK_MARGIN = 40

# Hold uncertainty added to ctl_clk-to-core_clk paths while the flow repairs
# them with both corners loaded: the difference between ctl_clk's source
# latency at the slow corner and at the fast one (r08: 133 to 157 ps against
# 70 to 82 ps), which the timer applies at the fast corner too.
export CTL_HOLD_ALLOWANCE = 75

# Clock gates whose registers the routed tree clocks later than 580 ps at SS
# get a faster gate and stronger inner buffers in the timing ECO, 10 ps under
# the 590 ps insertion limit. In r14, stream unit 0's gate hung on a trunk
# branch with no feed buffer and its gated tree had four levels, and its
# registers came at 620.9 ps, 133.7 ps after the earliest register; with an
# LVT ICGx2 and its 10 inner BUFx8 as BUFx12f, the same database gives
# 577.5 ps at SS in a trial session.
export ECO_CLOCK_LATE_PS = 580
export ECO_CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L
export ECO_CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_L

# Slew and load are repaired to 80% of the library limits. In r09 the
# extracted slew on the configuration nets from the register block to the
# partitions reached 0.38 ns against 320 ps, where the estimates that the
# repairs saw were under the limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# GLOBAL ROUTE
# The flow's repair at global route took over 25 minutes on the first routed
# top (r07) with about 600 setup endpoints failing after the tree, without
# converging, and it re-buffers every net. It is skipped. post_grt.tcl
# repairs hold, and setup where under a margin, on the global routes, and
# the remaining misses are left to an ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# Setup margin of the repair on the global routes. In r12, setup fell from
# -4.8 ps there to -11.9 ps routed.
export GRT_SETUP_SLACK_MARGIN = 15
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/post_grt.tcl

# ASAP7 has no antenna rules, and antenna repair after the second global
# route of r07 ran over 30 minutes without a result.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Repair buffers can land in the blocked channels between partitions, and
# the nearest free rows are the band above them, about 40 um away.
export PLACE_DENSITY = 0.62
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 200}
