PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = kalij_dir
export DESIGN_NICKNAME = kalij_dir
export PLATFORM        = asap7
export FLOW_VARIANT   ?= base

# SOURCES
NUM_BANKS ?= 7
export NUM_BANKS
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
export VERILOG_TOP_PARAMS = NUM_BANKS $(NUM_BANKS)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/kalij_dir_func.sdc
export KALIJ_SDC = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export FLOORPLAN_UTILIZATION = 0.52
export CHANNEL_WIDTH = 15.12
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pin_placement.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_placement.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/placement.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_global_place.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ROUTING
# Clock nets are held to M4 and above. Routed freely, 60% of their length went to M2 and M3 at 50 ohm/um with
# vias, against the 19 ohm/um of M5 that the tree was built for, and skew grew between the tree and the route.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# CLOCK TREE AND REPAIR
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Extraction read the bank result paths 25 ps worse than global routing did, so setup is repaired to 25 ps.
export SETUP_SLACK_MARGIN = 25
# Extracted load pins of high-fanout repair nets read up to 15% over the slew limit that the estimate met.
export SLEW_MARGIN = 20

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl

# DETAILED ROUTE
# A run that still has violations after 30 iterations is not converging, so it stops there.
export DETAILED_ROUTE_END_ITERATION = 30

# ROUTED REPAIR
# Hold on the extracted database is repaired to 3 ps, not to HOLD_SLACK_MARGIN, because only the changed nets are
# estimated there.
export ROUTED_HOLD_MARGIN = 3
# The revised floorplan's routing took up to 3.4 ps from a base path, so the base keeps 4 ps of setup.
export ROUTED_SETUP_MARGIN = 4
# The router that routes the repair's nets reads every other wire back from the database, and each of its
# iterations takes 5 to 15 minutes. In the sixth pass 1,683 M1 and M2 spacing violations, most at clock nets, stood
# for three iterations and went in the fourth, and the router was clean after six. It stops after ten, and sign-off
# judges what is left.
export ROUTED_REPAIR_END_ITERATION = 10

# FINISH
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_timing.tcl
