# Places PINS in the given order along one edge, centred on CENTRE with PITCH between them.
# Edges are bottom, top, left and right; positions snap to the layer's track grid.
proc place_pin_row { pins edge layer centre pitch } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if { $edge in {top bottom} } {
    set track_start [expr { [lindex [$grid getGridPatternX 0] 0] / double($dbu) }]
    set track_step [expr { [lindex [$grid getGridPatternX 0] 2] / double($dbu) }]
    set y [expr { $edge eq "top" ? [$die yMax] / double($dbu) : [$die yMin] / double($dbu) }]
  } else {
    set track_start [expr { [lindex [$grid getGridPatternY 0] 0] / double($dbu) }]
    set track_step [expr { [lindex [$grid getGridPatternY 0] 2] / double($dbu) }]
    set x [expr { $edge eq "right" ? [$die xMax] / double($dbu) : [$die xMin] / double($dbu) }]
  }
  set pitch [expr { max(1, round($pitch / $track_step)) * $track_step }]
  set first [expr { $centre - ([llength $pins] - 1) * $pitch / 2.0 }]
  set first [expr { $track_start + round(($first - $track_start) / $track_step) * $track_step }]
  set position $first
  foreach pin $pins {
    if { $edge in {top bottom} } {
      place_pin -pin_name $pin -layer $layer -location [list $position $y] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $x $position] -force_to_die_boundary
    }
    set position [expr { $position + $pitch }]
  }
  return [list $first [expr { $position - $pitch }]]
}

# Bus bits in index order, lowest first.
proc bus_bits { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } { lappend bits "$name\[$i\]" }
  return $bits
}

# One lane's north group, west to east: the low data half, the forwarded clock, the high half and
# the slot marker. PREFIX is the lane's port name, tx0 in the partition or tx5 at the top.
proc lane_group { prefix } {
  set data [bus_bits ${prefix}_data 32]
  return [concat [lrange $data 0 15] ${prefix}_clk [lrange $data 16 31] ${prefix}_slot]
}
