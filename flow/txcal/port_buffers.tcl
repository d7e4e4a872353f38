set block [ord::get_db_block]
set port_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

# LANE PORT BUFFERS
# One buffer for every tx pin, the same balanced LVT cell for data and clock, so the top adds
# the same delay to every bit of a lane. lane_stage_place.tcl puts them in the strip above the
# partitions. The buffer lies outside the clock path that a bit and its clock share, so its
# delay takes the full derate into the window: a BUFx6f narrowed the window by 0.2 ps on each
# side at SS against the partition's BUFx4f, while a BUFx12f, with twice the input load
# on the partition's buffer, widened it by 0.5 ps.
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![regexp {^tx[0-9]+_(data\[[0-9]+\]|slot|clk)$} $port] } { continue }
  set port_net [$bterm getNet]
  set label [string map {[ _ ] {}} $port]

  # Back to the partition pin, dropping any buffer that synthesis put on the way
  set source $port_net
  while 1 {
    set driver ""
    foreach iterm [$source getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" } { utl::error FLW 950 "$port has no driver" }
    set inst [$driver getInst]
    if { [[$inst getMaster] isBlock] } { break }
    if { ![string match BUF* [[$inst getMaster] getName]] } { utl::error FLW 951 "$port is driven by [[$inst getMaster] getName]" }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if { $source ne $port_net } { odb::dbNet_destroy $source }
    set source $input
  }
  if { $source eq $port_net } {
    set source [odb::dbNet_create $block "txport_$label"]
    $driver disconnect
    $driver connect $source
  }
  set port_buffer [odb::dbInst_create $block $port_cell "txport_buf_$label"]
  [$port_buffer findITerm A] connect $source
  [$port_buffer findITerm Y] connect $port_net
  foreach object [list $port_buffer $source $port_net] { $object setDoNotTouch 1 }
}
