include = "signoff/txcal.limits.toml"
design = "design.json"

# The partition's timing views, written one corner a session. An early run can take others by -D chan_views=FOLDER.
[vars]
chan_views = "build/txcal_chan/abstract"

[files]
synth = "build/txcal/synth/synth.v"
def = "build/txcal/final.def"
gds = "build/txcal/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/txcal.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txcal.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "txcal_chan"
lef = "$chan_views/txcal_chan.lef"
gds = "build/txcal_chan/final.gds"
lib = { slow = "$chan_views/txcal_chan_slow.lib", typical = "$chan_views/txcal_chan_typical.lib", fast = "$chan_views/txcal_chan_fast.lib" }

# LANE WINDOW THROUGH THE PARTITION VIEW
[timing]
depth_derates = """The partition instances are derated by 1.6% instead of 5%. Their timing view gives a lane's data \
and its forwarded clock two arcs of about 430 ps each, from the partition's clock pin, with no common point, although \
both run on one clock path up to the lane's final clock buffer. Only the stage from that buffer to the top's pin is \
apart, budgeted at 130 ps with both port buffers. A 5% derate on 130 ps is 6.5 ps, which over a 430 ps arc is 1.5%, \
rounded up to 1.6%. A full derate on the arcs would add about 43 ps of skew that the layout does not have, more than \
the 40 ps window. The 1.6% applies to every arc of the partition instances, the configuration, measurement, sample \
and scan arcs as well as the lane arcs. The partition's own sign-off times its inside with 5%, and the flat timing of \
both levels, with 5% on every cell and net, is the check of every path across the partitions' pins, lane bits \
included; it is a must-pass step of the project's sign-off target."""

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are whole 32-bit words, so the two byte-address bits of PADDR are ignored, as the interface note states"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "obs_rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted at once and released through a two-stage reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_link_core.request", "u_register_link_core.acknowledge", "u_register_link_apb.request", "u_register_link_apb.acknowledge", "u_capture_link_core.request", "u_capture_link_core.acknowledge", "u_capture_link_obs.request", "u_capture_link_obs.acknowledge", "u_register_link_core.up", "u_capture_link_obs.up"]
gated_by = ["core_rst_n"]
reason = "request and acknowledge of each crossing's reset handshake, and the core and observation domains' out-of-reset state seen in pclk, through two-stage synchronizers. Each request's synchronizer is cleared by the reset of the domain that receives it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_toggle", "u_apb_regs.commit_toggle", "u_apb_regs.ack_toggle"]
gated_by = ["u_register_link_core.request_line", "u_register_link_core.u_acknowledge_sync.sync_out", "u_register_link_apb.request_line", "u_register_link_apb.u_acknowledge_sync.sync_out"]
reason = "request, commit and acknowledge toggles of the register crossing, whose synchronizers each side clears only while its reset handshake holds the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_meas_seq.start_toggle", "u_obs_capture.done_toggle"]
gated_by = ["u_capture_link_core.request_line", "u_capture_link_core.u_acknowledge_sync.sync_out", "u_capture_link_obs.request_line", "u_capture_link_obs.u_acknowledge_sync.sync_out"]
reason = "capture start and done toggles, whose synchronizers each side clears only while its reset handshake holds the other side"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_addr", "u_apb_regs.req_write", "u_apb_regs.req_wdata", "u_apb_regs.ack_rdata"]
reason = "address, write data and read answer held in registers from before the toggle until it has been seen"

[[crossing]]
scheme = "qualified"
from = ["u_meas_seq.start_tag", "u_meas_seq.start_offset", "u_obs_capture.done_tag", "u_obs_capture.done_stamp", "u_obs_capture.done_clip"]
reason = "capture tag and offset, and the done tag, time stamp and clip flag, held in registers from before the toggle until it has been seen"


# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout replaces the flip-flops by scan flip-flops and stitches the chains, and the RTL drives scan_out low"

# COVERAGE
[[coverage.exclude]]
module = "ref_capture"
text = ["default: begin"]
reason = "the state register is reset and every transition names one of the five defined states, so no input reaches the three unused state codes"

[[coverage.exclude]]
module = "corr_err"
text = ["end else if (!denominator_positive) begin"]
reason = "the peak is the lowest lag of the largest power, so P[k-1] < P[k] and P[k+1] <= P[k], and the denominator 2 P[k] - P[k-1] - P[k+1] is positive whenever the edge check before it has passed"

[[coverage.exclude]]
module = "cfg_bus"
text = ["rdata <= combined_valid ? combined_data : 32'd0;"]
reason = "every address that reaches the partitions decodes to a chain or lane block of exactly one partition, which answers long before the 17-cycle time-out, so the time-out never ends a read without an answer"

# POWER
# Release 1.1 brings the block's power at TT on the workload to 15% below release 1.0's 454 mW.
[[goal]]
figure = "power_mw"
max = 386

# Runs of the repaired drop rule, register crossing resets, marker runs, lane start and measurement
# status, beside the design's twelve
[[extra_bench]]
top = "txcal_tb"
files = ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeregfile_128x64.sv", "tb/txcal_tb_pkg.sv", "tb/txcal_tb.sv"]
plusargs = ["+test=drop_inflight", "+test=drop_unapplied", "+test=apb_reset_commit", "+test=core_reset_short", "+test=muted_chain", "+test=muted_start", "+test=status_poll", "+test=reset_twice"]
