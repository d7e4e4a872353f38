# OUTLINE CHECK
# The top's die in config.mk is built round the partition's frozen outline. The partition's view
# must still have that size, and the die must still hold the row of four.
set channel 11.664
set side_margin 6.048
set south_band 66.96
set north_strip 8.1

proc config_value { file pattern } {
  set in [open $::env(PROJECT_ROOT)/$file]
  set text [read $in]
  close $in
  if { ![regexp $pattern $text -> value] } { error "outline: no match for $pattern in $file" }
  return $value
}

set partition_die [config_value flow/txcal_chan/config.mk {DIE_AREA\s*=\s*0 0 ([0-9. ]+)\n}]
set top_die [config_value flow/txcal/config.mk {DIE_AREA\s*=\s*0 0 ([0-9. ]+)\n}]
lassign $partition_die frozen_width frozen_height
lassign $top_die die_x die_y

set lef [open $::env(LEVEL_BUILD)/../txcal_chan/abstract/txcal_chan.lef]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> width height
close $lef
if { abs($width - $frozen_width) > 0.001 || abs($height - $frozen_height) > 0.001 } {
  error "outline: the partition view is $width x $height um, the frozen outline $frozen_width x $frozen_height um"
}

set need_x [expr { 4 * $width + 3 * $channel + 2 * $side_margin }]
set need_y [expr { ceil(($south_band + $height + $north_strip) / 0.54) * 0.54 }]
if { abs($need_x - $die_x) > 0.001 || abs($need_y - $die_y) > 0.001 } {
  error [format "outline: the die %.3f x %.3f um differs from the %.3f x %.3f um that the partitions need" $die_x $die_y $need_x $need_y]
}
set report [open $::env(LEVEL_BUILD)/outline.txt w]
puts $report [format "die %.3f x %.3f um, %.0f um2, aspect %.3f; partition %.3f x %.3f um" \
  $die_x $die_y [expr { $die_x * $die_y }] [expr { $die_x / $die_y }] $width $height]
close $report
puts [format "die %.3f x %.3f um, aspect %.2f" $die_x $die_y [expr { $die_x / $die_y }]]
