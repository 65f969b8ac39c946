# ORFS design configuration of elmali_tcm
export DESIGN_NAME = elmali_tcm
export DESIGN_NICKNAME = elmali_tcm
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export TCM_FLOW_DIR = $(PROJECT_ROOT)/flow
export RTL_DIR ?= $(PROJECT_ROOT)/rtl

# Libraries
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export KIT_DIR = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeregfile_64x64.lef \
                         $(KIT_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/elmali_tcm_func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/elmali_tcm_shift.sdc

# Synthesis
# Adders are left to ABC's speed script like every other gate, with no fixed
# adder cells and no generic ABC pass ahead of it.
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Floorplan
# The fixed outline is set by PRE_FLOORPLAN_TCL.
export PRE_FLOORPLAN_TCL = $(TCM_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TCM_FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TCM_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(TCM_FLOW_DIR)/pins.tcl
export PDN_TCL = $(TCM_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Parasitic estimates, clock nets on M5
export LAYER_PARASITICS_FILE = $(TCM_FLOW_DIR)/rc.tcl

# Placement
# Timing-driven global placement took 30 of the 47 minutes of placement for
# about 25 ps of slack, so it is left off and the repair after the tree
# takes up that slack.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TCM_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TCM_FLOW_DIR)/pins.tcl
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TCM_FLOW_DIR)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(TCM_FLOW_DIR)/port_buffers_release.tcl
export PRE_RESIZE_TCL = $(TCM_FLOW_DIR)/scan_enable.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Clock tree
# Timing repair waits for POST_CTS_TCL, which reads the functional
# constraints again with the tree built. SDC_FILE is gone by then.
export TCM_FUNC_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(TCM_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TCM_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built without insertion delay, which would otherwise add about
# 100 ps of delay buffers to every branch to wait for the clock gates' own
# subtrees. POST_CTS_TCL lifts the gates up the tree instead. The tree's
# buffers are SLVT: about 15% less delay a stage than LVT, for a few hundred
# of some 70,000 instances (the SLVT share stays far under its limit).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TCM_FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TCM_FLOW_DIR)/route_post.tcl
