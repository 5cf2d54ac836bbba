BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = lane_rx
export DESIGN_NICKNAME = lane_rx

include $(BLOCK_DIR)/../settings.mk

# SOURCES
# The file list is found once per make, not at every reference.
ifeq ($(origin VERILOG_FILES), undefined)
  VERILOG_FILES := $(shell cd $(PROJECT_DIR) && python3 scripts/rtl_files.py lane_rx)
endif
ifeq ($(strip $(VERILOG_FILES)),)
  $(error no RTL files for $(DESIGN_NAME))
endif
export VERILOG_FILES
export BLOCK_SDC = $(PROJECT_DIR)/constraints/lane_rx.func.sdc
export SDC_FILE = $(BLOCK_SDC)
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

# FLOORPLAN
# The core is sized by utilization after the scan swap. The aspect ratio
# follows the top's south edge, which takes four partitions side by side.
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 1.07
export CORE_MARGIN = 1.08
export IO_CONSTRAINTS = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.66
