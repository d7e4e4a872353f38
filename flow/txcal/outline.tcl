# TOP OUTLINE
# Four partitions in a row along the north edge, 11.664 um channels and 6.048 um side margins,
# an 8 um strip of port buffers above them and the south band of 66 um below. Sizes are kept on
# a 0.432 um grid in x and 2.16 um in y, so that the partitions' pins and supply straps sit on
# the top's tracks.
set channel 11.664
set side_margin 6.048
set south_band 66.96
set north_strip 8.1
set core_margin 1.08

set lef [open $::env(LEVEL_BUILD)/../txcal_chan/abstract/txcal_chan.lef]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> width height
close $lef

set die_x [expr { 4 * $width + 3 * $channel + 2 * $side_margin }]
set die_y [expr { $south_band + $height + $north_strip }]
set die_y [expr { ceil($die_y / 0.54) * 0.54 }]

set out [open $::env(LEVEL_BUILD)/outline.mk w]
puts $out "# partition $width x $height um"
puts $out "export DIE_AREA = 0 0 [format %.3f $die_x] [format %.3f $die_y]"
puts $out "export CORE_AREA = $core_margin $core_margin [format %.3f [expr { $die_x - $core_margin }]] [format %.3f [expr { $die_y - $core_margin }]]"
puts $out "export PARTITION_ORIGIN_Y = $south_band"
puts $out "export PARTITION_PITCH = [format %.3f [expr { $width + $channel }]]"
puts $out "export PARTITION_ORIGIN_X = $side_margin"
close $out
puts [format "die %.3f x %.3f um, aspect %.2f" $die_x $die_y [expr { $die_x / $die_y }]]
