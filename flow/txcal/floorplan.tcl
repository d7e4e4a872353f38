# LAYOUT TOOL SETTINGS, kept in the database for every later step
source $::env(PROJECT_ROOT)/tools/layout_settings.tcl

# PORT BUFFERS OF THE LANES
source $::env(PROJECT_ROOT)/flow/txcal/port_buffers.tcl

# SCAN FLOPS
source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# SLVT SHARE AFTER THE FLOORPLAN REPAIR
source $::env(PROJECT_ROOT)/flow/common/slvt_cap.tcl
