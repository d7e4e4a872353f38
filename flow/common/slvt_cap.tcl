set block [ord::get_db_block]
set db [ord::get_db]
set limit $::env(SLVT_SHARE_LIMIT)

# SLVT SHARE
# Only repair places SLVT, and only up to the cap. Over it, the SLVT cells with the most setup
# slack go back to LVT.
set cells 0
set fast {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" } { continue }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } { lappend fast $inst }
}
set allowed [expr { int(floor($limit * $cells)) }]
set over [expr { [llength $fast] - $allowed }]

if { $over > 0 } {
  set ranked {}
  foreach inst $fast {
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      set pin_slack [get_property [get_pins [$iterm getName]] slack_max]
      if { $pin_slack ne "" && $pin_slack ne "INF" } { set slack [expr { min($slack, $pin_slack) }] }
    }
    lappend ranked [list $slack $inst]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr { $over - 1 }]] {
    set inst [lindex $entry 1]
    $inst swapMaster [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
  }
}
set share [expr { 100.0 * min([llength $fast], $allowed) / max($cells, 1) }]
utl::info FLW 930 [format "SLVT share %.1f%% of %d cells (limit %.0f%%), %d swapped back to LVT" \
  $share $cells [expr { 100 * $limit }] [expr { max($over, 0) }]]
