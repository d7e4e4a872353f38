source /opt/signoff/sdc.tcl

# CORE CLOCK
set period 678
create_clock -name clk -period $period [get_ports clk]

# LANE CLOCKS
# Lane k is divided from the core clock in partition k / 2 and created on the top's own port, so that
# the lane window is measured at the pins through the partition's timing view.
for {set lane 0} {$lane < 8} {incr lane} {
    create_generated_clock -name tx${lane}_clk -source [get_ports clk] -divide_by 2 [get_ports tx${lane}_clk]
}

# OBSERVATION CLOCK
set obs_period 2712
create_clock -name obs_clk -period $obs_period [get_ports obs_clk]

# APB CLOCK
set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]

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

# SRAM DERATES
# Both SRAM macros have a typical view only, so their delays and checks are derated by 10% at every
# corner instead of 5%.
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */$macro]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

# PARTITION DERATES
# A lane's data and its clock share the partition's clock path (about 430 ps from the clock pin to a
# lane port) up to the lane's final clock buffer, yet the view gives each port its own arc with no
# common point. Only the stage from that buffer to the pin (130 ps, both port buffers counted) is
# apart, so 5% of 130 ps spread over the 430 ps arc gives 6.5 / 430 = 1.5%, set here as 1.6%.
# The derate applies to every arc of the partitions (configuration, measurement, sample and scan
# too). The flat timing of both levels, with 5% on every cell and net, is the check of those
# paths, and it must pass in the sign-off target.
set partitions [get_cells u_chan*]
set_timing_derate -early -cell_delay 0.984 $partitions
set_timing_derate -late -cell_delay 1.016 $partitions

# SAMPLE INPUT
set core [at_mean_arrival clk]
set samples [get_ports smp*]
set_input_delay {*}$core -max 270 $samples
set_input_delay {*}$core -min 0 $samples

# LANE OUTPUTS
# Data and slot leave on every edge of the lane clock, within 40 ps of it at the pins.
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_outputs [get_ports "tx${lane}_data* tx${lane}_slot"]
    set_output_delay -clock tx${lane}_clk -max -40 $lane_outputs
    set_output_delay -clock tx${lane}_clk -min 40 $lane_outputs
    set_output_delay -clock tx${lane}_clk -clock_fall -add_delay -max -40 $lane_outputs
    set_output_delay -clock tx${lane}_clk -clock_fall -add_delay -min 40 $lane_outputs

    # The lane clock edge and the data it frames come from the same core clock edge, as the testbench
    # assertion lane_edge_pairing in tb/txcal_tb.sv checks on every lane, so setup and hold are both
    # checked at that one instant. The shift is counted in core clock periods (-start), because -end
    # would move the check by a whole lane clock period and pair the wrong edges.
    set_multicycle_path 0 -setup -start -from [get_clocks clk] -to $lane_outputs
    set_multicycle_path -1 -hold -start -from [get_clocks clk] -to $lane_outputs
}

# OBSERVATION INPUT
# The converter's data change no earlier than 450 ps and settle by 1200 ps after obs_clk rises at the pin.
set observation [get_ports {obs_data* obs_valid}]
set_input_delay -clock obs_clk -max 1200 $observation
set_input_delay -clock obs_clk -min 450 $observation

# APB
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 and 1 and the partitions' chains 4 to 19 run on the core clock, chain 2 on obs_clk and
# chain 3 on pclk. Each has 40% of its clock's period outside.
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.4 * $period}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.4 * $period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

set obs [at_mean_arrival obs_clk]
set_input_delay {*}$obs -max [expr {0.4 * $obs_period}] [get_ports {scan_in[2]}]
set_input_delay {*}$obs -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$obs -max [expr {0.4 * $obs_period}] [get_ports {scan_out[2]}]
set_output_delay {*}$obs -min 0 [get_ports {scan_out[2]}]

set_input_delay {*}$apb -max [expr {0.4 * $apb_period}] [get_ports {scan_in[3]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$apb -max [expr {0.4 * $apb_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[3]}]

# PARTITION SCAN PINS
# With scan enable low, no partition output depends on its scan inputs, which the partition's own
# equivalence proof shows (scan enable held at 0 against RTL that leaves scan_in unread), and its
# scan outputs only move while shifting. The partition's timing view cannot carry the case
# analysis, so it gives these pins core-clock setup checks across a 300 um route from the west
# edge. Their setup is left to the shift mode here; hold stays checked.
set_false_path -setup -through [get_pins {u_chan*/scan_in* u_chan*/scan_out*}]

# TEST CONTROLS
# Scan enable and test mode are low in functional operation. Held here by case analysis, so the
# scan shift paths and the test enables of the clock gates are timed in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# RESETS
# Each reset is asserted asynchronously and released through a two-stage synchronizer in its own
# domain, so its port is bounded by that domain's period and removal is not checked.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $obs_period -from [get_ports obs_rst_n]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n obs_rst_n presetn}]

# APB AND CORE CROSSING
# The APB side reaches the core by request, acknowledge and commit toggles, each through a two-stage
# synchronizer, with address, write data and read answer held in registers until the toggle is seen.
# The request and acknowledge of each side's reset handshake cross through synchronizers too.
# Bounded by the core period so that the held data settle before the toggle is seen, with no hold
# check because they are taken only then.
set_max_delay -ignore_clock_latency $period -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# OBSERVATION AND CORE CROSSING
# Capture start and done pass by toggle synchronizers, with the buffer tag and offset, and the time
# stamp and clip flag of the done, held in registers until the toggle is seen. The reset handshake
# crosses through synchronizers too, and the samples pass through the two-clock register files,
# which the timer does not time across. Bounded and unchecked for hold as above.
set_max_delay -ignore_clock_latency $period -from [get_clocks obs_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks obs_clk]
set_false_path -hold -from [get_clocks obs_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks obs_clk]

# OBSERVATION STATE TO APB
# Whether the observation domain is out of reset reaches BLOCK_STATUS through a two-stage
# synchronizer, bounded by the observation period, the smaller of the two, with no hold check.
set_max_delay -ignore_clock_latency $obs_period -from [get_clocks obs_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks obs_clk] -to [get_clocks pclk]
