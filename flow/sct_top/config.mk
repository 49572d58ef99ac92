# sct_top on OpenROAD-flow-scripts, asap7

SCT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SCT_ROOT
export SCT_BLOCK_DIR = $(SCT_ROOT)/flow/sct_top
export SCT_TILE_VIEWS ?= $(SCT_ROOT)/build/sct_tile/views

export PLATFORM = asap7
export DESIGN_NAME = sct_top
export DESIGN_NICKNAME = sct_top
export NUM_CORES ?= 8

# Sources
# The tile and the SRAM enter as black boxes from their views.
export VERILOG_FILES = $(SCT_ROOT)/rtl/sct_pkg.sv \
                       $(sort $(wildcard $(SCT_ROOT)/rtl/sct_top*.sv)) \
                       $(SCT_ROOT)/rtl/sct_sram.sv \
                       $(SCT_ROOT)/rtl/sct_mod_add.sv \
                       $(SCT_ROOT)/rtl/sct_handshake.sv \
                       $(SCT_ROOT)/rtl/sct_sync.sv \
                       $(SCT_ROOT)/rtl/sct_reset_sync.sv \
                       $(SCT_ROOT)/flow/lib/sct_clock_gate.v
export SDC_FILE = $(SCT_BLOCK_DIR)/flow.sdc
export SCT_FUNC_SDC = $(SCT_ROOT)/constraints/sct_top.func.sdc
export SCT_FLOW_SDC = $(SDC_FILE)

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(SCT_TILE_VIEWS)/sct_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(SCT_TILE_VIEWS)/sct_tile_ss.lib

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# The typical corner is there for hold: paths between two tiles take both
# ends from the tiles' views, and at TT they missed hold where SS and FF met.
export CORNERS = slow fast typical
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(SCT_TILE_VIEWS)/sct_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(SCT_TILE_VIEWS)/sct_tile_ff.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(SCT_TILE_VIEWS)/sct_tile_tt.lib
export LAYER_PARASITICS_FILE = $(SCT_BLOCK_DIR)/setup.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export POST_SYNTH_TCL = $(SCT_BLOCK_DIR)/post_synth.tcl

# Floorplan
# Five slots of a tile plus an 11.9 um channel across, and four rows with the
# 10 um south band and the 25 um spine (see the floorplan script).
export DIE_AREA = 0 0 463.975 394.3
export CORE_AREA = 1.0 1.08 462.95 393.2
export FOOTPRINT_TCL = $(SCT_BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(SCT_BLOCK_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY ?= 0.60
# Timing-driven placement stops on the scan_en net, which reaches all 16
# tiles and every scan flop of the top (RSZ-2008, wire step options empty).
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SCT_BLOCK_DIR)/scan_stitch.tcl
export ENABLE_DPO = 0
export PRE_DETAIL_PLACE_TCL = $(SCT_BLOCK_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(SCT_ROOT)/flow/lib/supply_connect.tcl

export SKIP_REPORT_METRICS ?= 1

# Clock tree
# Before the tree the SRAMs' clock pins leave the clock net, so that the
# tree builder balances the tiles, by the insertion delay that their views
# give, against the top's own registers alone. clock.tcl hangs the SRAMs on
# the register tree after it is built.
# The tree builder puts up to four macros on one leaf; clock.tcl then gives
# each tile's clock pins a buffer of their own beside them, so that the slew
# at a tile's clock pin stays near the one its view was written for and the
# view's insertion delay holds (DR-11). With -macro_clustering_size 1 the
# builder left the tiles' tree empty (CTS-0019: no sinks after clustering).
export PRE_CTS_TCL = $(SCT_BLOCK_DIR)/pre_clock.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SCT_BLOCK_DIR)/clock.tcl
# Most hold repair at the top is on scan paths between flip-flops of
# different leaves. A 15 ps margin took 9,237 buffers at the tree (6,670 at
# 5 ps) and global routing then did not converge in 22 rounds; the routed
# top's misses go to the ECO stage, on extracted wires.
export HOLD_SLACK_MARGIN = 5

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(SCT_BLOCK_DIR)/pre_route.tcl
# Edges in the spine's centre stayed over capacity through 30 rip-up rounds
# (grt-9: 339 after 10 rounds, 309 after 15, 107 after 25, about 4,000
# tracks at the end, with the platform's estimate of 95% of the horizontal
# tracks); the detailed router takes them on after 10 rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL = $(SCT_BLOCK_DIR)/route.tcl
# The flow repairs on global-route parasitics (see route.tcl). The kit has no
# antenna rules, and the flow's antenna repair, which finds nothing, dropped
# the global routes of a top left over capacity (grt-11 and grt-12: EST-0005
# after it).
export SKIP_ANTENNA_REPAIR = 1
export SLEW_MARGIN = 20
# Setup lost 48 ps from global to detailed route on route-1.
export SETUP_SLACK_MARGIN = 30

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# Finishing
export USE_FILL = 0
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis, so they get the extraction rules' values there.
export PRE_FINAL_REPORT_TCL = $(SCT_BLOCK_DIR)/final_rc.tcl
export SCT_TILE_GDS ?= $(SCT_ROOT)/build/sct_tile/final.gds
export ADDITIONAL_GDS = $(SCT_TILE_GDS)
