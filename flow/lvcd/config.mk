export LVCD_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export LVCD_FLOW = $(LVCD_ROOT)/flow

export DESIGN_NAME = lvcd
export PLATFORM = asap7

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(LVCD_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LVCD_ROOT)/constraints/lvcd_flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(LVCD_FLOW)/lvcd/keep_registers.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# the outline is fixed at RTL freeze. The core keeps 2.16 um to the die on every side, and
# its height of 784 rows puts the north macros' pins on the M4 track grid.
export DIE_AREA = 0 0 324.324 216.216
export CORE_AREA = 2.160 2.160 322.164 213.840
export FOOTPRINT_TCL = $(LVCD_FLOW)/lvcd/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LVCD_FLOW)/scan_replace.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LVCD_FLOW)/lvcd/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LVCD_FLOW)/scan_stitch.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# detailed placement
export PRE_DETAIL_PLACE_TCL = $(LVCD_FLOW)/lvcd/dpl_pre.tcl

# clock tree
# the stock arguments and BUFx12 only, with the tree builder's obstruction handling off. With it
# on, branch buffers whose H-tree point fell on a column macro were set down up to 55 um
# from it, and lane 0's level-4 nets reached 76 to 110 um to their sinks (run 19: 78.5 ps of
# clock slew at TT). With it off the detailed placer moves those buffers at most 6.5 um, to
# the macro's edge, and the same nets reach 46 to 56 um. CTS_ARGS replaces every other CTS_*
# setting of the stock script.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
                  -no_obstruction_aware
export PRE_CTS_TCL = $(LVCD_FLOW)/lvcd/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 11
export POST_CTS_TCL = $(LVCD_FLOW)/lvcd/cts_post.tcl
export LVCD_CTS_SDC = $(LVCD_ROOT)/constraints/lvcd_flow.sdc

# global route
export PRE_GLOBAL_ROUTE_TCL = $(LVCD_FLOW)/lvcd/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(LVCD_FLOW)/lvcd/grt_post.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(LVCD_FLOW)/lvcd/layer_rc.tcl
