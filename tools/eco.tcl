source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $::env(LEVEL_BUILD)/timing_eco.txt

# EXTRACTION
# The platform's RC settings give the cut resistances that its extraction rules leave out, in
# kohm; extraction takes them from the technology's cut layers, in ohm.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
extract_parasitics -for_timing {*}$extract_args

set out [open $report w]
puts $out "before the ECO, extracted, both corners"
puts $out "setup [format %.2f [sta::worst_slack -max]] ps"
puts $out "hold [format %.2f [sta::worst_slack -min]] ps"
close $out

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR ON THE ROUTED LAYOUT
# Setup and hold at SS and FF together, each round routed and extracted again and taken back if it
# made timing worse. The hold margin covers the few tenths of a ps by which the flow's extraction
# and the sign-off's differ.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set route_args [list -droute_end_iter 64 -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
if { [info exists ::env(LANE_WINDOW_TCL)] } {
  source $::env(LANE_WINDOW_TCL)
  lane_window_widen
}
repair_routed_timing -rounds 3 -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args $extract_args -route_args $route_args -skip_layers
if { [info exists ::env(LANE_WINDOW_TCL)] } {
  lane_window_restore 1
}
if { [info exists ::env(ECO_EDITS_TCL)] } {
  source $::env(ECO_EDITS_TCL)
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set faults [check_wiring]

# RECORD
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isFiller] } { continue }
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    incr changed
  }
}
extract_parasitics -for_timing {*}$extract_args
set out [open $report a]
puts $out "after the ECO, extracted, both corners"
puts $out "setup [format %.2f [sta::worst_slack -max]] ps"
puts $out "hold [format %.2f [sta::worst_slack -min]] ps"
puts $out "cells added $added"
puts $out "cells resized or moved $changed"
puts $out "wiring faults $faults"
close $out

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
