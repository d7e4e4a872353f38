set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set keep_out 1.08

# Cell area of NAMES in square microns.
proc cell_area { names } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  }
  return $area
}

# Fences the cells in NAMES into REGION, made of BOXES {x0 y0 x1 y1 ...} in microns.
proc fence { region names boxes } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fenced [odb::dbRegion_create $block $region]
  set room 0.0
  foreach { x0 y0 x1 y1 } $boxes {
    odb::dbBox_create $fenced [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
    set room [expr { $room + ($x1 - $x0) * ($y1 - $y0) }]
  }
  set group [odb::dbGroup_create $fenced $region]
  foreach name $names { $group addInst [$block findInst $name] }
  set area [cell_area $names]
  utl::info FLW 970 [format "region %s: %d cells, %.0f um2 in %.0f um2 (%.0f%%)" $region [llength $names] \
    $area $room [expr { 100.0 * $area / $room }]]
}

# Lowest and highest x of the partition pins whose names match PATTERN, in microns.
proc pin_span { partition pattern } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low 1e9
  set high -1e9
  foreach iterm [$partition getITerms] {
    if { ![regexp $pattern [[$iterm getMTerm] getName]] } { continue }
    set box [$iterm getBBox]
    set low [expr { min($low, [$box xMin] / double($dbu)) }]
    set high [expr { max($high, [$box xMax] / double($dbu)) }]
  }
  return [list $low $high]
}

# REGISTERS BY NAME
# Bus registers are flat vectors after synthesis, so the partition or lane of a bit is its index
# divided by the width of one copy.
set partition_registers {
  u_cfg_bus.cfg_valid 1 u_cfg_bus.cfg_write 1 u_cfg_bus.cfg_addr 10 u_cfg_bus.cfg_wdata 32
  u_cfg_bus.answer_valid 1 u_cfg_bus.answer_data 32
  u_meas_seq.meas_valid 1 u_meas_seq.meas_start 1 u_meas_seq.meas_chain 5 u_meas_seq.meas_buffer 1
  u_meas_seq.meas_delay_err 20 u_meas_seq.meas_phase_err 16 u_meas_seq.pending_back 8
}
set lane_registers { u_smp_in.lane_data 32 u_smp_in.lane_valid 1 u_smp_in.lane_slot 1 }
# Transport stages of the configuration bus, [partition][stage] outbound and inbound
set transport_registers {
  u_cfg_bus.out_valid 1 u_cfg_bus.out_write 1 u_cfg_bus.out_addr 10 u_cfg_bus.out_wdata 32
  u_cfg_bus.back_valid 1 u_cfg_bus.back_data 32
}

array unset members
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set real [$inst getName]
  if { [regexp {^u_apb_regs\.|^u_apb_reset_sync\.|^u_cfg_bus\.(port_|combined_|rdata|reading|wait_count|done)} $name] } {
    lappend members(register_port) $real
    continue
  }
  if { [regexp {^(u_[a-z_]+\.[a-z_]+)\[([0-9]+)\]} $name -> vector index] } {
    if { [dict exists $partition_registers $vector] } {
      lappend members(partition[expr { $index / [dict get $partition_registers $vector] }]) $real
      continue
    }
    if { [dict exists $lane_registers $vector] } {
      lappend members(lane[expr { $index / [dict get $lane_registers $vector] }]) $real
      continue
    }
    if { [dict exists $transport_registers $vector] } {
      lappend transport([string range $vector 10 end]) [list [expr { $index / [dict get $transport_registers $vector] }] $real]
      continue
    }
  }
  if { [regexp {^u_lag_store\.(pin_|g_macro\[([0-9])\]\.u_sram\.rdata)} $name -> kind macro] } {
    lappend members(lag[expr { $macro eq "" ? 0 : $macro }]) $real
    continue
  }
  if { [regexp {^u_ref_capture\.g_buffer\[([0-9])\]\.g_macro\[([0-9])\]\.u_sram\.rdata} $name -> buffer macro] } {
    lappend members(reference[expr { 2 * $buffer + $macro }]) $real
    continue
  }
  if { [regexp {^u_ref_capture\.pin_(addr|ce|we)\[([0-9]+)\]} $name -> pin index] } {
    set buffer [expr { $pin eq "addr" ? $index / 8 : $index / 2 }]
    lappend members(reference[expr { 2 * $buffer }]) $real
    continue
  }
  if { [string match u_ref_capture.pin_wdata* $name] } {
    lappend members(reference1) $real
  }
}

# SOUTH BAND GEOMETRY
# The strip between the SRAMs' keep-out and the partitions' keep-out carries the registers that
# stand under each partition's pins.
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "txcal_chan" } { lappend partitions $inst }
}
set sram_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "txcal_chan" } {
    set sram_top [expr { max($sram_top, [[$inst getBBox] yMax] / double($dbu)) }]
  }
}
set strip_low [expr { $sram_top + $keep_out }]
set strip_high [expr { $::env(PARTITION_ORIGIN_Y) - $keep_out }]

