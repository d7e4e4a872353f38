set block [ord::get_db_block]

# Cells that repair adds belong to no group, and the legalizer would move them out of a fenced
# column. Each joins the group of the column that it stands in.
set joined 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if { [$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed] } { continue }
      lassign [$inst getLocation] x y
      if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
        $group addInst $inst
        incr joined
      }
    }
  }
}
utl::info FLW 962 "$joined cells joined the group of their column"
