source /opt/signoff/sdc.tcl

# SHIFT CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN SHIFT
# Every register takes its scan input and every clock gate is open during shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# PORTS
# The tester drives and samples every port on the shift clock with 40% of the period outside. The
# lane clocks do not divide in shift and are timed as plain outputs.
set core [at_mean_arrival clk]
set outside [expr {0.4 * $period}]

set inputs [get_ports {rst_n chan_id* smp0_* smp1_* cfg_valid cfg_write cfg_addr* cfg_wdata* meas_valid meas_start meas_chain* meas_buffer meas_delay_err* meas_phase_err* scan_in*}]
set_input_delay {*}$core -max $outside $inputs
set_input_delay {*}$core -min 0 $inputs

set outputs [get_ports {tx0_* tx1_* cfg_rdata* cfg_rvalid meas_pending* scan_out*}]
set_output_delay {*}$core -max $outside $outputs
set_output_delay {*}$core -min 0 $outputs
