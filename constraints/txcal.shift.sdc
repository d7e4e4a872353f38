source /opt/signoff/sdc.tcl

# SHIFT CLOCKS
# The tester shifts every chain at 100 MHz on the three clock ports, in phase.
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name obs_clk -period $period [get_ports obs_clk]
create_clock -name pclk -period $period [get_ports pclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN SHIFT
# Every register takes its scan input, the reset synchronizers are held released and every clock
# gate is open during shift.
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

# SRAM DERATES
# Both SRAM macros have a typical view only, so their delays and checks are derated by 10% at every
# corner instead of 5%.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */$macro]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

# PORTS
# The tester drives and samples every port on the clock of the logic behind it, with 40% of the
# period outside. The lane clocks do not divide in shift and are timed as plain outputs.
set outside [expr {0.4 * $period}]

set core [at_mean_arrival clk]
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [concat [get_ports {rst_n smp*}] [get_ports $core_scan_in]]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [concat [get_ports tx*] [get_ports $core_scan_out]]
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set obs [at_mean_arrival obs_clk]
set obs_inputs [get_ports {obs_rst_n obs_data* obs_valid scan_in[2]}]
set_input_delay {*}$obs -max $outside $obs_inputs
set_input_delay {*}$obs -min 0 $obs_inputs
set_output_delay {*}$obs -max $outside [get_ports {scan_out[2]}]
set_output_delay {*}$obs -min 0 [get_ports {scan_out[2]}]

set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {presetn apb_sel apb_enable apb_write apb_addr* apb_wdata* scan_in[3]}]
set_input_delay {*}$apb -max $outside $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr scan_out[3]}]
set_output_delay {*}$apb -max $outside $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# PATHS BETWEEN THE CLOCKS
# In shift every register takes its scan input and each chain stays on one clock, so a path from
# one clock to another captures nothing. The three trees are built apart and the core tree arrives
# about 340 ps after the APB tree, so these paths keep the functional mode's bound and get no hold
# check, as in that mode.
set_max_delay -ignore_clock_latency $period -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $period -from [get_clocks obs_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks obs_clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks obs_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks obs_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks obs_clk]
set_false_path -hold -from [get_clocks obs_clk] -to [get_clocks pclk]

# RESETS
# The resets stay released while shifting. Their ports keep the functional mode's bound, with no
# removal check, since each is asserted at once and released through its synchronizer.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n obs_rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n obs_rst_n presetn}]
