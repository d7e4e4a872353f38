export DESIGN_NAME     = txcal
export DESIGN_NICKNAME = txcal
include $(PROJECT_ROOT)/flow/common/asap7.mk

export VERILOG_FILES = $(LEVEL_BUILD)/synth/synth.v
export SDC_FILE      = $(LEVEL_BUILD)/func.sdc

# MACROS
# The partitions come as the abstract of their placed layout, a view for each corner. The SRAMs
# have a typical view only, which serves both corners and is derated in the SDC.
PARTITION = $(LEVEL_BUILD)/../txcal_chan/abstract
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS      = $(PARTITION)/txcal_chan.lef \
                              $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_SLOW_LIBS = $(PARTITION)/txcal_chan_slow.lib $(SRAM_LIBS)
export ADDITIONAL_FAST_LIBS = $(PARTITION)/txcal_chan_fast.lib $(SRAM_LIBS)
export ADDITIONAL_LIBS      = $(PARTITION)/txcal_chan_slow.lib $(SRAM_LIBS)
export ADDITIONAL_GDS       = $(LEVEL_BUILD)/../txcal_chan/final.gds
export GDS_ALLOW_EMPTY      = fake.*

# FLOORPLAN
# The outline is fixed at RTL freeze from the partition's outline: four partitions with 11.664 um
# channels and 6.048 um side margins, the 66.96 um south band and an 8.1 um port strip, rounded
# up to whole rows. outline.tcl checks the partition's view against it on every run.
export DIE_AREA  = 0 0 423.792 264.060
export CORE_AREA = 1.08 1.08 422.712 262.980
export PARTITION_ORIGIN_X = 6.048
export PARTITION_ORIGIN_Y = 66.96
export PARTITION_PITCH    = 105.840
export MAX_ROUTING_LAYER   = M7
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/txcal/setRC.tcl
export PRE_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/txcal/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/txcal/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/txcal/io.tcl
export POST_TAPCELL_TCL    = $(PROJECT_ROOT)/flow/common/lane_stage_place.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/txcal/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/txcal/rail_ends.tcl

# PLACEMENT
# The scan chains are stitched by location once the cells have their first places.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/txcal/global_place.tcl
export PLACE_DENSITY         = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/txcal/regions.tcl
export PRE_DETAIL_PLACE_TCL  = $(PROJECT_ROOT)/flow/common/place_repair.tcl
export POST_RESIZE_TCL       = $(PROJECT_ROOT)/flow/common/slvt_cap.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/placed.tcl

# LANE WINDOW OUT OF REPAIR
# Every timing repair at the top sees the lane window widened (lane_window.tcl), the repairs
# after the clock tree included.
export LANE_WINDOW_TCL = $(PROJECT_ROOT)/flow/common/lane_window.tcl

# CLOCK TREE
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/txcal/clock.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/txcal/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 8

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/txcal/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/txcal/global_route_post.tcl

# FINISH
export POST_FINAL_REPORT_TCL  = $(PROJECT_ROOT)/flow/common/final_timing.tcl

# ECO
# Slack kept in hand by the repair on the routed layout, in ps, as in the partition.
export ECO_SETUP_MARGIN = 2
export ECO_HOLD_MARGIN  = 2
