# DESIGN
export DESIGN_NAME     = bira_tile
export DESIGN_NICKNAME = bira_tile
export PLATFORM        = asap7

PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR     := $(PROJECT_HOME)/flow

ifeq ($(origin VERILOG_FILES), undefined)
  RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(PROJECT_HOME)/design.json)
  export VERILOG_FILES := $(addprefix $(PROJECT_HOME)/,$(RTL_FILES))
endif
export SDC_FILE       = $(PROJECT_HOME)/constraints/bira_tile_flow.sdc
export BIRA_SDC_FILE  = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# LIBRARIES AND CORNERS
# LVT comes first, so it gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The SDC's port drivers are RVT buffers, so their Liberty is read at both corners. No RVT cell is used.
DRIVER_LIB_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_LIB_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(DRIVER_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(DRIVER_LIB_FAST)

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1176

# FLOORPLAN
# The outline is the one that 50% starting utilization and a 1.6 aspect ratio give the frozen netlist
# (scripts/outline.tcl on 1_synth.odb), kept fixed so that the counts held for the ECO (floorplan_pre.tcl)
# do not move it.
export DIE_AREA            = 0 0 146.502 233.010
export CORE_AREA           = 1.080 1.080 145.422 231.930
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PIN_ORDER_FILE     ?= $(PROJECT_HOME)/doc/interface.rst

# REPORTS
# Our own reports after placement replace the stock metrics, which took minutes a stage at this size.
export SKIP_REPORT_METRICS = 1

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/detail_place_post.tcl

# CLOCK TREE
# An SLVT BUFx12 tree spread the core_clk registers over 61 ps with 13 of them beyond 30 ps of the mean,
# where the default BUFx24 tree spread them over 84 ps with 374 beyond.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export BIRA_FLOW_DIR          = $(FLOW_DIR)
export HOLD_SLACK_MARGIN      = 10

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# FINISH
# A timing ECO on the routed database, by threshold-voltage swaps only, before the final report.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco_route.tcl
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_pre.tcl
