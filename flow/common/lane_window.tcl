# LANE WINDOW OUT OF REPAIR
# Before the clock tree the forwarded clocks have no latency, so at either level each lane bit
# reads its clock-to-output as a miss of about -85 ps. At the top a lane bit and its clock also
# reach the pins as two arcs of the partition's view with no clock point in common, so the window
# still reads about -18 ps after the tree. Nothing on these paths can be changed by repair: the
# lane stage, the dont_touch port buffers and the clock tree. Left in, the lane ports are repair's
# worst endpoints, and each round sizes the whole level for them (16,910 cells, 13,745 to another
# threshold voltage, in the top's clock tree stage of release 1.1.1). Repair therefore sees the
# window 200 ps wider on each side, and the SDC is read again after it.

proc lane_window_widen {} {
  foreach clock [get_clocks tx*_clk] {
    set lane [regsub {_clk$} [get_name $clock] {}]
    set outputs [get_ports "${lane}_data* ${lane}_slot"]
    set_output_delay -clock $clock -max -240 $outputs
    set_output_delay -clock $clock -min 240 $outputs
    set_output_delay -clock $clock -clock_fall -add_delay -max -240 $outputs
    set_output_delay -clock $clock -clock_fall -add_delay -min 240 $outputs
  }
}

proc lane_window_restore { tree_built } {
  set ::clock_tree_built $tree_built
  read_sdc $::env(LEVEL_BUILD)/func.sdc
  if { $tree_built } {
    set_propagated_clock [all_clocks]
  }
}
