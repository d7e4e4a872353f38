set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell [$db findMaster BUFx16f_ASAP7_75t_L]
set trunk_step 100.0                           ;# um between trunk buffers, at most

# New dont_touch buffer meant to be centred on (x, y) in um, driving a new net of its own name
proc clock_buffer { name master input x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master ${name}_buf]
  $buffer setLocation [expr { round($x * $dbu) - [$master getWidth] / 2 }] \
    [expr { round($y * $dbu) - [$master getHeight] / 2 }]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
  return $output
}

proc pin_centre { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# LOADS OF THE CLOCK PORT
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set partition_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isOutputSignal] } { continue }
  if { [[[$iterm getInst] getMaster] getName] eq "txcal_chan" } {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if { [llength $partition_pins] != 4 } { utl::error FLW 931 "clk reaches [llength $partition_pins] partition pins, expected 4" }
set partition_pins [lsort -command {apply {{a b} {
  expr { [lindex [pin_centre $a] 0] < [lindex [pin_centre $b] 0] ? -1 : 1 }
}}} $partition_pins]

# FLOORPLAN FIGURES
# The trunk runs midway between the top edge of the south band's macros and the partitions'
# south edge. The H-tree's last buffers sit in the rows just below the partitions' keep-out.
set band_top 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] ne "txcal_chan" } {
    set band_top [expr { max($band_top, [[$inst getBBox] yMax]) }]
  }
}
if { $band_top == 0 } { utl::error FLW 942 "no SRAM macro found below the partitions" }
set partition_bottom [[[[lindex $partition_pins 0] getInst] getBBox] yMin]
set trunk_y [expr { ($band_top + $partition_bottom) / 2.0 / $dbu }]
set leaf_y [expr { $partition_bottom / double($dbu) - 2.7 }]
set htree_y [expr { ($trunk_y + $leaf_y) / 2.0 }]
set leaf_x {}
foreach iterm $partition_pins { lappend leaf_x [lindex [pin_centre $iterm] 0] }
set middle_x [expr { ([lindex $leaf_x 1] + [lindex $leaf_x 2]) / 2.0 }]
set west_x [expr { ([lindex $leaf_x 0] + [lindex $leaf_x 1]) / 2.0 }]
set east_x [expr { ([lindex $leaf_x 2] + [lindex $leaf_x 3]) / 2.0 }]

# CLOCK TRUNK
# Evenly spaced buffers from the port up the west edge to the trunk row, then east along it to
# the middle of the partition row, where the last trunk net ends.
lassign [pin_centre [lindex [$clock_port getBPins] 0]] port_x port_y
set rise [expr { $trunk_y - $port_y }]
set length [expr { $rise + $middle_x - $port_x }]
set stages [expr { int(ceil($length / $trunk_step)) }]
set step [expr { $length / $stages }]
set upstream $port_net
for { set stage 0 } { $stage < $stages } { incr stage } {
  set distance [expr { $stage * $step }]
  if { $distance <= $rise } {
    set x $port_x
    set y [expr { $port_y + $distance }]
  } else {
    set x [expr { $port_x + $distance - $rise }]
    set y $trunk_y
  }
  set upstream [clock_buffer clk_trunk_$stage $trunk_cell $upstream $x $y]
}
set trunk_end $upstream

# H-TREE
# One root in the middle, a buffer at each quarter point and one beside each partition's clock
# pin, mirrored about the middle so that the four branches have the same length.
set htree [clock_buffer clk_htree $trunk_cell $trunk_end $middle_x $htree_y]
set quarters [list \
  [clock_buffer clk_htree_west $trunk_cell $htree $west_x $htree_y] \
  [clock_buffer clk_htree_east $trunk_cell $htree $east_x $htree_y]]
set htree_nets [list $htree {*}$quarters]
foreach iterm $partition_pins x $leaf_x index {0 1 2 3} {
  set quarter [lindex $quarters [expr { $index / 2 }]]
  set name clk_htree_[[$iterm getInst] getName]
  set leaf [clock_buffer $name $trunk_cell $quarter $x $leaf_y]
  $iterm disconnect
  $iterm connect $leaf
  lappend htree_nets $leaf
}

