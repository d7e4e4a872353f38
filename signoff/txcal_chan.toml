include = "signoff/txcal_chan.limits.toml"
design = "designs/txcal_chan.json"

[files]
synth = "build/txcal_chan/synth/synth.v"
def = "build/txcal_chan/final.def"
gds = "build/txcal_chan/final.gds"

# MACROS OF THE TOP, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/txcal_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txcal_chan.shift.sdc"]

# PORT BUDGETS
# The lane window is signed here on the partition's own layout, where a lane's data and clock get
# credit for the clock path they share.
[[timing.port]]
name = ["tx*_data*", "tx*_slot"]
modes = ["func"]
output_ns = [0.040, -0.040]
against = "pin"
both_edges = true

# Every other port meets a register of the top: the transport registers of the sample lanes, the
# configuration and measurement bus registers and the last stage of the reset pipeline. With those
# placed next to the partition's pins, 40% of the period outside covers their clock-to-output or
# setup and the wire, as it does for the top's own ports.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout replaces the flip-flops by scan flip-flops and stitches the chains, and the RTL drives scan_out low"

# POWER
# The block's goal for release 1.1 is 386 mW. With the SRAM clocks gated the top took 77.2 mW of it
# in its trial layout, which leaves 77 mW to each of the four partitions.
[[goal]]
figure = "power_mw"
max = 77

# Runs of the repaired drop rule, marker runs and lane start, beside the design's twelve
[[extra_bench]]
top = "txcal_tb"
files = ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeregfile_128x64.sv", "tb/txcal_tb_pkg.sv", "tb/txcal_tb.sv"]
plusargs = ["+test=drop_inflight", "+test=drop_unapplied", "+test=muted_chain", "+test=muted_start"]
