set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rows from the top down; rows cut by macros come in several pieces at one height.
array unset by_height
foreach row [$block getRows] { lappend by_height([lindex [$row getOrigin] 1]) $row }
set ::levels {}
foreach y [lsort -integer -decreasing [array names by_height]] { lappend ::levels [list $y $by_height($y)] }

# Hooks run inside a procedure, so what the procedures below share is global.
set ::site_width [[[lindex $::levels 0 1 0] getSite] getWidth]
set ::dbu $dbu

# Stretches of each row already taken by taps and end caps
array unset ::used
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } { continue }
  set box [$inst getBBox]
  lappend ::used([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Nearest free spot of WIDTH in ROW to the left edge X, searched both ways by sites.
proc free_spot { row x width } {
  global used site_width
  set y [lindex [$row getOrigin] 1]
  set row_box [$row getBBox]
  for { set step 0 } { $step < 100 } { incr step } {
    foreach candidate [list [expr { $x - $step * $site_width }] [expr { $x + $step * $site_width }]] {
      if { $candidate < [$row_box xMin] || $candidate + $width > [$row_box xMax] } { continue }
      set clear 1
      if { [info exists used($y)] } {
        foreach span $used($y) {
          if { $candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0] } { set clear 0; break }
        }
      }
      if { $clear } {
        lappend used($y) [list $candidate [expr { $candidate + $width }]]
        return $candidate
      }
    }
  }
  return ""
}

# Puts INST in row LEVEL counted from the top, or three rows further down where that is full.
proc place_at { inst level x } {
  global site_width levels
  for { set index $level } { $index < [llength $levels] } { incr index 3 } {
    foreach row [lindex $levels $index 1] {
      set row_x [lindex [$row getOrigin] 0]
      set snapped [expr { $row_x + round(($x - $row_x) / double($site_width)) * $site_width }]
      set spot [free_spot $row $snapped [[$inst getMaster] getWidth]]
      if { $spot ne "" } {
        $inst setOrient [$row getOrient]
        $inst setLocation $spot [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  utl::error FLW 920 "lane stage: no room for [$inst getName]"
}

proc net_driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  utl::error FLW 922 "lane stage: [$net getName] has no driver"
}

# Ports of each lane, west to east
array set lanes {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^tx([0-9]+)_(data\[[0-9]+\]|slot|clk)$} [$bterm getName] -> lane] } { continue }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend lanes($lane) [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $bterm]
}

# LANE STAGE PLACEMENT
# Port buffer and inverter in the top row under the pin, the registers in the two rows below,
# alternating. At the top the port buffer is the whole stage, in the strip above the partitions.
# The cells are fixed, so placement and repair leave the stage as built.
set placed 0
foreach lane [array names lanes] {
  set index 0
  foreach entry [lsort -integer -index 0 $lanes($lane)] {
    lassign $entry pin_x bterm
    set buffer [net_driver_inst [$bterm getNet]]
    set stage [net_driver_inst [[$buffer findITerm A] getNet]]
    set buffer_width [[$buffer getMaster] getWidth]
    place_at $buffer 0 [expr { $pin_x - $buffer_width / 2 }]
    incr placed
    if { [[$stage getMaster] isBlock] } { continue }

    if { [string match INV* [[$stage getMaster] getName]] } {
      place_at $stage 0 [expr { $pin_x - $buffer_width / 2 - [[$stage getMaster] getWidth] }]
      set stage [net_driver_inst [[$stage findITerm A] getNet]]
    }
    place_at $stage [expr { 1 + $index % 2 }] [expr { $pin_x - [[$stage getMaster] getWidth] / 2 }]
    incr index
  }
}
utl::info FLW 921 "lane stage: $placed tx ports placed under their pins"
