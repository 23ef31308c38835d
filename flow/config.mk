# Spinebill-RAST flow settings

# Setup
export PLATFORM        = asap7
export DESIGN_NAME     = spinebill_rast
export DESIGN_NICKNAME = spinebill_rast
export FLOW_DIR        = $(PROJECT_DIR)/flow
export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export FUNC_SDC_FILE   = $(PROJECT_DIR)/constraints/func.sdc
export SDC_FILE        = $(FUNC_SDC_FILE)

# Leave scan_en free in the flow, so that repair also sees the shift paths
export FLOW_SCAN_EN_FREE = 1

# Corners
# The SRAMs have only typical views, so both corners read them.
MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeregfile_64x64 fakeram7_64x256
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Accept empty SRAM cells, because the kit has no SRAM layout
export GDS_ALLOW_EMPTY = fake.*

# Skip the stage reports' metrics
# Their trace of clock paths through the clock mux select never ends. The
# checks and sign-off report timing instead.
export SKIP_REPORT_METRICS = 1

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HIER_SEPARATOR    = /
export SYNTH_ARGS              =
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export POST_SYNTH_TCL          = $(FLOW_DIR)/scan_swap.tcl

# Floorplan
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export TARGET_UTILIZATION  = 52
export OUTLINE_RATIO       = 1.6

# Freeze the outline with the RTL
# The core has four rows of margin.
export DIE_AREA            = 0 0 216.486 136.080
export CORE_AREA           = 1.080 1.080 215.406 135.000

# Keep-outs and routing layers
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# Power grid
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7

# Scan chains
# The chains are stitched after global placement without pins, so that they
# follow the cell locations and the pin placer sees the stitched scan ports.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Scan order after the tree
# Leaves clocked within this many ps may follow each other in either order,
# which keeps the chains' wire short.
export SCAN_ORDER_WINDOW = 2

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# Skip routability mode
# It spends ten minutes reinflating cells for little gain before the tree
# exists. Global routing judges congestion later.
export GPL_ROUTABILITY_DRIVEN = 0

# Clock tree
# The SRAM pins and the divider are held off the tree while it is built.
# Timing is repaired on the propagated clocks after the constraints are read
# again with the tree and the scan chains are ordered by it.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
# Hold margins, derived in the specification (Hold margins)
# flow/hold_repair.tcl repairs hold after the tree and after global routing,
# so the stock repair after global routing fixes setup alone. Scan hops
# inside one leaf buffer have a margin of their own.
export HOLD_SLACK_MARGIN       = -1000
export HOLD_MARGIN             = 16
export LEAF_HOLD_MARGIN        = 7
export ECO_HOLD_MARGIN         = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route_hold.tcl
export SETUP_SLACK_MARGIN     = 0

# Branch balancing after the tree
# Branches clocked more than 4 ps before or 20 ps after the median sink get
# delay buffers or are fed a level higher. An early branch that launches into
# a later one needs hold cells, so the window is tight below the median.
export CLOCK_BALANCE_BUFFER = BUFx4_ASAP7_75t_SL
export CLOCK_BALANCE_BELOW  = 4
export CLOCK_BALANCE_ABOVE  = 20
