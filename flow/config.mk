# ============================================================================
# config.mk                  Flow settings for ferrara_cce
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME         = ferrara_cce
export DESIGN_NICKNAME     = ferrara_cce
export PLATFORM            = asap7

# Each stage writes its own reports
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Sources and corners
# ----------------------------------------------------------------------------

export VERILOG_FILES       = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
# The flow times and repairs the functional constraints with the scan shift
# mode's hold checks added (flow/repair_sdc.tcl). The Makefile writes that
# copy before synthesis; the sign-off reads constraints/func.sdc and
# constraints/shift.sdc themselves.
export SDC_FILE            = $(PROJECT_DIR)/build/flow/repair.sdc
export PROJECT_SDC         = $(PROJECT_DIR)/build/flow/repair.sdc

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis maps at the slow corner, and repair sees both corners at once.
# The macro has one typical view, which serves both.
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Flip-flops, clock buffers and fill take the first flavour
export ASAP7_USE_VT        = LVT SLVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Units keep their names for the region guides
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Adders are left to ABC's delay script rather than mapped to FAx1 and
# HAxp5, because the stock map is slow at this clock. The area script gave
# a lane of 20,758 cells against 13,038, for 48 ps more slack before
# placement.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline of the Ferrara-CCE Specification, section 9.1, from the synthesis
# of cell area A (scan flip-flops included), 590 rows. The rows start two
# rows inside the north and south edges and 20 sites inside the west and east
# edges, so that rails and straps stay clear of the edges and of the pins,
# and abutting copies face each other with VSS rails. The macro tops on the
# core edge put the macro pins on the M4 tracks only when the number of row
# pairs is 3 modulo 4 (295 here).
export DIE_AREA            = 0 0 318.60 159.30
export CORE_AREA           = 1.08 0.54 317.52 158.76
export OUTLINE_CELL_AREA   = 15267.7

# Scan flip-flops replace the plain ones once the floorplan exists, with
# their scan inputs tied and their scan enables open until the stitching
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl

export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export PIN_TABLE           = $(FLOW_DIR)/pins.csv
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62

# The guided placement runs in this hook. The stock step would start again
# from the centre of the core, so it only buffers the ports.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/guides.tcl
export GLOBAL_PLACEMENT_ARGS = -skip_initial_place -skip_nesterov_place

# Chains and the scan enable tree are built by location once the global
# placement exists
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/place_report.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------

# The tree hook runs before and after the tree builder. Port budgets follow
# the built tree, so the constraints are read again after it and the timing
# repair runs there.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN      = 15

# Slew and capacitance are repaired against limits 20% below the Liberty
# ones: the estimates of placement and global routing read lower than the
# sign-off's extraction, which found 42 pins over the slew limit in run 11,
# the worst 17% over.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/final.tcl
