# PARTITION OUTLINE
# The core holds the synthesized cells, every flop counted as its scan twin, at the starting
# utilization. Its shape follows from the top's die of 1.6:1, with the same channels, margins,
# port strip and south band as flow/txcal/outline.tcl.
set utilization 0.68
set die_aspect 1.6
set channel 11.664
set side_margin 6.048
set south_band 66.96
set north_strip 8.1
set core_margin 1.08

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_verilog $::env(LEVEL_BUILD)/synth/synth.v
link_design txcal_chan

set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive threshold] } {
    set master [$db findMaster SDF${edge}x${drive}_$threshold]
  }
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
set core_area [expr { $area / $utilization }]

# With w the core width and m the core margin, the top's die width 4 (w + 2 m) + 3 channel + 2 side margin
# is the aspect times its height: band + strip + core_area / w + 2 m.
set a 4.0
set b [expr { 8 * $core_margin + 3 * $channel + 2 * $side_margin - $die_aspect * ($north_strip + $south_band + 2 * $core_margin) }]
set c [expr { -$die_aspect * $core_area }]
set width [expr { (-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a) }]
set width [expr { ceil($width / 0.432) * 0.432 }]
set height [expr { round($core_area / $width / 0.54) * 0.54 }]

set die_x [expr { $width + 2 * $core_margin }]
set die_y [expr { $height + 2 * $core_margin }]
set out [open $::env(LEVEL_BUILD)/outline.mk w]
puts $out "# cells [format %.1f $area] um2 with scan flops, core [format %.1f [expr { $width * $height }]] um2"
puts $out "export DIE_AREA = 0 0 [format %.3f $die_x] [format %.3f $die_y]"
puts $out "export CORE_AREA = $core_margin $core_margin [format %.3f [expr { $die_x - $core_margin }]] [format %.3f [expr { $die_y - $core_margin }]]"
close $out
puts [format "partition outline %.3f x %.3f um, cells %.1f um2, utilization %.1f%%" $die_x $die_y $area \
  [expr { 100 * $area / ($width * $height) }]]
