set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# CHAINS OF EACH CLOCK DOMAIN
set plan [dict create \
  txcal_chan [dict create clk {0 1 2 3}] \
  txcal      [dict create clk {0 1} obs_clk {2} pclk {3}]]
if { ![dict exists $plan $level] } { utl::error FLW 980 "scan stitch: no chain plan for $level" }
set domain_chains [dict get $plan $level]

# Port that clocks a flop, back through buffers, inverters and clock gates. A falling edge,
# from the flop or an odd number of inverters, gives a domain of its own.
proc clock_domain { inst } {
  set falling [string match SDFL* [[$inst getMaster] getName]]
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set ports [$net getBTerms]
    if { [llength $ports] } {
      set name [[lindex $ports 0] getName]
      return [expr { $falling ? "$name falling" : $name }]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "NULL" } { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$cell findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master] } {
      if { [string match *INV* $master] } { set falling [expr { !$falling }] }
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Centre of a pin or an instance in microns, as {x y}.
proc centre { box dbu } {
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
}

# PLACEMENT FOR THE ORDER
# The floorplan places every pin, so the flow skips its placement without pins, and after that
# step the cells have no location yet. A placement is then run here only to order the chains, and
# the flow's own global placement starts afresh with the chain nets in the netlist.
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } { lappend flops $inst }
}
if { [llength $flops] == 0 } { utl::error FLW 981 "scan stitch: no scan flops in $level" }
set unplaced 0
foreach inst $flops {
  if { ![$inst isPlaced] } { incr unplaced }
}
if { $unplaced > [llength $flops] / 2 } {
  utl::info FLW 982 "scan stitch: $unplaced of [llength $flops] scan flops unplaced, placing without pins first"
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# DOMAIN OF EACH FLOP
set by_domain [dict create]
set unknown {}
foreach inst $flops {
  set domain [clock_domain $inst]
  if { ![dict exists $domain_chains $domain] } {
    lappend unknown "[$inst getName] ($domain)"
    continue
  }
  dict lappend by_domain $domain $inst
}
if { [llength $unknown] } {
  utl::error FLW 983 "scan stitch: [llength $unknown] scan flops on no planned clock, such as [lrange $unknown 0 4]"
}

# PIN EDGE
# Chains are cut across the edge that holds the scan pins, and each one runs away from that edge
# and back in an even number of bands, so both of its ends lie near its pins.
set die [$block getDieArea]
lassign [centre [[$block findBTerm {scan_in[0]}] getBBox] $dbu] pin_x pin_y
set edges [dict create \
  south [expr { $pin_y - [$die yMin] / double($dbu) }] \
  north [expr { [$die yMax] / double($dbu) - $pin_y }] \
  west  [expr { $pin_x - [$die xMin] / double($dbu) }] \
  east  [expr { [$die xMax] / double($dbu) - $pin_x }]]
set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]

# Position along the pin edge and away from it, as {u v} in microns.
proc edge_coordinates { x y edge } {
  switch $edge {
    south { list $x $y }
    north { list $x [expr { -$y }] }
    west  { list $y $x }
    east  { list $y [expr { -$x }] }
  }
}

# Manhattan distance of two points {u v}.
proc gap { from to } {
  expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }
}

