source /opt/signoff/sdc.tcl

# CORE CLOCK
set period 678
create_clock -name clk -period $period [get_ports clk]

# LANE CLOCKS
# Each forwarded clock is the divide-by-2 register of its lane, created on the output port so that
# the lane window is measured at the pins.
foreach lane {0 1} {
    create_generated_clock -name tx${lane}_clk -source [get_ports clk] -divide_by 2 [get_ports tx${lane}_clk]
}

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# PROPAGATED CLOCKS
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS FACING THE TOP
# Every port but the lanes and the test controls meets a register of the top placed at the
# partition's edge, so 40% of the period is left outside for that register and its wire.
set core [at_mean_arrival clk]
set outside [expr {0.4 * $period}]

set inputs [get_ports {rst_n chan_id* smp0_* smp1_* cfg_valid cfg_write cfg_addr* cfg_wdata* meas_valid meas_start meas_chain* meas_buffer meas_delay_err* meas_phase_err* scan_in*}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs

set outputs [get_ports {cfg_rdata* cfg_rvalid meas_pending* scan_out*}]
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0 $outputs

# LANE OUTPUTS
# Data and slot leave on every edge of the lane clock, within 40 ps of it at the pins.
foreach lane {0 1} {
    set lane_outputs [get_ports "tx${lane}_data* tx${lane}_slot"]
    set_output_delay -clock tx${lane}_clk -max -40 $lane_outputs
    set_output_delay -clock tx${lane}_clk -min 40 $lane_outputs
    set_output_delay -clock tx${lane}_clk -clock_fall -add_delay -max -40 $lane_outputs
    set_output_delay -clock tx${lane}_clk -clock_fall -add_delay -min 40 $lane_outputs

    # The lane clock edge and the data it frames come from the same core clock edge, as the
    # testbench assertion lane_edge_pairing in tb/txcal_tb.sv checks on every lane, so setup
    # and hold are both checked at that one instant. The shift is counted in core clock
    # periods (-start), because -end would move the check by a whole lane clock period and
    # pair the wrong edges.
    set_multicycle_path 0 -setup -start -from [get_clocks clk] -to $lane_outputs
    set_multicycle_path -1 -hold -start -from [get_clocks clk] -to $lane_outputs
}

# TEST CONTROLS
# Scan enable and test mode are low in functional operation. Held here by case analysis, so the
# scan shift paths and the test enables of the clock gates are timed in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
