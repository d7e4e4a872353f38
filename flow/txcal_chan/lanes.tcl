set block [ord::get_db_block]
set lanes {0 1}

proc lane_of_register { name } {
  if { [regexp {^g_lane\\?\[([0-9]+)\\?\]\.} $name -> lane] } { return $lane }
  return ""
}

# LANE MEMBERS
# A lane is its registers, found by name, its output stage, and the logic that feeds only that
# lane's registers, found by tracing back from them. Logic that both lanes reach stays shared.
array unset owner
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_WELLTAP" } { continue }
  set lane [lane_of_register [$inst getName]]
  if { $lane ne "" && [string match SDF* [$master getName]] } { set owner([$inst getName]) $lane }

  # Lane output stage
  if { [regexp {^txstage_(?:inv|buf)_tx([0-9]+)_|^txstage_scan_en_buf_([0-9]+)$} [$inst getName] -> port_lane buffer_lane] } {
    set owner([$inst getName]) "$port_lane$buffer_lane"
  }
}

foreach lane $lanes {
  set front {}
  foreach name [array names owner] {
    if { $owner($name) eq $lane } { lappend front [$block findInst $name] }
  }
  while { [llength $front] } {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SE SI CLK} } { continue }
        set net [$iterm getNet]
        if { $net eq "NULL" } { continue }
        foreach driver [$net getITerms] {
          if { ![$driver isOutputSignal] } { continue }
          set source [$driver getInst]
          set name [$source getName]
          if { [string match SDF* [[$source getMaster] getName]] || [[$source getMaster] isBlock] } { continue }
          if { ![info exists owner($name)] } {
            set owner($name) $lane
            lappend next $source
          } elseif { $owner($name) ne $lane && $owner($name) ne "shared" } {
            set owner($name) shared
          }
        }
      }
    }
    set front $next
  }
}

# LANE COLUMNS
# Lane 0 is a fenced column along the west edge and lane 1 one along the east edge, each as wide
# as its share of the cell area, from the sample inputs at the south edge to the output stage at
# the north edge. The settings, the loop filter and the configuration slave take the strip
# between them.
set dbu [$block getDbUnitsPerMicron]
array set area {0 0.0 1 0.0 shared 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_WELLTAP" } { continue }
  set name [$inst getName]
  set key [expr { [info exists owner($name)] && $owner($name) ne "shared" ? $owner($name) : "shared" }]
  set area($key) [expr { $area($key) + [$master getWidth] * double([$master getHeight]) }]
}
set total [expr { $area(0) + $area(1) + $area(shared) }]
set core [$block getCoreArea]
set site [expr { [[[lindex [$block getRows] 0] getSite] getWidth] }]
set west_width [expr { int($area(0) / $total * [$core dx] / $site) * $site }]
set east_width [expr { int($area(1) / $total * [$core dx] / $site) * $site }]
set boxes [list \
  0 [list [$core xMin] [$core yMin] [expr { [$core xMin] + $west_width }] [$core yMax]] \
  1 [list [expr { [$core xMax] - $east_width }] [$core yMin] [$core xMax] [$core yMax]]]

foreach { lane box } $boxes {
  set region [odb::dbRegion_create $block "lane$lane"]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region "lane$lane"]
  set members 0
  foreach name [array names owner] {
    if { $owner($name) eq $lane } {
      $group addInst [$block findInst $name]
      incr members
    }
  }
  utl::info FLW 960 [format "lane %s: %d cells, %.0f um2, in a column %.2f um wide" $lane $members \
    [expr { $area($lane) / $dbu / $dbu }] [expr { ([lindex $box 2] - [lindex $box 0]) / double($dbu) }]]
}
utl::info FLW 961 [format "between the lanes: %.0f um2 of shared cells in %.2f um" [expr { $area(shared) / $dbu / $dbu }] \
  [expr { ([$core dx] - $west_width - $east_width) / double($dbu) }]]
