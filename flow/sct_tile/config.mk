# sct_tile on OpenROAD-flow-scripts, asap7

SCT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SCT_ROOT
export SCT_BLOCK_DIR = $(SCT_ROOT)/flow/sct_tile

export PLATFORM = asap7
export DESIGN_NAME = sct_tile
export DESIGN_NICKNAME = sct_tile
export NUM_CORES ?= 8

# Sources
# The clock gate is read as its cell-level version, one ICG cell.
export VERILOG_FILES = $(SCT_ROOT)/rtl/sct_pkg.sv \
                       $(sort $(wildcard $(SCT_ROOT)/rtl/sct_tile*.sv)) \
                       $(SCT_ROOT)/rtl/sct_mod_add.sv \
                       $(SCT_ROOT)/rtl/sct_mod_sub.sv \
                       $(SCT_ROOT)/rtl/sct_mod_mul.sv \
                       $(SCT_ROOT)/rtl/sct_handshake.sv \
                       $(SCT_ROOT)/rtl/sct_sync.sv \
                       $(SCT_ROOT)/flow/lib/sct_clock_gate.v
export SDC_FILE = $(SCT_BLOCK_DIR)/flow.sdc
export SCT_FUNC_SDC = $(SCT_ROOT)/constraints/sct_tile.func.sdc
export SCT_FLOW_SDC = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(SCT_BLOCK_DIR)/setup.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export ABC_AREA = 0
export POST_SYNTH_TCL = $(SCT_BLOCK_DIR)/post_synth.tcl

# Floorplan
# The tile's outline is fixed, since the top's floorplan sets 16 tiles with
# 11.9 um channels in a die of fixed width and stops (FLW-0960) on a tile of
# another size. 80.894 um square is the outline of the signed-off tile
# (route-2), which a core utilisation of 58% gave on the synthesised netlist
# of its time; the same 58% gives 80.553 um on today's netlist. The core is
# the route-2 core on the site grid, 1 um in from the die.
export DIE_AREA = 0 0 80.894 80.894
export CORE_AREA = 1.026 1.08 79.866 79.65
export FOOTPRINT_TCL = $(SCT_BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(SCT_BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY ?= 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SCT_BLOCK_DIR)/scan_stitch.tcl
# The detailed placement optimiser moves group members out of their regions
# (DPL-0008), so legalisation alone is kept.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(SCT_ROOT)/flow/lib/supply_connect.tcl

# Timing repair
export SETUP_SLACK_MARGIN ?= 0
export HOLD_SLACK_MARGIN ?= 10
export TNS_END_PERCENT ?= 100

# Clock tree
export PRE_CTS_TCL = $(SCT_BLOCK_DIR)/pre_clock.tcl
# Left to itself the tree builder takes BUFx24 at the leaves, far more drive
# than a cluster of this tile needs.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCT_BLOCK_DIR)/clock.tcl

export SKIP_REPORT_METRICS ?= 1

# Global route
export POST_GLOBAL_ROUTE_TCL = $(SCT_BLOCK_DIR)/route.tcl
# Extraction put the scan_en distribution 9% over the slew limit where the
# global route estimate had it under, so repair aims 20% below the limit.
export SLEW_MARGIN = 20

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# Finishing
export USE_FILL = 0
