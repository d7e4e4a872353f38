# PINS
source $::env(PROJECT_ROOT)/flow/txcal_chan/io.tcl

# SCAN FLOPS AND LANE OUTPUT STAGE
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/common/lane_stage.tcl

# SLVT SHARE AFTER THE FLOORPLAN REPAIR
source $::env(PROJECT_ROOT)/flow/common/slvt_cap.tcl

# LANE COLUMNS
source $::env(PROJECT_ROOT)/flow/txcal_chan/lanes.tcl
