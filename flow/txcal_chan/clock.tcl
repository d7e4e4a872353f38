set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell [$db findMaster BUFx12f_ASAP7_75t_L]
set lane_cell [$db findMaster BUFx16f_ASAP7_75t_L]

proc place_near { inst x y } {
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
}

# CLOCK TRUNK
# From the clock pin in the middle of the south edge a line of buffers runs north to the centre
# of the core, and the tree is built from there. Every former load of the port's net moves to
# the trunk's last net.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set trunk_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set trunk_top [expr { ([$core yMin] + [$core yMax]) / 2 }]

# The lane output registers are dont_touch, which also bars moving their pins, so the mark is
# lifted while they move and set again.
proc move_pin { iterm net } {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

set loads [$port_net getITerms]

set stages 3
set upstream $port_net
for { set stage 0 } { $stage < $stages } { incr stage } {
  set buffer [odb::dbInst_create $block $trunk_cell clk_trunk_buf_$stage]
  set y [expr { [$core yMin] + ($trunk_top - [$core yMin]) * $stage / double($stages - 1) }]
  place_near $buffer [expr { $trunk_x - [$trunk_cell getWidth] / 2 }] $y
  [$buffer findITerm A] connect $upstream
  set upstream [odb::dbNet_create $block clk_trunk_$stage]
  [$buffer findITerm Y] connect $upstream
  $buffer setDoNotTouch 1
}
set tap_net $upstream
foreach iterm $loads { move_pin $iterm $tap_net }

# LANE FINAL BUFFERS
# The data, slot and divider registers of each lane hang on one buffer, placed among them, so
# that their clocks share every stage up to that buffer. The buffer's net is held, or the builder
# may put leaf buffers below it, which splits the shared path and costs the lane window its
# common-path credit.
set lane_flops {}
foreach inst [$block getInsts] {
  if { ![regexp {^txstage_buf_tx([0-9]+)} [$inst getName] -> lane] } { continue }
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
  }
  if { [string match INV* [[$driver getMaster] getName]] } {
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
  }
  dict lappend lane_flops $lane $driver
}
dict for {lane flops} $lane_flops {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    set box [$flop getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [$box yMin]
  }
  set count [llength $flops]
  set buffer [odb::dbInst_create $block $lane_cell clk_lane_buf_$lane]
  place_near $buffer [expr { $sum_x / $count }] [expr { $sum_y / $count - 2 * [$lane_cell getHeight] }]
  set lane_net [odb::dbNet_create $block clk_lane$lane]
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $lane_net
  foreach flop $flops { move_pin [$flop findITerm CLK] $lane_net }
  $buffer setDoNotTouch 1
  $lane_net setDoNotTouch 1
  utl::info FLW 920 "clock: lane $lane final buffer drives $count registers"
}

# CLOCK GATES BY TILE
# A gate whose registers are not in one leaf's reach gets a subtree of its own below it. A
# delay-line bank's gate has 1,320 registers, two levels deeper than a leaf, and a settings gate
# of 20 registers spans up to 147 um of the core's height; the builder then makes the rest of
# the tree later to match both. Such a gate is copied once for each 15 um tile of its registers,
# at most 24 registers a copy, as the builder's clusters are, so that each copy stands beside its
# registers where a leaf buffer would. Each copy is sized for its load, as a leaf buffer is.
set gate_tile [expr { 15 * $dbu }]
set gate_most 24

proc gate_master { count } {
  set db [ord::get_db]
  if { $count <= 6 } { return [$db findMaster ICGx2_ASAP7_75t_L] }
  if { $count <= 14 } { return [$db findMaster ICGx3_ASAP7_75t_L] }
  return [$db findMaster ICGx5_ASAP7_75t_L]
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } { lappend gates $inst }
}

set copies 0
set copied 0
foreach gate $gates {
  set pins {}
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    lappend pins $iterm
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $pins] <= $gate_most && $width <= $gate_tile && $height <= $gate_tile } { continue }
  incr copied

  # Registers by tile, then in runs of at most gate_most in each tile
  set tiles [dict create]
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend tiles "[expr { $x / $gate_tile }] [expr { $y / $gate_tile }]" $iterm
  }
  set groups {}
  dict for {tile members} $tiles {
    set members [lsort -command {apply {{a b} {
      expr { [lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1] }
    }}} $members]
    set count [expr { int(ceil([llength $members] / double($gate_most))) }]
    set size [expr { int(ceil([llength $members] / double($count))) }]
    for { set first 0 } { $first < [llength $members] } { incr first $size } {
      lappend groups [lrange $members $first [expr { $first + $size - 1 }]]
    }
  }

  # One copy for each group but the last, which stays on the gate itself
  foreach group [lrange $groups 0 end-1] {
    set name [$gate getName]_copy_$copies
    set copy [odb::dbInst_create $block [gate_master [llength $group]] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    foreach term {CLK ENA SE} { [$copy findITerm $term] connect [[$gate findITerm $term] getNet] }
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      move_pin $iterm $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    place_near $copy [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    incr copies
  }
  set last [lindex $groups end]
  set sum_x 0
  set sum_y 0
  foreach iterm $last {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $gate swapMaster [gate_master [llength $last]]
  place_near $gate [expr { $sum_x / [llength $last] }] [expr { $sum_y / [llength $last] }]
}
detailed_placement
utl::info FLW 924 "clock: $copied of [llength $gates] clock gates reach beyond one tile, $copies copies added"

# TREE
# The builder starts below the dont_touch trunk and balances the branches behind the clock gates
# against the rest. The lane buffers are leaves of the tree. Non-default rules are given to every
# clock net after the tree, so the builder adds none. The builder aims at 50 ps of slew at the
# slow corner, because its own aim left 14 clock pins just over the 60 ps limit at typical. That
# aim alone did not bound the leaves: one tree had clusters of up to 64 registers, whose wires
# took 4,492 clock pins to 76 ps at typical. Clusters of at most 24 registers within 15 um keep
# the leaf wires short: with the count alone, one leaf of 22 registers of a column of the delay
# line, behind a BUFx4, left 7 to 18 clock pins at 60.2 to 60.9 ps at typical, with 75 ps or
# 65 ps at the registers asked at the slow corner. Leaves are BUFx8 at least: BUFx4 leaves of
# 23 registers took 54 ps at the slow corner, against 33 to 47 ps for BUFx8 leaves, and left the
# registers 65 ps apart after routing.
set ::env(CTS_ARGS) [list -apply_ndr none -max_skew 30 -max_slew 50 -max_sink_slew 65 \
  -sink_clustering_size 24 -sink_clustering_max_diameter 15 \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L]
utl::info FLW 921 "clock: trunk of $stages buffers to ([expr { $trunk_x / double($dbu) }], [expr { $trunk_top / double($dbu) }])"
