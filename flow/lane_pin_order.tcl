source $::env(PROJECT_ROOT)/flow/common/pins.tcl

set build $::env(LEVEL_BUILD)
set def [expr { [info exists ::env(PIN_ORDER_DEF)] ? $::env(PIN_ORDER_DEF) : "$build/final.def" }]
set out [expr { [info exists ::env(PIN_ORDER_OUT)] ? $::env(PIN_ORDER_OUT) : "$::env(PROJECT_ROOT)/doc/lane_pin_order.rst" }]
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

# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $build/../txcal_chan/abstract/txcal_chan.lef
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]

# INTENDED ORDER
# Lanes run west to east in index order, because partition p is placed at the origin plus p
# pitches and each partition puts its lane 0 over its west half.
set lanes {0 1 2 3 4 5 6 7}
set intended {}
foreach lane $lanes { set intended [concat $intended [lane_group tx$lane]] }

# PINS ON THE NORTH EDGE
set missing {}
set off_edge {}
foreach name $intended {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" || [llength [$bterm getBPins]] == 0 } {
    lappend missing $name
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set x($name) [microns [expr { ([$box xMin] + [$box xMax]) / 2.0 }]]
  set layer($name) [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  if { [$box yMax] != [$die yMax] } { lappend off_edge $name }
}
result [expr { [llength $missing] == 0 }] \
  "[expr { [llength $intended] - [llength $missing] }] of [llength $intended] lane pins placed[expr { [llength $missing] ? ", missing: [join [lrange $missing 0 5] ", "]" : "" }]"
result [expr { [llength $off_edge] == 0 }] \
  "lane pins on the north edge[expr { [llength $off_edge] ? ", not: [join [lrange $off_edge 0 5] ", "]" : "" }]"
if { [llength $missing] } {
  puts "$failures failed"
  exit 1
}

# Every signal pin on the north edge, west to east, so that a foreign pin inside a lane group shows.
set north {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0 } { continue }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if { [$box yMax] == [$die yMax] } {
    lappend north [list [$bterm getName] [expr { [$box xMin] + [$box xMax] }]]
  }
}
set north [lmap pin [lsort -integer -index 1 $north] { lindex $pin 0 }]

# ORDER AGAINST THE PLACEMENT
set placed [lmap name $intended { list $name $x($name) }]
set placed [lmap pin [lsort -real -index 1 $placed] { lindex $pin 0 }]
set wrong {}
foreach name $placed want $intended {
  if { $name ne $want } { lappend wrong [format "%s at %.3f um where %s is intended" $name $x($name) $want] }
}
result [expr { [llength $wrong] == 0 }] \
  "north edge order as placed by the pin script[expr { [llength $wrong] ? ", [llength $wrong] pins differ: [join [lrange $wrong 0 3] {; }]" : "" }]"

# LANE GROUPS
foreach lane $lanes {
  set group [lane_group tx$lane]
  set indices {}
  foreach name $group {
    set index [lsearch -exact $north $name]
    if { $index >= 0 } { lappend indices $index }
  }
  set indices [lsort -integer $indices]
  set first [lindex $indices 0]
  set last [lindex $indices end]
  set foreign {}
  foreach name [lrange $north $first $last] {
    if { $name ni $group } { lappend foreign $name }
  }
  result [expr { [llength $foreign] == 0 }] \
    "lane $lane has its [llength $group] pins together[expr { [llength $foreign] ? ", with [join [lrange $foreign 0 3] ", "] among them" : "" }]"
  set clock_index [expr { [lsearch -exact $north tx${lane}_clk] - $first }]
  set middle [expr { ([llength $group] - 1) / 2.0 }]
  result [expr { abs($clock_index - $middle) <= 0.5 }] \
    "lane $lane clock at place $clock_index of 0 to [expr { [llength $group] - 1 }] in its group"
}

