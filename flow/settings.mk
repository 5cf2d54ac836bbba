FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7

# SYNTHESIS
# Mapped at the slow corner with the stock adder map off and ABC's own pass
# skipped in synth, so that the delay-driven ABC script sees the whole cone.
# LVT comes first, so flops and clock buffers are LVT; SLVT is there for
# the few cells that need it.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SCAN
# Yosys maps to DFFHQN only (DFFHQx4 is excluded), and each is then swapped
# for the SDFH of the same drive before the floorplan is sized.
export POST_SYNTH_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export POST_PDN_TCL = $(FLOW_DIR)/scripts/check_supply.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# SCAN CHAINS
# Stitched by location once the cells are legal, so that the placed database
# already holds the chains that the floorplan check reads.
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# CLOCK TREE
# Port budgets count from the built tree, so the SDC is read again after CTS
# and timing is repaired there, not inside the tree step.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 20

# TIMING ECO
# Margins of the repair on the routed database. The nets that the repair
# leaves alone keep their extracted wires, which agree with sign-off to a
# picosecond or so; the nets it makes or changes are timed on estimates from
# their global routes. The hold margin covers what those estimates miss: in
# r18's trial on lane_rx, hold repaired to +21.0 ps read +18.9 ps once the
# new nets were routed and extracted (estimated wire 320.6 fF, extracted
# 228.5 fF). The slew margin is in percent of the library limit.
# The setup margin covers what the repair's estimates and the local route
# miss: on the same top, repaired to +3.4 ps on the estimates, setup came out
# at +0.117 ps in signoff after r18's ECO and at -1.092 ps after r19's (whose
# route also took some 6,200 untouched nets that land on pins). 10 ps is
# twice the larger loss. In r20 the repair reached +10.0 ps and the routed
# top still came out at -0.011 ps on the endpoint of r19's miss, so the
# route can take all of it: the threshold swap below closes what is left.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 5
export ECO_SLEW_MARGIN = 5
# The hold repair keeps a wider setup margin on the paths it pads than the
# setup repair does, since a hold buffer's delay rests on those estimates.
# In r17, with no estimate at all, nine chained hold buffers cost 130 ps more
# on routed wires than the repair had seen; one or two buffers per path are
# all that the hold misses of r14 call for.
export ECO_HOLD_SETUP_MARGIN = 20
# A pin that the slew repair leaves over its limit gets this buffer half-way
# along its net (eco.tcl, "Slew that the repair leaves"): the far half of
# the one such net so far is some 135 um of wire to a partition pin.
export ECO_SLEW_BUFFER_CELL = BUFx4_ASAP7_75t_R
# After the local route, setup under this margin on the extracted wires is
# taken back by faster thresholds of the same cells (vt_swap.tcl), at most
# ECO_SWAP_LIMIT of them. r20's routed top read -0.011 ps in OpenROAD and in
# signoff alike; a trial of the swap on that database gave +5.6 ps with
# three cells, and hold stayed at +3.5 ps.
export ECO_SWAP_SETUP_MARGIN = 5
export ECO_SWAP_LIMIT = 200
