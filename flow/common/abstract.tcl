set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set corner_name [dict get {slow SS typical TT fast FF} $corner]
set views $::env(LEVEL_BUILD)/abstract
set level $::env(VIEW_LEVEL)

# One corner per session: with both loaded, the fast view takes the slow clock-to-output and
# hides hold at the top. The SDC has no set_driving_cell, which would count the clock port's
# driver into every arc.
foreach vt {L R SL} {
  foreach kind {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${kind}${vt}VT_${corner_name}_nldm_*] { read_liberty $file }
  }
}
if { [info exists ::env(VIEW_MACRO_LIBS)] } {
  foreach file $::env(VIEW_MACRO_LIBS) { read_liberty $file }
}
read_db $::env(LEVEL_BUILD)/final.odb
read_sdc $views/$level.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_BUILD)/final.spef

# TIMING VIEW
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# MEAN REGISTER LATENCY
# The top balances its own registers to the partition's registers, so it needs their mean
# arrival behind the clock pin.
if { $corner eq "slow" } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  set latency [open $views/clock_latency.txt w]
  puts $latency [format "mean_register_latency_ps %.1f" [expr { $total / $count }]]
  puts $latency "registers $count"
  close $latency
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
