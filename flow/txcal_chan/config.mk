export DESIGN_NAME     = txcal_chan
export DESIGN_NICKNAME = txcal_chan
include $(PROJECT_ROOT)/flow/common/asap7.mk

export VERILOG_FILES = $(LEVEL_BUILD)/synth/synth.v
export SDC_FILE      = $(LEVEL_BUILD)/func.sdc

# FLOORPLAN
# The outline is fixed at RTL freeze: the frozen netlist's cells, every flop counted as its scan
# twin, take 11,662 um2, or 68% of this core. outline.tcl checks that share on every run.
export DIE_AREA  = 0 0 94.176 188.460
export CORE_AREA = 1.08 1.08 93.096 187.380
export MAX_ROUTING_LAYER  = M6
export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/txcal_chan/floorplan.tcl
export POST_TAPCELL_TCL   = $(PROJECT_ROOT)/flow/common/lane_stage_place.tcl
export PDN_TCL            = $(PROJECT_ROOT)/flow/txcal_chan/pdn.tcl
export POST_PDN_TCL       = $(PROJECT_ROOT)/flow/common/floorplan_def.tcl

# PLACEMENT
# The scan chains are stitched by location once the cells have their first places.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export PLACE_DENSITY         = 0.74
export POST_RESIZE_TCL       = $(PROJECT_ROOT)/flow/common/slvt_cap.tcl
export PRE_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/common/place_repair.tcl
# Port buffers on their pins, so that the top's load hangs on a buffer beside the pin.
export PORT_BUFFERS_AT_PINS  = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/placed.tcl

# CLOCK TREE
# Timing is repaired in the hook after the tree, with the SDC read again, because the port
# budgets follow the registers' mean clock arrival.
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/txcal_chan/clock.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 8

# FINISH
export POST_FINAL_REPORT_TCL  = $(PROJECT_ROOT)/flow/common/final_timing.tcl

# ECO
# Slack kept in hand by the repair on the routed layout, in ps: the flow's extraction and the
# sign-off's agree to a few tenths of a ps.
export ECO_SETUP_MARGIN = 2
export ECO_HOLD_MARGIN  = 2
export ECO_EDITS_TCL    = $(PROJECT_ROOT)/flow/txcal_chan/eco_edits.tcl
