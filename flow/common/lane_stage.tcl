set block [ord::get_db_block]
set db [ord::get_db]
set stage_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set stage_inverter [$db findMaster INVx2_ASAP7_75t_L]
set stage_buffer [$db findMaster BUFx4f_ASAP7_75t_L]
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set feedback_cell [$db findMaster BUFx6f_ASAP7_75t_L]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

proc net_loads { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { incr loads }
  }
  return $loads
}

# LANE OUTPUT STAGE
# Every tx port, data, slot and clock alike, is driven by the same LVT cells: flop QN, one
# inverter, one balanced port buffer. They are marked dont_touch so that repair keeps rise and
# fall matched across the lane.
set stage_count 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![regexp {^tx([0-9]+)_(data\[[0-9]+\]|slot|clk)$} $port -> lane] } { continue }
  set port_net [$bterm getNet]
  set label [string map {[ _ ] {}} $port]

  # Back through buffers and inverters to the register
  set chain {}
  set inversions 0
  set driver [net_driver $port_net]
  while { $driver ne "NULL" } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^SDF} $master] } { break }
    if { ![regexp {^(BUF|HB|INV|CKINV)} $master] } {
      utl::error FLW 910 "lane stage: $port is driven through $master ([$inst getName]), not from a register"
    }
    lappend chain $inst
    if { [regexp {INV} $master] } { incr inversions }
    set driver [net_driver [[$inst findITerm A] getNet]]
  }
  if { $driver eq "NULL" } { utl::error FLW 911 "lane stage: no register found behind $port" }
  set flop [$driver getInst]
  if { [$flop getMaster] ne $stage_flop } { $flop swapMaster $stage_flop }
  set flop_net [$driver getNet]

  # New stage; a register that holds the complement gets no inverter
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } { $iterm disconnect }
  }
  set buffer [odb::dbInst_create $block $stage_buffer "txstage_buf_$label"]
  [$buffer findITerm Y] connect $port_net
  if { $inversions % 2 } {
    set inverter [odb::dbInst_create $block $stage_inverter "txstage_inv_$label"]
    set inner [odb::dbNet_create $block "txstage_$label"]
    [$inverter findITerm A] connect $flop_net
    [$inverter findITerm Y] connect $inner
    [$buffer findITerm A] connect $inner
    set held [list $inverter $inner]
  } else {
    utl::warn FLW 912 "lane stage: $port comes from a register that holds its complement"
    [$buffer findITerm A] connect $flop_net
    set held {}
  }

  # Old chain, once nothing reads it
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" && [net_loads $output] > 0 } { continue }
    odb::dbInst_destroy $inst
    if { $output ne "NULL" && $output ne $port_net } { odb::dbNet_destroy $output }
  }

  # The forwarded clock's register also feeds its own toggle logic, which loaded its output with
  # 1.8 fF more than a data register's and made the clock's edge 11 ps later at SS: the window at
  # the partition's pins missed hold by 1.6 ps. A buffer of its own takes that load, and the scan
  # chain then takes the next scan input from it too. Its input is the clock's trim: with a
  # BUFx2, as on the data registers' scan buffers, the clock came 9.5 ps earlier and left the
  # setup side of the window at -1.0 and +1.0 ps against +7.9 and +8.8 ps of hold; a BUFx6f adds
  # 0.64 fF and about 4.5 ps at SS, which centres the window.
  if { [regexp {_clk$} $port] } {
    set others {}
    foreach iterm [$flop_net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getInst] getName] ne "txstage_inv_$label" } { lappend others $iterm }
    }
    if { [llength $others] > 0 } {
      set feedback_net [odb::dbNet_create $block "txstage_feedback_$label"]
      set feedback_buffer [odb::dbInst_create $block $feedback_cell "txstage_feedback_buf_$label"]
      foreach iterm $others {
        $iterm disconnect
        $iterm connect $feedback_net
      }
      [$feedback_buffer findITerm A] connect $flop_net
      [$feedback_buffer findITerm Y] connect $feedback_net
      lappend held $feedback_buffer
    }
  }

  # The stage registers take scan enable from a buffer of their own, so that their dont_touch
  # does not stop repair from building the tree of the rest of scan_en.
  set lane_scan_en [$block findNet "txstage_scan_en_$lane"]
  if { $lane_scan_en eq "NULL" } {
    set lane_scan_en [odb::dbNet_create $block "txstage_scan_en_$lane"]
    set lane_scan_buffer [odb::dbInst_create $block $scan_buffer "txstage_scan_en_buf_$lane"]
    [$lane_scan_buffer findITerm A] connect $scan_en_net
    [$lane_scan_buffer findITerm Y] connect $lane_scan_en
  }
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect $lane_scan_en

  foreach object [concat $held $flop $buffer $port_net $flop_net] { $object setDoNotTouch 1 }
  incr stage_count
}
foreach net [$block getNets] {
  if { [string match txstage_scan_en_* [$net getName]] } { $net setDoNotTouch 1 }
}
utl::info FLW 913 "lane stage: $stage_count tx ports rebuilt"
