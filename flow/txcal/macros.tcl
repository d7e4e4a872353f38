set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr { [$die xMax] / double($dbu) }]

proc snap { value step } { return [expr { round($value / $step) * $step }] }

proc macros_of { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

# Keep-out round a macro
proc keep_out { name margin } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  create_blockage -inst $name -region [list \
    [expr { [$box xMin] / double($dbu) - $margin }] [expr { [$box yMin] / double($dbu) - $margin }] \
    [expr { [$box xMax] / double($dbu) + $margin }] [expr { [$box yMax] / double($dbu) + $margin }]]
}

# PARTITIONS
# A row along the north edge, all R0. The channels between them keep their rows, rails and taps
# for hold buffers, behind a soft blockage that keeps the placer's logic out.
set partitions [macros_of txcal_chan u_chan*]
if { [llength $partitions] != 4 } { utl::error FLW 940 "expected four partitions, found [llength $partitions]" }
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [expr { [$partition_master getWidth] / double($dbu) }]
set partition_height [expr { [$partition_master getHeight] / double($dbu) }]
set y $::env(PARTITION_ORIGIN_Y)
foreach name $partitions {
  regexp {([0-9]+)$} $name -> index
  set x [expr { $::env(PARTITION_ORIGIN_X) + $index * $::env(PARTITION_PITCH) }]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  keep_out $name 1.08
}
for { set index 0 } { $index <= 4 } { incr index } {
  set right [expr { $::env(PARTITION_ORIGIN_X) + $index * $::env(PARTITION_PITCH) }]
  set left [expr { $index == 0 ? 0 : $right - $::env(PARTITION_PITCH) + $partition_width }]
  if { $index == 4 } { set right $die_x }
  create_blockage -soft -region [list $left $y $right [expr { $y + $partition_height }]]
}

# SOUTH BAND
# West to east by data flow: register logic, the lag and reference SRAMs, the correlator in the
# middle, the observation register files and the observation capture at the east edge. Macro pins
# are on the left edge, so the macros west of the correlator are mirrored to face it. Each pin edge
# keeps a 6 um lane free of other macros for the hold buffers that the SRAM inputs need.
# The register files are mirrored too, with their pins toward the capture logic. Facing west, their
# pins, 24 nm from the macro's own supply bars on M4, left the router 41 to 2,776 markers at the pin
# column; mirrored they route clean.
set sram_y 12.96
set pin_gap 6.048
set west_logic 25.92
set east_logic 19.872

set x $west_logic
foreach name [concat [macros_of fakeram_256x64 *lag*] [macros_of fakeram_256x64 *ref*]] {
  place_macro -macro_name $name -location [list [snap $x 0.432] $sram_y] -orientation MY -exact
  keep_out $name 1.08
  set box [[$block findInst $name] getBBox]
  set x [expr { [$box xMax] / double($dbu) + $pin_gap }]
}
set west_end $x

set x [expr { $die_x - $east_logic }]
foreach name [lreverse [macros_of fakeregfile_128x64 *obs*]] {
  set width [expr { [[[$block findInst $name] getMaster] getWidth] / double($dbu) }]
  set x [snap [expr { $x - $width }] 0.432]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation MY -exact
  keep_out $name 1.08
  set x [expr { $x - $pin_gap }]
}
utl::info FLW 941 [format "correlator gap between the SRAM groups: %.1f um" [expr { $x - $west_end }]]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM" } { $inst setPlacementStatus FIRM }
}
