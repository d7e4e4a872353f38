# RAIL ENDS BEYOND THE LAST STRAP
# Rows that end at an SRAM's keep-out or a partition's reach past the last M5 strap, and the M1
# and M2 rails there are fed from one side only. A cantilever of length L drops as much as a span
# of 2L fed from both ends, so no rail may end further than 2.7 um from its outermost strap, as
# much as a span of 5.4 um drops. Rails that break this stop the flow here.
set block [ord::get_db_block]
set reach [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set keepouts [dict create]  ;# span beyond reach -> rails
foreach name {VDD VSS} {
  set rails {}
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } { continue }
      set layer [[$box getTechLayer] getName]
      if { $layer eq "M2" && [$box getDX] > [$box getDY] } {
        lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif { $layer eq "M5" && [$box getDY] > [$box getDX] } {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }

  foreach rail $rails {
    lassign $rail x0 x1 y
    set feeds {}
    foreach strap $straps {
      lassign $strap x ylow yhigh
      if { $x >= $x0 && $x <= $x1 && $y >= $ylow && $y <= $yhigh } {
        lappend feeds $x
      }
    }
    set spans {}
    if { [llength $feeds] == 0 } {
      lappend spans [list $x0 $x1]
    } else {
      set feeds [lsort -integer $feeds]
      set west [expr {[lindex $feeds 0] - $reach}]
      set east [expr {[lindex $feeds end] + $reach}]
      if { $west > $x0 } { lappend spans [list $x0 $west] }
      if { $east < $x1 } { lappend spans [list $east $x1] }
    }
    foreach span $spans {
      dict lappend keepouts $span [list [expr {$y - $row_height}] [expr {$y + $row_height}]]
    }
  }
}

set stubs 0
dict for {span ranges} $keepouts {
  lassign $span xa xb
  incr stubs [llength $ranges]
  utl::warn FLW 980 [format "rail end %.3f to %.3f um on %d rails, beyond %.1f um from the last strap" \
    [expr {$xa / 1000.0}] [expr {$xb / 1000.0}] [llength $ranges] [expr {$reach / 1000.0}]]
}
if { $stubs > 0 } {
  utl::error FLW 981 "$stubs rail ends reach beyond 2.7 um from their last strap"
}
utl::info FLW 982 "every rail end is within [expr {$reach / 1000.0}] um of an M5 strap"

source $::env(PROJECT_ROOT)/flow/common/floorplan_def.tcl
