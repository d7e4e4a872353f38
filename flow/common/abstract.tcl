set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set corner_name [dict get {slow SS typical TT fast FF} $corner]
set views $::env(LEVEL_BUILD)/abstract

# One corner per session: with both loaded, the fast view takes the slow clock-to-output and
# hides hold at the top. The SDC has no set_driving_cell, which would count the clock port's
# driver into every arc.
foreach vt {L R SL} {
  foreach kind {AO_ INVBUF_ OA_ SIMPLE_ SEQ_} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${kind}${vt}VT_${corner_name}_nldm_*] { read_liberty $file }
  }
}
read_db $::env(LEVEL_BUILD)/orfs/results/asap7/txcal_chan/base/3_place.odb
read_sdc $views/views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name txcal_chan_$corner $views/txcal_chan_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/txcal_chan.lef
}