# SERPENTINE ORDER
# Each chain takes an equal share of its domain's flops, sliced along the pin edge. Its band width
# sqrt(3 / density) evens out the steps along and across a band.
set chains [dict create]
dict for { domain members } $by_domain {
  set placed {}
  foreach inst $members {
    lassign [centre [$inst getBBox] $dbu] x y
    lappend placed [concat [edge_coordinates $x $y $edge] $inst]
  }
  set placed [lsort -real -index 0 $placed]

  set ports {}
  foreach chain [dict get $domain_chains $domain] {
    lassign [centre [[$block findBTerm "scan_in\[$chain\]"] getBBox] $dbu] x y
    lappend ports [list [lindex [edge_coordinates $x $y $edge] 0] $chain]
  }
  set ports [lsort -real -index 0 $ports]

  set count [llength $ports]
  set total [llength $placed]
  set start 0
  for { set slice 0 } { $slice < $count } { incr slice } {
    set end [expr { ($slice + 1) * $total / $count }]
    set group [lrange $placed $start [expr { $end - 1 }]]
    set start $end
    set chain [lindex $ports $slice 1]

    set u_low [lindex $group 0 0]
    set u_high [lindex $group end 0]
    set v_values [lsort -real [lmap member $group { lindex $member 1 }]]
    set width [expr { max($u_high - $u_low, 0.01) }]
    set depth [expr { max([lindex $v_values end] - [lindex $v_values 0], 0.01) }]
    set band [expr { sqrt(3.0 * $width * $depth / [llength $group]) }]
    set bands [expr { 2 * max(1, round($width / $band / 2.0)) }]

    set keyed {}
    set stage {}
    set where [dict create]
    foreach member $group {
      lassign $member u v inst
      dict set where $inst [list $u $v]
      if { [$inst isDoNotTouch] } {
        lappend stage $member
        continue
      }
      set index [expr { min($bands - 1, int(($u - $u_low) / $width * $bands)) }]
      lappend keyed [list $index [expr { $index % 2 ? -$v : $v }] $inst]
    }
    set order [lmap member [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $member 2 }]

    # The chain runs from whichever end leaves the shorter wires to its two pins.
    set pins {}
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      lassign [centre [[$block findBTerm $port] getBBox] $dbu] x y
      lappend pins [edge_coordinates $x $y $edge]
    }
    if { [llength $order] } {
      set first [dict get $where [lindex $order 0]]
      set last [dict get $where [lindex $order end]]
      if { [gap [lindex $pins 0] $last] + [gap $first [lindex $pins 1]] <
           [gap [lindex $pins 0] $first] + [gap $last [lindex $pins 1]] } {
        set order [lreverse $order]
      }
    }

    # LANE OUTPUT STAGE
    # A stage flop's output also drives the next scan input, and a long wire there delays that lane
    # bit against the others. The stage flops therefore follow one another along their row, and each
    # run goes in ahead of the flop nearest to its last member, from whichever end adds less wire.
    set runs {}
    set run {}
    foreach member [lsort -real -index 0 $stage] {
      if { [llength $run] && [gap [dict get $where [lindex $run end]] [lrange $member 0 1]] > 10.0 } {
        lappend runs $run
        set run {}
      }
      lappend run [lindex $member 2]
    }
    if { [llength $run] } { lappend runs $run }
    foreach run $runs {
      if { [llength $order] < 2 } {
        set order [concat $order $run]
        continue
      }
      set best {}
      foreach candidate [list $run [lreverse $run]] {
        set first [dict get $where [lindex $candidate 0]]
        set last [dict get $where [lindex $candidate end]]
        for { set position 1 } { $position < [llength $order] } { incr position } {
          set before [dict get $where [lindex $order [expr { $position - 1 }]]]
          set after [dict get $where [lindex $order $position]]
          set added [expr { 100.0 * [gap $last $after] + [gap $before $first] - [gap $before $after] }]
          if { $best eq "" || $added < [lindex $best 0] } { set best [list $added $position $candidate] }
        }
      }
      lassign $best added position candidate
      set order [linsert $order $position {*}$candidate]
    }

    # A synchronizer's first stage may not end a chain, so the last other flop is moved behind it.
    for { set last [expr { [llength $order] - 1 }] } { $last >= 0 } { incr last -1 } {
      if { ![regexp {(^|\.)meta(\$|$)} [[lindex $order $last] getName]] } { break }
    }
    if { $last < 0 } { utl::error FLW 984 "scan stitch: chain $chain holds only synchronizer first stages" }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    dict set chains $chain [dict create domain $domain order $order]
  }
}

