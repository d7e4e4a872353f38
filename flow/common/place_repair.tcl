# SETUP REPAIR AFTER GLOBAL PLACEMENT
# The stock placement stage repairs only slew and capacitance. The core clock's worst stages miss
# by their placed wires alone, so setup is repaired here, on placement parasitics, before the
# cells are legalized. The lane output stage is dont_touch and stays as built. The stock step does
# not apply the dont-use list, so it is applied here first.
set_dont_use $::env(DONT_USE_CELLS)
if { [info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS) } {
  source $::env(PROJECT_ROOT)/flow/common/port_buffers_at_pins.tcl
  estimate_parasitics -placement
  repair_design_helper
}
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/common/lane_window.tcl
lane_window_widen
repair_timing -setup -skip_pin_swap -max_passes 10 -verbose
source $::env(PROJECT_ROOT)/flow/common/slvt_cap.tcl
lane_window_restore 0

source $::env(PROJECT_ROOT)/flow/common/region_members.tcl
