# Transmit delay and phase calibration block, top level (ASAP7).
# Targets from the block's specification, with the outline fixed at RTL freeze.
kind = "block"
kit = "asap7"
cells = 70000                        # ceiling: twice the top's own estimate of 35,000

[limits]
ir_drop_pct = 1.2                    # top's share of the 2% per rail, as its mesh carries the four partitions' current; each channel partition holds 0.8

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0        # 3 mW assumed for each SRAM macro
macro_mw.fakeregfile_128x64 = 3.0

# CLOCKS, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.678                    # 1474.56 MHz core clock
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["tx*_clk"]
modes = ["func"]
period_ns = 1.356                    # 737.28 MHz forwarded lane clocks, core clock divided by two
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["obs_clk"]
modes = ["func"]
period_ns = 2.712                    # 368.64 MHz observation clock
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0                     # 100 MHz APB clock
uncertainty_ns = [0.008, 0.020]

# CLOCKS, scan shift mode
[[timing.clock]]
name = ["tx*_clk"]
modes = ["shift"]
period_ns = 20.0                     # a forwarded clock, if defined in shift, is the 100 MHz shift clock divided by two
uncertainty_ns = [0.008, 0.020]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                     # 100 MHz scan shift
uncertainty_ns = [0.008, 0.020]

# PORTS, functional mode
[[timing.port]]
name = ["smp*"]
modes = ["func"]
input_ns = [0.0, 0.270]              # sample input from the precoder

[[timing.port]]
name = ["obs_data*", "obs_valid"]
modes = ["func"]
input_ns = [0.45, 1.20]              # data change no earlier than 0.45 ns and settle by 1.20 ns after obs_clk rises at the pin
against = "pin"

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["tx*_data*", "tx*_slot"]
modes = ["func"]
output_ns = [0.040, -0.040]          # every bit within 40 ps of its lane clock edge at the pins, both edges
against = "pin"
both_edges = true

# PORTS, every mode: drivers, loads and test ports
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
input_pct = [0.0, 40.0]              # scan and test ports: 40% of the shift or functional period
output_pct = [0.0, 40.0]

# THROUGHPUT AND LATENCY, from the top-level testbench
[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 23

[[goal]]
figure = "bench_corr_cycles"
max = 4200

# OUTLINE, fixed at RTL freeze: four partitions at 68% starting utilization in a row, 1.605:1
[[goal]]
figure = "die_area_um2"
max = 111907                         # 423.792 x 264.060 um