# MACRO HALOS
# Soft halos of 10 um keep the placer's logic off the partitions, the port buffer strip and the
# observation register files, so the correlator stays in its gap. The macro placer draws such
# halos only when it foresees crowding, which changed with a 1 um smaller partition, so they are
# drawn here on every run. The partitions' halos start at their south edge, where the pin register
# fences stand, and the register files' halos end at the strip. The SRAMs west of the correlator
# keep only their hard keep-out, since their pin lanes hold fences.
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] && [$blockage getInstance] ne "NULL" } { odb::dbBlockage_destroy $blockage }
}
set halo [expr { round(10.0 * $dbu) }]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set x0 [expr { max([$box xMin] - $halo, [$die xMin]) }]
  set x1 [expr { min([$box xMax] + $halo, [$die xMax]) }]
  if { $master eq "txcal_chan" } {
    set y0 [$box yMin]
    set y1 [expr { min([$box yMax] + $halo, [$die yMax]) }]
  } elseif { $master eq "fakeregfile_128x64" } {
    set y0 [expr { max([$box yMin] - $halo, [$die yMin]) }]
    set y1 [expr { round($strip_low * $dbu) }]
  } else {
    continue
  }
  set soft [odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst]
  $soft setSoft
}

# REGISTER PORT AT THE WEST EDGE
# The APB slave, its crossing and the first configuration stage, beside the APB pins and west of
# the lag SRAMs. The band's lowest 11 um stays free for the sample input registers.
set west_macro 1e9
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "txcal_chan" } {
    set west_macro [expr { min($west_macro, [[$inst getBBox] xMin] / double($dbu)) }]
  }
}
fence register_port $members(register_port) [list $core_x0 12.0 [expr { $west_macro - $keep_out }] [expr { $strip_low - 2.0 }]]

# PARTITION PIN STAGES
# Configuration, measurement and pending registers of each partition under its cfg and meas pins,
# and the sample transport registers of each lane under that lane's smp pins.
set strip_taken {}
foreach partition $partitions {
  regexp {([0-9]+)$} [$partition getName] -> index
  lassign [pin_span $partition {^(cfg|meas)_}] low high
  fence partition$index $members(partition$index) [list [expr { $low - 0.4 }] $strip_low [expr { $high + 0.4 }] $strip_high]
  lappend strip_taken [list [expr { $low - 0.4 }] [expr { $high + 0.4 }] partition$index]
  set cfg_middle($index) [expr { ($low + $high) / 2.0 }]
  foreach side {0 1} {
    set lane [expr { 2 * $index + $side }]
    lassign [pin_span $partition "^smp${side}_"] low high
    fence lane$lane $members(lane$lane) [list [expr { max($low - 1.0, $core_x0) }] $strip_low [expr { $high + 0.4 }] $strip_high]
    lappend strip_taken [list [expr { max($low - 1.0, $core_x0) }] [expr { $high + 0.4 }] lane$lane]
  }
}

# CONFIGURATION TRANSPORT STAGES
# Stage k of the chain to a partition, outbound and inbound, joins the strip's fence that lies
# k / (stages + 1) of the way from the register port to the partition's cfg pins, so that the
# chain's wires are about equal. Left to the placer, the first outbound stage to the far partition
# sat beside it, and its wire from the register port, 300 um long, missed setup by 188 ps after
# placement. The strip is full of the pin stages' fences, so a stage shares the fence it falls in.
set stages [expr { [llength $transport(out_valid)] / [llength $partitions] }]
foreach {vector width} $transport_registers {
  foreach entry $transport([string range $vector 10 end]) {
    lassign $entry chain real
    set index [expr { $chain / $stages }]
    set hop [expr { $chain % $stages }]
    set stage [expr { [string match *out_* $vector] ? $hop + 1 : $stages - $hop }]
    lappend transport_stage($index,$stage) $real
  }
}
set port_x [expr { ($core_x0 + $west_macro - $keep_out) / 2.0 }]
foreach partition $partitions {
  regexp {([0-9]+)$} [$partition getName] -> index
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set want [expr { $port_x + $stage * ($cfg_middle($index) - $port_x) / ($stages + 1) }]
    set nearest ""
    foreach span $strip_taken {
      lassign $span x0 x1 region
      set distance [expr { $want < $x0 ? $x0 - $want : ($want > $x1 ? $want - $x1 : 0.0) }]
      if { $nearest eq "" || $distance < [lindex $nearest 0] } { set nearest [list $distance $region] }
    }
    set region [lindex $nearest 1]
    set group [$block findGroup $region]
    foreach name $transport_stage($index,$stage) { $group addInst [$block findInst $name] }
    utl::info FLW 972 [format "transport stage %d of partition %d: %d cells with %s, for x = %.1f um" $stage $index \
      [llength $transport_stage($index,$stage)] $region $want]
  }
}

# SRAM PIN REGISTERS
# In the lane beside each macro's pin edge: the lag store's pin and read registers, and the
# reference capture's address, enable, write data and read registers.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^u_lag_store\.g_macro\[([0-9])\]\.u_sram\.u_macro$} $name -> macro] } {
    set region lag$macro
  } elseif { [regexp {^u_ref_capture\.g_buffer\[([0-9])\]\.g_macro\[([0-9])\]\.u_sram\.u_macro$} $name -> buffer macro] } {
    set region reference[expr { 2 * $buffer + $macro }]
  } else {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] in {MY FN} } {
    set x0 [expr { [$box xMax] / double($dbu) + $keep_out }]
  } else {
    set x0 [expr { [$box xMin] / double($dbu) - $keep_out - 3.8 }]
  }
  fence $region $members($region) [list $x0 [expr { [$box yMin] / double($dbu) }] [expr { $x0 + 3.8 }] \
    [expr { [$box yMax] / double($dbu) }]]
}
