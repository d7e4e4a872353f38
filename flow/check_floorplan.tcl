set level $::env(CHECK_LEVEL)
set build $::env(LEVEL_BUILD)
set placed_def [expr { [info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/placed.def" }]
set floorplan_def [expr { [info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : "$build/floorplan.def" }]
set failures 0

proc result { ok text } {
  if { $ok } {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc microns { value } { return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }] }

proc centre_x { box } { return [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] }

proc pin_box { bterm } { return [[lindex [$bterm getBPins] 0] getBBox] }

# Edge of the die that a pin touches: north, south, east, west or none.
proc pin_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set box [pin_box $bterm]
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box xMax] == [$die xMax] } { return east }
  if { [$box xMin] == [$die xMin] } { return west }
  return none
}

# Ports whose names match any of PATTERNS, as bterms.
proc ports { patterns } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } { lappend found $bterm; break }
    }
  }
  return $found
}

proc all_on_edge { patterns edge } {
  set wrong {}
  set found [ports $patterns]
  foreach bterm $found {
    if { [pin_edge $bterm] ne $edge } { lappend wrong [$bterm getName] }
  }
  result [expr { [llength $found] > 0 && [llength $wrong] == 0 }] \
    "[llength $found] pins of $patterns on the $edge edge[expr { [llength $wrong] ? ", not: [lrange $wrong 0 5]" : "" }]"
}

proc all_within { patterns low high text } {
  set wrong {}
  set found [ports $patterns]
  foreach bterm $found {
    set x [centre_x [pin_box $bterm]]
    if { $x < $low || $x > $high } { lappend wrong [$bterm getName] }
  }
  result [expr { [llength $found] > 0 && [llength $wrong] == 0 }] \
    "[llength $found] pins of $patterns $text[expr { [llength $wrong] ? ", not: [lrange $wrong 0 5]" : "" }]"
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
if { $level eq "txcal" } {
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $build/../txcal_chan/abstract/txcal_chan.lef
}

# UTILIZATION AT FLOORPLAN
read_def $floorplan_def
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] ne "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]
if { $level eq "txcal_chan" } {
  result [expr { abs($utilization - 68.0) <= 2.0 }] [format "utilization at floorplan %.1f%% (68 +- 2)" $utilization]
} else {
  puts [format "INFO  utilization at floorplan %.1f%% of the core outside macros" $utilization]
}
odb::dbChip_destroy [[ord::get_db] getChip]

# PLACED LEVEL
read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [microns [$die dx]]
set die_y [microns [$die dy]]
puts [format "INFO  die %.3f x %.3f um" $die_x $die_y]

# ROUTING LAYERS
set config [open $::env(PROJECT_ROOT)/flow/$level/config.mk]
regexp -line {^export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} [read $config] -> top_layer
close $config
set expected [dict get {txcal_chan M6 txcal M7} $level]
result [expr { $top_layer eq $expected }] "flow routes up to $top_layer (the specification's $expected)"
set highest 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { set highest [expr { max($highest, [[$box getTechLayer] getRoutingLevel]) }] }
  }
}
result [expr { $highest <= [string range $expected 1 end] }] "signal pins on M$highest or below"
set supply_layer [dict get {txcal_chan M6 txcal M9} $level]
foreach net {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  result [expr { [lsort -unique $layers] eq $supply_layer }] "$net pins on [lsort -unique $layers] ($supply_layer)"
}

# MACROS AND SUPPLIES
# Every macro is placed and fixed inside the core, and no two overlap.
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
set core [$block getCoreArea]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal [$inst getName]
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getName] >= [$second getName] } { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend illegal "[$first getName] over [$second getName]"
    }
  }
}
result [expr { [llength $illegal] == 0 }] "[llength $macros] macros fixed inside the core without overlap[expr { [llength $illegal] ? ", not: [lrange $illegal 0 3]" : "" }]"