# BRANCH OF THE TOP'S OWN REGISTERS
# Its root takes the trunk's end beside the H-tree root. The tree builder balances everything
# below the tap net, clock gates included, and the delay that lines it up with the partitions
# goes ahead of this root after the tree.
set tap [clock_buffer clk_top $trunk_cell $trunk_end $middle_x $trunk_y]
foreach iterm $register_pins {
  $iterm disconnect
  $iterm connect $tap
}

set fixed_nets [list $port_net]
for { set stage 0 } { $stage < $stages } { incr stage } { lappend fixed_nets [$block findNet clk_trunk_$stage] }
lappend fixed_nets {*}$htree_nets
foreach net $fixed_nets { $net setDoNotTouch 1 }
set buffers [lmap net [concat [lrange $fixed_nets 1 end] [list $tap]] { $block findInst [$net getName]_buf }]

# PLACEMENT
# The band under the partitions is full, and the legalizer moved the H-tree's buffers up to
# 9 um off their marks, which breaks the symmetry. Each buffer therefore takes the free site
# nearest its mark and is set FIRM, so that the legalizer moves the logic instead.
set taken {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED} } { lappend taken [$inst getBBox] }
}
foreach buffer $buffers {
  set master [$buffer getMaster]
  set width [$master getWidth]
  lassign [$buffer getLocation] want_x want_y
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] - [$box xMin] < $width } { continue }
    set x [expr { max([$box xMin], min($want_x, [$box xMax] - $width)) }]
    set cost [expr { abs([$box yMin] - $want_y) + abs($x - $want_x) }]
    if { $best eq "" || $cost < [lindex $best 0] } { set best [list $cost $row] }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set bottom [$box yMin]
  set home [expr { [$box xMin] + round(($want_x - [$box xMin]) / double($site)) * $site }]
  set left ""
  for { set shift 0 } { $shift < 400 && $left eq "" } { incr shift } {
    foreach x [list [expr { $home + $shift * $site }] [expr { $home - $shift * $site }]] {
      if { $x < [$box xMin] || $x + $width > [$box xMax] } { continue }
      set clear 1
      foreach other $taken {
        if { $x < [$other xMax] && $x + $width > [$other xMin] && $bottom < [$other yMax] && $bottom + [$master getHeight] > [$other yMin] } {
          set clear 0
          break
        }
      }
      if { $clear } {
        set left $x
        break
      }
    }
  }
  if { $left eq "" } { utl::error FLW 934 "no free site near the mark of [$buffer getName]" }
  $buffer setOrient [$row getOrient]
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus FIRM
  lappend taken [$buffer getBBox]
}

# ROUTING LAYERS AND RULE
# Trunk and H-tree go on the top two layers, M7 upright and M6 across, and keep to them in
# global routing, which reads the range from the database. They get the double width and
# spacing of every clock net now, so that the tree and the balance after it see their delay.
set_net_routing -layers M6-M7 [lmap net $fixed_nets { $net getName }]
create_ndr -name CLOCK_TOP_2W2S -width *2 -spacing *2
foreach net $fixed_nets { assign_ndr -ndr CLOCK_TOP_2W2S -net [$net getName] }

# TREE
# The same builder settings as in the partition, leaves bounded too. Without the bound one leaf
# buffer at the south edge drove 35 registers, 25 of them sample input registers, 53 um west and
# 29 um south of its parent; with 98 ps through it those registers were clocked up to 45 ps after
# the mean of the block's port registers. As in the partition, leaves are BUFx8 at least: a BUFx4
# leaf of 18 sample input registers took 65 ps at SS and clocked them 41 ps after that mean. The
# other clock nets get their rule after the tree.
set ::env(CTS_ARGS) [list -apply_ndr none -max_skew 30 -max_slew 50 \
  -sink_clustering_size 24 -sink_clustering_max_diameter 15 \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L]

foreach buffer $buffers {
  set box [$buffer getBBox]
  utl::info FLW 932 [format "clock: %-18s %s at (%.2f, %.2f)" [$buffer getName] [[$buffer getMaster] getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
utl::info FLW 933 [format "clock: trunk of %d buffers %.1f um apart, %d registers and clock gates on the tap" \
  $stages $step [llength $register_pins]]
