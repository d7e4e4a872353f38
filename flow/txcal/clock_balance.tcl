set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set delay_cell [$db findMaster BUFx2_ASAP7_75t_L]
set trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# PARTITION LATENCY
# Mean late clock arrival at the partition's registers behind its clk pin, at SS with the SDC's
# derates. Arrivals here are taken the same way.
set latency_file $::env(LEVEL_BUILD)/../txcal_chan/abstract/clock_latency.txt
if { ![file exists $latency_file] } { utl::error FLW 935 "missing $latency_file" }
set in [open $latency_file]
set found [regexp -line {^mean_register_latency_ps\s+([0-9.]+)\s*$} [read $in] -> partition_latency]
close $in
if { !$found } { utl::error FLW 935 "no mean_register_latency_ps in $latency_file" }

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late rise arrivals of the pins in ps: min, mean and max
proc arrivals { pins } {
  set values [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
  set sum 0.0
  foreach value $values { set sum [expr { $sum + $value }] }
  return [list [tcl::mathfunc::min {*}$values] [expr { $sum / [llength $values] }] [tcl::mathfunc::max {*}$values]]
}

# Buffer of the given cell put between the driver of a dont_touch buffer and that buffer
proc insert_stage { ahead master name } {
  set block [ord::get_db_block]
  set input [$ahead findITerm A]
  set upstream [$input getNet]
  set stage [odb::dbInst_create $block $master ${name}_buf]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set held [$upstream isDoNotTouch]
  $ahead setDoNotTouch 0
  $upstream setDoNotTouch 0
  $input disconnect
  $input connect $net
  [$stage findITerm A] connect $upstream
  [$stage findITerm Y] connect $net
  assign_ndr -ndr CLOCK_TOP_2W2S -net $name
  $ahead setDoNotTouch 1
  $upstream setDoNotTouch $held
  lassign [$ahead getLocation] x y
  $stage setLocation $x [expr { $y - [$master getHeight] }]
  $stage setPlacementStatus PLACED
  return $stage
}

proc remove_stage { stage } {
  set upstream [[$stage findITerm A] getNet]
  set net [[$stage findITerm Y] getNet]
  set held [$upstream isDoNotTouch]
  $upstream setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $upstream
    $inst setDoNotTouch $inst_held
  }
  $upstream setDoNotTouch $held
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
}

# REGISTER TREE
# Every clock pin below the tap net
set queue [list [$block findNet clk_top]]
set register_pins {}
while { [llength $queue] } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set pin [pin_name $iterm]
    if { [get_property [get_pins $pin] is_register_clock] } {
      lappend register_pins $pin
      continue
    }
    foreach other [[$iterm getInst] getITerms] {
      if { [$other isOutputSignal] && [$other getNet] ne "NULL" } { lappend queue [$other getNet] }
    }
  }
}

# CLOCK WIRES
# Clock nets are measured at the double width and spacing that they are routed with.
assign_ndr -ndr CLOCK_TOP_2W2S -all_clocks
estimate_parasitics -placement

set partition_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "txcal_chan" } { lappend partition_pins [$inst getName]/clk }
}
set partition_pins [lsort $partition_pins]

# Late arrival of the top's registers less the partitions' mean register arrival
proc balance_error { partition_pins register_pins partition_latency } {
  set target [expr { [lindex [arrivals $partition_pins] 1] + $partition_latency }]
  return [expr { [lindex [arrivals $register_pins] 1] - $target }]
}

set error [balance_error $partition_pins $register_pins $partition_latency]
utl::info FLW 937 [format "clock: top registers %+.1f ps from the partitions' mean register arrival before balance" $error]

# BALANCE
# Early registers get delay ahead of their branch root, late ones put it ahead of the H-tree
# root so that all four partitions move together. Stages go in one at a time while each brings
# the error closer to zero, and the last is then sized for the smallest residual.
if { $error < 0 } {
  set ahead [$block findInst clk_top_buf]
  set prefix clk_top_delay
} else {
  set ahead [$block findInst clk_htree_buf]
  set prefix clk_htree_delay
}
set stages {}
while 1 {
  if { [llength $stages] == 40 } { utl::error FLW 938 [format "clock: still %+.1f ps off after 40 delay stages" $error] }
  set stage [insert_stage $ahead $delay_cell ${prefix}_[llength $stages]]
  estimate_parasitics -placement
  set next [balance_error $partition_pins $register_pins $partition_latency]
  if { abs($next) >= abs($error) } {
    remove_stage $stage
    break
  }
  set error $next
  lappend stages $stage
}
if { [llength $stages] } {
  set last [lindex $stages end]
  set best [list [expr { abs($error) }] [[$last getMaster] getName]]
  foreach cell $trim_cells {
    $last swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    set residual [expr { abs([balance_error $partition_pins $register_pins $partition_latency]) }]
    if { $residual < [lindex $best 0] } { set best [list $residual $cell] }
  }
  $last swapMaster [$db findMaster [lindex $best 1]]
  estimate_parasitics -placement
}
foreach stage $stages {
  $stage setDoNotTouch 1
  [[$stage findITerm Y] getNet] setDoNotTouch 1
}

# REPORT AT SS
foreach pin $partition_pins {
  utl::info FLW 939 [format "clock: %-10s %.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
}
lassign [arrivals $partition_pins] low mean high
set target [expr { $mean + $partition_latency }]
utl::info FLW 939 [format "clock: partition pins %.1f to %.1f ps, mean register arrival %.1f ps (%.1f inside)" \
  $low $high $target $partition_latency]
lassign [arrivals $register_pins] low mean high
utl::info FLW 939 [format "clock: %d top registers min %.1f mean %.1f max %.1f ps" [llength $register_pins] $low $mean $high]
utl::info FLW 939 [format "clock: %d delay stages ahead of %s, residual %+.1f ps" [llength $stages] \
  [$ahead getName] [expr { $mean - $target }]]
