export DESIGN_NAME     = txcal_chan
export DESIGN_NICKNAME = txcal_chan
include $(PROJECT_ROOT)/flow/common/asap7.mk

export VERILOG_FILES = $(LEVEL_BUILD)/synth/synth.v
export SDC_FILE      = $(LEVEL_BUILD)/func.sdc

# FLOORPLAN
include $(LEVEL_BUILD)/outline.mk
export MAX_ROUTING_LAYER  = M6
export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/txcal_chan/floorplan.tcl
export POST_TAPCELL_TCL   = $(PROJECT_ROOT)/flow/common/lane_stage_place.tcl
export PDN_TCL            = $(PROJECT_ROOT)/flow/txcal_chan/pdn.tcl
export POST_PDN_TCL       = $(PROJECT_ROOT)/flow/common/floorplan_def.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.74
export POST_RESIZE_TCL       = $(PROJECT_ROOT)/flow/common/slvt_cap.tcl
export PRE_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/common/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/placed.tcl
