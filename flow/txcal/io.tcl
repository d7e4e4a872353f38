source $::env(PROJECT_ROOT)/flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# LANES AND SAMPLES
# Each tx pin stands straight above the partition pin that drives it, and each smp pin straight
# under the partition's pin of the same lane, so the top's wires are short and equal per lane.
foreach inst [$block getInsts] {
  if { ![regexp {^u_chan([0-9]+)$} [$inst getName] -> partition] } { continue }
  foreach iterm [$inst getITerms] {
    if { ![regexp {^(tx|smp)([01])_(.*)$} [[$iterm getMTerm] getName] -> kind lane rest] } { continue }
    set port "$kind[expr { 2 * $partition + $lane }]_$rest"
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { $kind eq "tx" ? [$die yMax] / double($dbu) : [$die yMin] / double($dbu) }]
    place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
  }
}

# CORE CLOCK AND RESET
# The radio PLL is at the southwest corner.
place_pin_row {clk rst_n} bottom M5 2.5 0.96

# OBSERVATION INPUT, EAST EDGE
set observation [concat obs_clk obs_rst_n obs_valid [bus_bits obs_data 32]]
place_pin_row $observation right M4 33.0 0.48

# APB AND TEST, WEST EDGE
set apb [concat pclk presetn apb_sel apb_enable apb_write [bus_bits apb_addr 13] [bus_bits apb_wdata 32] \
  [bus_bits apb_rdata 32] apb_ready apb_slverr]
set test [concat scan_en test_mode [bus_bits scan_in 20] [bus_bits scan_out 20]]
place_pin_row [concat $apb $test] left M4 36.0 0.384
