{
  "top": "txcal_chan",
  "files": [
    "rtl/txcal_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/cdc_sync.sv",
    "rtl/lane_delay.sv",
    "rtl/lane_farrow.sv",
    "rtl/lane_sine_rom.sv",
    "rtl/lane_nco.sv",
    "rtl/lane_rotator.sv",
    "rtl/lane_tx.sv",
    "rtl/lane.sv",
    "rtl/chan_settings.sv",
    "rtl/chan_track.sv",
    "rtl/chan_cfg.sv",
    "rtl/txcal_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.678, "target_ns": 0.678}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/txcal_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/txcal_chan/config.mk", "sdc": ["constraints/txcal_chan.func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
