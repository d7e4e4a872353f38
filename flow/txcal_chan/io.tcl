source $::env(PROJECT_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set west_centre [expr { [$die xMin] / double($dbu) + $die_width / 4.0 }]
set east_centre [expr { [$die xMin] / double($dbu) + 3.0 * $die_width / 4.0 }]
set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]

# NORTH EDGE, LANE OUTPUTS
# Each lane's group sits over its own half, with the forwarded clock in the middle of the group.
set tx_pitch [expr { min(1.2, 0.8 * $die_width / 2.0 / 34) }]
foreach lane {0 1} centre [list $west_centre $east_centre] {
  place_pin_row [lane_group tx$lane] top M5 $centre $tx_pitch
}

# SOUTH EDGE
# Sample inputs under their lanes at the outer ends, control and test pins between them,
# and the clock in the middle of the edge.
set control [concat rst_n [bus_bits chan_id 2] cfg_valid cfg_write [bus_bits cfg_addr 10] \
  [bus_bits cfg_wdata 32] [bus_bits cfg_rdata 32] cfg_rvalid]
set measure [concat meas_valid meas_start [bus_bits meas_chain 5] meas_buffer [bus_bits meas_delay_err 20] \
  [bus_bits meas_phase_err 16] [bus_bits meas_pending 8]]
set test [concat scan_en test_mode [bus_bits scan_in 4] [bus_bits scan_out 4]]
set inner [concat $control $measure $test]
set half [expr { [llength $inner] / 2 }]
set south [concat [bus_bits smp0_data 32] smp0_valid smp0_slot [lrange $inner 0 [expr { $half - 1 }]] \
  clk [lrange $inner $half end] [bus_bits smp1_data 32] smp1_valid smp1_slot]
set clock_index [lsearch $south clk]

# The pitch is chosen so that the clock lands in the middle of the edge.
set south_pitch [expr { 0.92 * $die_width / [llength $south] }]
set shift [expr { ([llength $south] - 1) / 2.0 - $clock_index }]
place_pin_row $south bottom M5 [expr { $middle + $shift * $south_pitch }] $south_pitch