# Every supply pin of every instance is on VDD or VSS.
set open_supplies {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } { continue }
    incr supply_pins
    set net [$iterm getNet]
    set wanted [expr { $type eq "POWER" ? "VDD" : "VSS" }]
    if { $net eq "NULL" || [$net getName] ne $wanted } { lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
result [expr { $supply_pins > 0 && [llength $open_supplies] == 0 }] "$supply_pins supply pins on VDD and VSS[expr { [llength $open_supplies] ? ", not: [lrange $open_supplies 0 3]" : "" }]"

# SCAN FLOPS
set scan 0
set plain {}
set reset_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    incr scan
  } elseif { [regexp {^DFF[HL]Q} $master] } {
    lappend plain [$inst getName]
  } elseif { [regexp {^(DFFASR|ASYNC)} $master] } {
    lappend reset_flops [$inst getName]
  }
}
result [expr { [llength $plain] == 0 }] "$scan scan flops, [llength $plain] flops without scan[expr { [llength $plain] ? ": [lrange $plain 0 5]" : "" }]"
set outside {}
foreach name $reset_flops {
  if { ![string match -nocase *reset_sync* $name] && ![string match -nocase *rst_sync* $name] } { lappend outside $name }
}
result [expr { [llength $outside] == 0 }] "[llength $reset_flops] flops with asynchronous reset, all in reset synchronizers[expr { [llength $outside] ? ", not: [lrange $outside 0 5]" : "" }]"

# Scan enable reaches every scan flop, through buffers and pairs of inverters only.
set reached 0
set inverted 0
set front [list [list [[$block findBTerm scan_en] getNet] 0]]
set tree 0
while { [llength $front] } {
  lassign [lindex $front 0] net parity
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE" } {
      if { $parity } { incr inverted } else { incr reached }
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      incr tree
      lappend front [list [[$inst findITerm Y] getNet] [expr { $parity ^ [string match *INV* $master] }]]
    }
  }
}
result [expr { $reached == $scan && $inverted == 0 }] "scan_en reaches $reached of $scan scan enables through a tree of $tree cells"

# SLVT SHARE
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" } { continue }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } { incr fast }
}
set share [expr { 100.0 * $fast / max($cells, 1) }]
result [expr { $share <= 25.0 }] [format "SLVT share %.1f%% of %d cells (25%% at most)" $share $cells]

# LANE OUTPUT STAGE
set stage_cells {}
foreach bterm [ports {tx*_data* tx*_slot tx*_clk}] {
  set driver [lindex [lmap iterm [[$bterm getNet] getITerms] { expr { [$iterm isOutputSignal] ? [$iterm getInst] : [continue] } }] 0]
  lappend stage_cells [[$driver getMaster] getName]
}
set stage_cell [dict get {txcal_chan BUFx4f_ASAP7_75t_L txcal BUFx6f_ASAP7_75t_L} $level]
result [expr { [llength [lsort -unique $stage_cells]] == 1 && [lindex $stage_cells 0] eq $stage_cell }] \
  "[llength $stage_cells] tx pins driven by [lsort -unique $stage_cells]"

