{
  "top": "txcal",
  "files": [
    "rtl/txcal_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_link.sv",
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
    "rtl/txcal_chan.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/smp_in.sv",
    "rtl/ref_capture.sv",
    "rtl/obs_capture.sv",
    "rtl/corr.sv",
    "rtl/corr_err.sv",
    "rtl/lag_store.sv",
    "rtl/meas_seq.sv",
    "rtl/apb_regs.sv",
    "rtl/cfg_bus.sv",
    "rtl/txcal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "obs_clk",
      "period_ns": 2.712,
      "target_ns": 2.712
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "obs_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txcal_tb",
    "files": [
      "tb/txcal_tb_pkg.sv",
      "tb/txcal_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=farrow",
      "+test=marker",
      "+test=align",
      "+test=core_reset",
      "+test=obs_reset",
      "+test=apb_reset",
      "+test=fail_codes",
      "+test=obs_phase",
      "+test=loop",
      "+test=contention",
      "+test=arith"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txcal_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "txcal_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txcal/config.mk",
    "sdc": [
      "constraints/txcal.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