# DONT_TOUCH LIFTED WHILE STITCHING
# The lane output stage flops and their outputs are dont_touch, which odb enforces on every
# connection. It is lifted for the stitch and set again below.
set held {}
foreach inst $flops {
  foreach object [list $inst [[$inst findITerm SI] getNet] [[$inst findITerm QN] getNet]] {
    if { $object ne "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}

# Removes NET and its tie cell once nothing else is on it.
proc drop_tie { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1 } { return }
  set driver [lindex [$net getITerms] 0]
  if { ![regexp {^TIE} [[[$driver getInst] getMaster] getName]] } { return }
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
}

# A scan output port gets a buffer of its own beside the port, as every switching port has.
proc buffer_port { port net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $master ${name}_buf]
  set port_net [odb::dbNet_create $block ${name}_port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# SCAN OUTPUT OF A LANE STAGE REGISTER
# A lane output stage register's output net is dont_touch, so hold repair can't pad a scan path
# that starts on it: one such path into a neighbouring chain missed hold by 5.5 ps at FF. The next
# scan input hangs on a buffer instead, whose output net repair may pad: the forwarded clock's
# register lends the buffer of its toggle logic, each other stage register gets one of its own.
# Every stage register then drives its inverter and one buffer.
set ::scan_hold_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::scan_holds 0
proc stage_scan_source { inst qn_net } {
  set block [ord::get_db_block]
  foreach iterm [$qn_net getITerms] {
    if { [string match txstage_feedback_buf_* [[$iterm getInst] getName]] } {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set index [incr ::scan_holds]
  set buffer [odb::dbInst_create $block $::scan_hold_cell "scan_stage_buf_$index"]
  set net [odb::dbNet_create $block "scan_stage_$index"]
  [$buffer findITerm A] connect $qn_net
  [$buffer findITerm Y] connect $net
  set location [$inst getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  return $net
}

# STITCH
foreach chain [lsort -integer [dict keys $chains]] {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $previous
  }
  foreach inst [dict get $chains $chain order] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $previous
    }
    if { [lsearch -exact $held $previous] >= 0 } { set previous [stage_scan_source $inst $previous] }
  }

  # The RTL ties the scan output low; the tie cell goes once the last flop drives the port.
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port_out getNet]
  $port_out disconnect
  drop_tie $tied
  buffer_port $port_out $previous
}

# What drives NET once buffers are passed: an input port or an instance pin.
proc source_of { net } {
  while { $net ne "NULL" } {
    foreach port [$net getBTerms] {
      if { [$port getIoType] eq "INPUT" } { return $port }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "NULL" } { return NULL }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } { return $driver }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# PARTITION CHAINS
# Chain i of partition c runs from scan_in[4 + 4c + i] to scan_out[4 + 4c + i]. Synthesis
# normally passes these through already; any other connection is replaced.
set partitions {}
set rewired 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [$inst findITerm {scan_in[0]}] eq "NULL" } { continue }
  if { ![regexp {u_chan([0-9]+)$} [$inst getName] -> partition] } {
    utl::error FLW 985 "scan stitch: partition [$inst getName] has no number"
  }
  lappend partitions [list $partition $inst]
  for { set chain 0 } { $chain < 4 } { incr chain } {
    set top_chain [expr { 4 + 4 * $partition + $chain }]

    set pin [$inst findITerm "scan_in\[$chain\]"]
    set port [$block findBTerm "scan_in\[$top_chain\]"]
    set net [$port getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_in\[$top_chain\]"]
      $port connect $net
    }
    if { [source_of [$pin getNet]] ne $port } {
      $pin disconnect
      $pin connect $net
      incr rewired
    }

    set pin [$inst findITerm "scan_out\[$chain\]"]
    set port [$block findBTerm "scan_out\[$top_chain\]"]
    set net [$pin getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
      $pin connect $net
    }
    if { [source_of [$port getNet]] ne $pin } {
      set tied [$port getNet]
      $port disconnect
      drop_tie $tied
      buffer_port $port $net
      incr rewired
    }
  }
}
if { [llength $partitions] } {
  utl::info FLW 986 "scan stitch: [llength $partitions] partitions on scan_in/scan_out\[4+\], $rewired pins rewired"
}

# CHECK
# Every chain is walked back from its scan output to its scan input, one domain throughout.
set visited [dict create]
foreach chain [lsort -integer [dict keys $chains]] {
  set domain [dict get $chains $chain domain]
  set source [$block findBTerm "scan_in\[$chain\]"]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set walked {}
  while { $net eq "NULL" || [lsearch -exact [$net getBTerms] $source] < 0 } {
    if { $net eq "NULL" } { utl::error FLW 987 "scan stitch: chain $chain has an open scan input" }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    # through the buffer behind a lane stage register
    if { $driver ne "NULL" && [regexp {^(scan_stage_buf_|txstage_feedback_buf_)} [[$driver getInst] getName]] } {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver NULL
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } { set driver $iterm }
      }
    }
    if { $driver eq "NULL" || [[$driver getMTerm] getName] ne "QN" } {
      utl::error FLW 987 "scan stitch: chain $chain breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    if { [dict exists $visited $inst] } { utl::error FLW 987 "scan stitch: [$inst getName] is on two chains" }
    if { [clock_domain $inst] ne $domain } {
      utl::error FLW 988 "scan stitch: chain $chain on $domain holds [$inst getName] on [clock_domain $inst]"
    }
    dict set visited $inst $chain
    lappend walked $inst
    set net [[$inst findITerm SI] getNet]
  }
  set walked [lreverse $walked]
  utl::info FLW 989 [format "scan chain %2d on %-7s %5d flops, %s to %s" $chain $domain [llength $walked] \
    [[lindex $walked 0] getName] [[lindex $walked end] getName]]
  dict set chains $chain order $walked
}
set loose {}
foreach inst $flops {
  if { ![dict exists $visited $inst] } { lappend loose [$inst getName] }
}
if { [llength $loose] } {
  utl::error FLW 987 "scan stitch: [llength $loose] scan flops on no chain, such as [lrange $loose 0 4]"
}

foreach object $held { $object setDoNotTouch 1 }

# The port buffers need their supply pins joined, which the stock flow does only at the end.
global_connect

# CHAIN LIST
# One line a flop, from scan input to scan output: chain, instance. The top appends its
# partitions' chains under their top-level numbers.
set list_file [open $::env(LEVEL_BUILD)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  foreach inst [dict get $chains $chain order] { puts $list_file "$chain [$inst getName]" }
}
if { [llength $partitions] } {
  set partition_list $::env(LEVEL_BUILD)/../txcal_chan/scan_chains.txt
  if { ![file exists $partition_list] } {
    utl::error FLW 990 "scan stitch: $partition_list is missing, so the partitions' chains are unknown"
  }
  set partition_in [open $partition_list]
  set partition_lines [split [string trim [read $partition_in]] \n]
  close $partition_in
  foreach entry [lsort -integer -index 0 $partitions] {
    lassign $entry partition inst
    foreach line $partition_lines {
      set chain [lindex $line 0]
      puts $list_file "[expr { 4 + 4 * $partition + $chain }] [$inst getName]/[string range $line [string length "$chain "] end]"
    }
  }
}
close $list_file
