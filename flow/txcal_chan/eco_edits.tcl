# HOLD PADS
# Flat timing at FF reads these Farrow sum registers 7.7, 1.8 and under 1 ps short of hold in every
# partition: launch and capture leave the tree on separate branches, and the top's clock into the
# partition pin adds the few ps that the partition's own timing does not show. The configuration
# write register misses hold by 0.2 ps at the partition's sign-off, a path from an input port that
# the routed repair leaves. One buffer in front of each D pin covers them.
set hold_pads {
  {g_lane[1].u_lane.u_farrow.g_rail[0].b3_f3[1]$_DFF_P_}
  {g_lane[1].u_lane.u_farrow.g_rail[0].b3_f3[2]$_DFF_P_}
  {g_lane[1].u_lane.u_farrow.g_rail[0].b3_f3[3]$_DFF_P_}
  {cfg_write_q$_DFF_P_}
}

# RESIZES
# The NCO quadrant register drives 20 loads, and the path from it through the sine's carry chain
# misses setup by 0.8 ps in one partition at the top's clock arrival. A stronger flop of the same
# kind takes the load.
set resizes {
  {g_lane[0].u_lane.u_nco.quadrant_n5[1]$_DFF_P_} SDFHx4_ASAP7_75t_L
}

proc eco_cell { name } {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if { [llength $cell] != 1 } {
    error "eco_edits: no cell $name"
  }
  return $cell
}

global_route -start_incremental
set pad 0
foreach name $hold_pads {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins -of_objects [eco_cell $name] -filter "direction == input && name == D"] \
    -buffer_name eco_hold_pad_$pad -net_name eco_hold_pad_net_$pad
  incr pad
}
foreach {name master} $resizes {
  replace_cell [eco_cell $name] $master
}
detailed_placement
global_route -end_incremental
detailed_route {*}$route_args
