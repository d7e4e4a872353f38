# START UTILIZATION
# The outline is fixed in config.mk. The synthesized cells, every flop counted as its scan twin,
# must fill 68% of its core, within one point, or the outline no longer fits the netlist.
set target 68.0
set tolerance 1.0

set config [open $::env(PROJECT_ROOT)/flow/txcal_chan/config.mk]
set text [read $config]
close $config
if { ![regexp {CORE_AREA\s*=\s*([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $text -> x0 y0 x1 y1] } {
  error "outline: no CORE_AREA in flow/txcal_chan/config.mk"
}
set core_area [expr { ($x1 - $x0) * ($y1 - $y0) }]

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
set utilization [expr { 100.0 * $area / $core_area }]

set report [open $::env(LEVEL_BUILD)/start_utilization.txt w]
puts $report [format "cells %.1f um2, core %.1f um2, start utilization %.2f%% (target %.0f%% +- %.0f)" \
  $area $core_area $utilization $target $tolerance]
close $report
puts [format "start utilization %.2f%% of the fixed core" $utilization]
if { abs($utilization - $target) > $tolerance } {
  error [format "outline: start utilization %.2f%% is off the target %.0f%% by more than %.0f point" \
    $utilization $target $tolerance]
}