if { $level eq "txcal_chan" } {
  # PARTITION PINS
  set middle [expr { $die_x / 2 }]
  all_on_edge {tx*} north
  all_on_edge {smp* clk rst_n chan_id* cfg_* meas_* scan_* test_mode} south
  all_within {tx0_* smp0_*} 0 $middle "in the west half"
  all_within {tx1_* smp1_*} $middle $die_x "in the east half"
  all_within {clk} [expr { $middle - 1.0 }] [expr { $middle + 1.0 }] "in the middle of the south edge"
  foreach lane {0 1} {
    set positions [lsort -real [lmap bterm [ports "tx${lane}_*"] { centre_x [pin_box $bterm] }]]
    set clock_x [centre_x [pin_box [$block findBTerm tx${lane}_clk]]]
    set position [lsearch -real $positions $clock_x]
    result [expr { abs($position - ([llength $positions] - 1) / 2.0) <= 1 }] "tx${lane}_clk is pin $position of [llength $positions] in its group"
  }
  set west_end [lindex [lsort -real [lmap bterm [ports smp0_*] { centre_x [pin_box $bterm] }]] end]
  set east_start [lindex [lsort -real [lmap bterm [ports smp1_*] { centre_x [pin_box $bterm] }]] 0]
  all_within {cfg_* meas_* rst_n chan_id* scan_* test_mode} $west_end $east_start "between the lane groups"

  # LANE COLUMNS
  foreach lane {0 1} {
    set registers 0
    set outside 0
    foreach inst [$block getInsts] {
      if { ![regexp "^g_lane\\\\?\\\[$lane\\\\?\\\]\\." [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]] } { continue }
      incr registers
      set x [centre_x [$inst getBBox]]
      if { ($lane == 0 && $x > $middle) || ($lane == 1 && $x < $middle) } { incr outside }
    }
    result [expr { $registers > 0 && $outside == 0 }] "lane $lane: $registers registers, $outside outside its half"
  }
} else {
  # TOP FLOORPLAN
  set aspect [expr { $die_x / $die_y }]
  result [expr { $aspect >= 1.5 && $aspect <= 1.7 }] [format "die aspect %.2f (about 1.6)" $aspect]

  set partitions {}
  set srams {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    if { [[$inst getMaster] getName] eq "txcal_chan" } { lappend partitions $inst } else { lappend srams $inst }
  }
  result [expr { [llength $partitions] == 4 && [llength $srams] == 14 }] "[llength $partitions] partitions and [llength $srams] SRAMs"

  # Partitions: a row along the north edge, R0, channels of 12 um at most, a strip of about 8 um above.
  set partitions [lsort -command { apply { { a b } { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $partitions]
  set previous ""
  foreach inst $partitions {
    set box [$inst getBBox]
    result [expr { [$inst getOrient] eq "R0" }] "[$inst getName] in [$inst getOrient] (R0)"
    set strip [expr { $die_y - [microns [$box yMax]] }]
    result [expr { $strip >= 6.0 && $strip <= 10.0 }] [format "[$inst getName]: %.2f um strip to the north edge (about 8)" $strip]
    if { $previous ne "" } {
      set channel [microns [expr { [$box xMin] - [[$previous getBBox] xMax] }]]
      result [expr { $channel > 0 && $channel <= 12.0 }] [format "channel of %.3f um west of [$inst getName] (12 at most)" $channel]
    }
    set previous $inst
  }

  # SRAMs: all mirrored, so that the pin edge of those west of the correlator faces it and that of
  # the register files faces the capture logic at the east edge.
  foreach inst $srams {
    result [expr { [$inst getOrient] eq "MY" }] "[$inst getName] in [$inst getOrient] (MY)"
  }

  # Keep-outs: a hard blockage of at least 1 um round every macro.
  foreach inst [concat $partitions $srams] {
    set box [$inst getBBox]
    set kept 0
    foreach blockage [$block getBlockages] {
      if { [$blockage isSoft] } { continue }
      set area [$blockage getBBox]
      if { [$area xMin] <= [$box xMin] - 1000 && [$area yMin] <= [$box yMin] - 1000 &&
           [$area xMax] >= [$box xMax] + 1000 && [$area yMax] >= [$box yMax] + 1000 } { set kept 1; break }
    }
    result $kept "keep-out round [$inst getName]"
  }

  # TOP PINS
  all_on_edge {tx*} north
  all_on_edge {smp* clk rst_n} south
  all_on_edge {obs_*} east
  all_on_edge {apb_* pclk presetn scan_* test_mode} west
  all_within {clk rst_n} 0 10.0 "at the west end of the south edge"
  foreach inst $partitions {
    regexp {([0-9]+)$} [$inst getName] -> partition
    set box [$inst getBBox]
    set low [microns [$box xMin]]
    set high [microns [$box xMax]]
    foreach lane {0 1} {
      set k [expr { 2 * $partition + $lane }]
      all_within [list tx${k}_* smp${k}_*] $low $high "within the span of [$inst getName]"
    }
  }
}

puts "$failures failed"
exit [expr { $failures ? 1 : 0 }]
