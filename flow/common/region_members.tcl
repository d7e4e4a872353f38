set block [ord::get_db_block]

# Cells that repair adds belong to no group, and the legalizer would move them out of a fenced
# column. Each joins the group of the column that it stands in. A cell wider than half the column
# stays out: in a 3.8 um column with taps and members in its rows it found no gap (a 2.05 um
# inverter in the reference capture's column), and the legalizer places it beside the column.
set joined 0
set wide 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    set widest [expr { ([$box xMax] - [$box xMin]) / 2 }]
    foreach inst [$block getInsts] {
      if { [$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed] } { continue }
      lassign [$inst getLocation] x y
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        if { [[$inst getMaster] getWidth] > $widest } {
          incr wide
          continue
        }
        $group addInst $inst
        incr joined
      }
    }
  }
}
utl::info FLW 962 "$joined cells joined the group of their column, $wide too wide for it stayed out"