# ABOVE THE PARTITION PINS
# The top's pin script puts each tx pin straight above the partition pin that drives it. One M5
# track of offset is allowed for the pin placer's snap.
set track [microns [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] 2]]
set astray {}
foreach name $intended {
  regexp {^tx([0-9]+)_(.*)$} $name -> lane rest
  set inst [$block findInst u_chan[expr { $lane / 2 }]]
  set iterm [expr { $inst eq "NULL" ? "NULL" : [$inst findITerm tx[expr { $lane % 2 }]_$rest] }]
  if { $iterm eq "NULL" } {
    lappend astray "$name without partition pin"
    continue
  }
  set box [$iterm getBBox]
  set offset [expr { $x($name) - [microns [expr { ([$box xMin] + [$box xMax]) / 2.0 }]] }]
  if { abs($offset) > $track + 1e-6 } { lappend astray [format "%s %+.3f um" $name $offset] }
}
result [expr { [llength $astray] == 0 }] \
  "lane pins above their partition pins within [format %.3f $track] um[expr { [llength $astray] ? ", not: [join [lrange $astray 0 3] {; }]" : "" }]"

if { $failures } {
  puts "$failures failed, $out not written"
  exit 1
}

# TABLE
set def_name [expr { [string first [file dirname $build]/ $def] == 0 ? [string range $def [string length [file dirname $build]/] end] : $def }]
set checksum [string range [lindex [exec sha256sum $def] 0] 0 15]
set die_x [microns [$die xMax]]
set die_y [microns [$die yMax]]
set file [open $out w]
puts $file "Lane pin order"
puts $file "=============="
puts $file ""
puts $file "This table is generated by ``flow/lane_pin_order.tcl`` (``make pin-order``) from the routed"
puts $file "top layout ``$def_name`` of the build folder, whose DEF has a SHA-256 sum beginning"
puts $file "``$checksum``. It is not edited by hand."
puts $file ""
puts $file "The eight transmit lanes leave TXCAL on the north edge of the [format %.3f $die_x] x [format %.3f $die_y] um die,"
puts $file "with every pin centre at y = [format %.3f $die_y] um and x measured from the die's west edge. Lanes"
puts $file "run west to east in index order, and each lane's 34 pins lie together above its half of the"
puts $file "partition that drives it, with the forwarded clock in the middle of the group."
puts $file ""
puts $file "Lanes"
puts $file "-----"
puts $file ""
puts $file "Each lane carries four chains interleaved in slot order, one per edge of its forwarded clock."
puts $file "After alignment the clock rises with the first and third chain of the list. In training the"
puts $file "first chain's slot carries the training word with ``tx<k>_slot`` high, which lets the converter"
puts $file "find that chain after every realignment (\"TXCAL interface\", section Lane output)."
puts $file ""
set rule "====  ==============  ==============  =============  =========  =========  =========  ======"
puts $file $rule
puts $file "lane  partition       chains in slot  training word  first pin  clock pin  last pin   pitch"
puts $file "                      order           on chain       x (um)     x (um)     x (um)     (um)"
puts $file $rule
foreach lane $lanes {
  set group [lane_group tx$lane]
  set positions [lmap name $group { set x($name) }]
  set steps {}
  foreach left [lrange $positions 0 end-1] right [lrange $positions 1 end] {
    lappend steps [format %.3f [expr { $right - $left }]]
  }
  set steps [lsort -real -unique $steps]
  set pitch [expr { [llength $steps] == 1 ? [lindex $steps 0] : "[lindex $steps 0] to [lindex $steps end]" }]
  set chains [join [lmap slot {0 1 2 3} { expr { 4 * $lane + $slot } }] ", "]
  puts $file [format "%-4s  %-14s  %-14s  %-13s  %-9.3f  %-9.3f  %-9.3f  %s" $lane \
    "u_chan[expr { $lane / 2 }] lane [expr { $lane % 2 }]" $chains [expr { 4 * $lane }] \
    [lindex $positions 0] $x(tx${lane}_clk) [lindex $positions end] $pitch]
}
puts $file $rule
puts $file ""
puts $file "Pins"
puts $file "----"
puts $file ""
puts $file "The pins are listed west to east."
puts $file ""
set rule "=====  =================  ====  ========  ====="
puts $file $rule
puts $file "place  pin                lane  x (um)    layer"
puts $file $rule
set place 1
foreach name $placed {
  regexp {^tx([0-9]+)_} $name -> lane
  puts $file [format "%-5d  %-17s  %-4s  %-8.3f  %s" $place "``$name``" $lane $x($name) $layer($name)]
  incr place
}
puts $file $rule
close $file
puts "wrote $out"
exit 0
