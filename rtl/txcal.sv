// TXCAL top level: sample transport, observation path, correlator, APB and the four channel partitions.
module txcal
  import txcal_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // SAMPLE INPUT
  input  logic [31:0] smp0_data,
  input  logic        smp0_valid,
  input  logic        smp0_slot,
  input  logic [31:0] smp1_data,
  input  logic        smp1_valid,
  input  logic        smp1_slot,
  input  logic [31:0] smp2_data,
  input  logic        smp2_valid,
  input  logic        smp2_slot,
  input  logic [31:0] smp3_data,
  input  logic        smp3_valid,
  input  logic        smp3_slot,
  input  logic [31:0] smp4_data,
  input  logic        smp4_valid,
  input  logic        smp4_slot,
  input  logic [31:0] smp5_data,
  input  logic        smp5_valid,
  input  logic        smp5_slot,
  input  logic [31:0] smp6_data,
  input  logic        smp6_valid,
  input  logic        smp6_slot,
  input  logic [31:0] smp7_data,
  input  logic        smp7_valid,
  input  logic        smp7_slot,

  // LANE OUTPUT
  output logic [31:0] tx0_data,
  output logic        tx0_slot,
  output logic        tx0_clk,
  output logic [31:0] tx1_data,
  output logic        tx1_slot,
  output logic        tx1_clk,
  output logic [31:0] tx2_data,
  output logic        tx2_slot,
  output logic        tx2_clk,
  output logic [31:0] tx3_data,
  output logic        tx3_slot,
  output logic        tx3_clk,
  output logic [31:0] tx4_data,
  output logic        tx4_slot,
  output logic        tx4_clk,
  output logic [31:0] tx5_data,
  output logic        tx5_slot,
  output logic        tx5_clk,
  output logic [31:0] tx6_data,
  output logic        tx6_slot,
  output logic        tx6_clk,
  output logic [31:0] tx7_data,
  output logic        tx7_slot,
  output logic        tx7_clk,
  // OBSERVATION INPUT
  input  logic        obs_clk,
  input  logic        obs_rst_n,
  input  logic [31:0] obs_data,
  input  logic        obs_valid,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [12:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // CORE RESET
  // Synchronized once, then two register stages to every partition and to the
  // top's own core logic, so that all of them leave reset in the same cycle.
  // The second stage is copied for each unit of the south band, so that no
  // reset wire spans the die within one cycle.
  logic             core_rst_sync_n;
  logic             core_rst_stage_n;
  logic             core_rst_n;
  logic [CHANS-1:0] chan_rst_n;
  logic [CHANS-1:0] smp_rst_n;     // sample input under each partition
  logic             tap_rst_n;
  logic             ref_rst_n;
  logic             obs_read_rst_n;
  logic             corr_rst_n;
  logic             err_rst_n;
  logic             seq_rst_n;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_stage_n <= core_rst_sync_n;
    core_rst_n       <= core_rst_stage_n;
    tap_rst_n        <= core_rst_stage_n;
    ref_rst_n        <= core_rst_stage_n;
    obs_read_rst_n   <= core_rst_stage_n;
    corr_rst_n       <= core_rst_stage_n;
    err_rst_n        <= core_rst_stage_n;
    seq_rst_n        <= core_rst_stage_n;
    for (int p = 0; p < CHANS; p++) begin
      chan_rst_n[p] <= core_rst_stage_n;
      smp_rst_n[p]  <= core_rst_stage_n;
    end
  end

  // OBSERVATION AND APB RESETS
  logic obs_rst_sync_n;
  logic apb_rst_n;

  reset_sync u_obs_reset_sync (
    .clk         (obs_clk),
    .async_rst_n (obs_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (obs_rst_sync_n)
  );

  reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  // REGISTER CROSSING RESET HANDSHAKE
  // The core side acts on the APB side's request four core cycles after its
  // synchronizer, so that a commit sent at a pclk edge before presetn fell is
  // applied first. The request leaves at a later pclk edge than the commit and
  // both pass two-stage synchronizers, so the request comes out at most one
  // core cycle before the commit. The commit then takes three more cycles to
  // be applied (commit level, APPLY, the write and cfg_request), so four
  // stages cover it whatever the ratio of the two clocks.
  logic apb_register_request;
  logic apb_register_acknowledge;
  logic core_register_request;
  logic core_register_acknowledge;
  logic register_clear_apb;
  logic register_run_apb;
  logic core_reset_apb;
  logic register_clear_core;
  logic register_run_core;
  logic core_up;
  logic register_link_core_n;

  reset_link #(
    .STAGES (4)
  ) u_register_link_core (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .peer_request_in     (apb_register_request),
    .peer_acknowledge_in (apb_register_acknowledge),
    .request             (core_register_request),
    .acknowledge         (core_register_acknowledge),
    .peer_reset          (),
    .clear               (register_clear_core),
    .run                 (register_run_core),
    .up                  (core_up)
  );

  reset_link u_register_link_apb (
    .clk                 (pclk),
    .rst_n               (apb_rst_n),
    .peer_request_in     (core_register_request),
    .peer_acknowledge_in (core_register_acknowledge),
    .request             (apb_register_request),
    .acknowledge         (apb_register_acknowledge),
    .peer_reset          (core_reset_apb),
    .clear               (register_clear_apb),
    .run                 (register_run_apb),
    .up                  ()
  );

  // Completion registers of the configuration bus and the lag store
  assign register_link_core_n = core_rst_n & ~register_clear_core;

  // CAPTURE CROSSING RESET HANDSHAKE
  logic obs_capture_request;
  logic obs_capture_acknowledge;
  logic core_capture_request;
  logic core_capture_acknowledge;
  logic capture_clear_core;
  logic capture_run_core;
  logic obs_reset_core;
  logic capture_clear_obs;
  logic capture_run_obs;
  logic obs_up;

  reset_link u_capture_link_core (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .peer_request_in     (obs_capture_request),
    .peer_acknowledge_in (obs_capture_acknowledge),
    .request             (core_capture_request),
    .acknowledge         (core_capture_acknowledge),
    .peer_reset          (obs_reset_core),
    .clear               (capture_clear_core),
    .run                 (capture_run_core),
    .up                  ()
  );

  reset_link u_capture_link_obs (
    .clk                 (obs_clk),
    .rst_n               (obs_rst_sync_n),
    .peer_request_in     (core_capture_request),
    .peer_acknowledge_in (core_capture_acknowledge),
    .request             (obs_capture_request),
    .acknowledge         (obs_capture_acknowledge),
    .peer_reset          (),
    .clear               (capture_clear_obs),
    .run                 (capture_run_obs),
    .up                  (obs_up)
  );

  // DOMAINS UP, SEEN IN PCLK
  // Without reset, so the first access after an APB reset already sees the
  // core and the observation domain as they are.
  logic core_up_apb;
  logic obs_up_apb;

  cdc_sync u_core_up_apb (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (core_up),
    .sync_out (core_up_apb)
  );

  cdc_sync u_obs_up_apb (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (obs_up),
    .sync_out (obs_up_apb)
  );

  // SAMPLE INPUT
  logic [LANES-1:0][31:0] smp_data;
  logic [LANES-1:0]       smp_valid;
  logic [LANES-1:0]       smp_slot;
  logic [LANES-1:0][31:0] lane_data;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_slot;
  logic [LANES-1:0]       lane_aligned;
  logic [CHAINS-1:0]      chain_valid;
  logic [4:0]             tap_chain;
  logic [31:0]            tap_sample;
  logic                   tap_valid;
  logic                   tap_hit;
  logic                   tap_chain0;

  assign smp_data[0]  = smp0_data;
  assign smp_valid[0] = smp0_valid;
  assign smp_slot[0]  = smp0_slot;

  assign smp_data[1]  = smp1_data;
  assign smp_valid[1] = smp1_valid;
  assign smp_slot[1]  = smp1_slot;

  assign smp_data[2]  = smp2_data;
  assign smp_valid[2] = smp2_valid;
  assign smp_slot[2]  = smp2_slot;

  assign smp_data[3]  = smp3_data;
  assign smp_valid[3] = smp3_valid;
  assign smp_slot[3]  = smp3_slot;

  assign smp_data[4]  = smp4_data;
  assign smp_valid[4] = smp4_valid;
  assign smp_slot[4]  = smp4_slot;

  assign smp_data[5]  = smp5_data;
  assign smp_valid[5] = smp5_valid;
  assign smp_slot[5]  = smp5_slot;

  assign smp_data[6]  = smp6_data;
  assign smp_valid[6] = smp6_valid;
  assign smp_slot[6]  = smp6_slot;

  assign smp_data[7]  = smp7_data;
  assign smp_valid[7] = smp7_valid;
  assign smp_slot[7]  = smp7_slot;

  smp_in u_smp_in (
    .clk          (clk),
    .lane_rst_n   (smp_rst_n),
    .tap_rst_n    (tap_rst_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_slot     (smp_slot),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .lane_slot    (lane_slot),
    .lane_aligned (lane_aligned),
    .chain_valid  (chain_valid),
    .tap_chain    (tap_chain),
    .tap_sample   (tap_sample),
    .tap_valid    (tap_valid),
    .tap_hit      (tap_hit),
    .tap_chain0   (tap_chain0)
  );

  // REFERENCE CAPTURE
  logic        ref_start;
  logic        ref_buffer;
  logic        ref_abort;
  logic        ref_done;
  logic [15:0] ref_stamp;
  logic        ref_all_valid;
  logic [31:0] ref_energy;
  logic        ref_read_enable;
  logic        ref_read_buffer;
  logic [8:0]  ref_read_addr;
  logic [63:0] ref_read_data;

  ref_capture u_ref_capture (
    .clk          (clk),
    .rst_n        (ref_rst_n),
    .test_enable  (test_enable),
    .start        (ref_start),
    .start_buffer (ref_buffer),
    .abort        (ref_abort),
    .done         (ref_done),
    .stamp        (ref_stamp),
    .all_valid    (ref_all_valid),
    .energy       (ref_energy),
    .tap_sample   (tap_sample),
    .tap_valid    (tap_valid),
    .tap_hit      (tap_hit),
    .tap_chain0   (tap_chain0),
    .read_enable  (ref_read_enable),
    .read_buffer  (ref_read_buffer),
    .read_addr    (ref_read_addr),
    .read_data    (ref_read_data)
  );

  // OBSERVATION CAPTURE
  logic        start_toggle;
  logic [3:0]  start_tag;
  logic [15:0] start_offset;
  logic        done_toggle;
  logic [3:0]  done_tag;
  logic [15:0] done_stamp;
  logic        done_clip;
  logic        obs_read_enable;
  logic        obs_read_buffer;
  logic [8:0]  obs_read_addr;
  logic [63:0] obs_read_data;

  obs_capture u_obs_capture (
    .obs_clk      (obs_clk),
    .obs_rst_n    (obs_rst_sync_n),
    .link_clear   (capture_clear_obs),
    .link_run     (capture_run_obs),
    .test_enable  (test_enable),
    .obs_data     (obs_data),
    .obs_valid    (obs_valid),
    .start_toggle (start_toggle),
    .start_tag    (start_tag),
    .start_offset (start_offset),
    .done_toggle  (done_toggle),
    .done_tag     (done_tag),
    .done_stamp   (done_stamp),
    .done_clip    (done_clip),
    .clk          (clk),
    .rst_n        (obs_read_rst_n),
    .read_enable  (obs_read_enable),
    .read_buffer  (obs_read_buffer),
    .read_addr    (obs_read_addr),
    .read_data    (obs_read_data)
  );

  // CORRELATOR
  logic        corr_start;
  logic        corr_buffer;
  logic [4:0]  corr_chain;
  logic        corr_abort;
  logic        corr_done;
  logic [31:0] corr_cycles;
  logic        lag_write;
  logic [8:0]  lag_write_addr;
  logic [63:0] lag_write_data;

  corr u_corr (
    .clk             (clk),
    .rst_n           (corr_rst_n),
    .test_enable     (test_enable),
    .start           (corr_start),
    .start_buffer    (corr_buffer),
    .start_chain     (corr_chain),
    .abort           (corr_abort),
    .done            (corr_done),
    .cycles          (corr_cycles),
    .ref_read_enable (ref_read_enable),
    .ref_read_buffer (ref_read_buffer),
    .ref_read_addr   (ref_read_addr),
    .ref_read_data   (ref_read_data),
    .obs_read_enable (obs_read_enable),
    .obs_read_buffer (obs_read_buffer),
    .obs_read_addr   (obs_read_addr),
    .obs_read_data   (obs_read_data),
    .lag_write       (lag_write),
    .lag_addr        (lag_write_addr),
    .lag_data        (lag_write_data)
  );

  // LAG STORE
  logic        err_read;
  logic [8:0]  err_read_addr;
  logic        err_read_valid;
  logic [63:0] err_read_data;
  logic        apb_lag_read;
  logic [9:0]  apb_lag_addr;
  logic        apb_lag_valid;
  logic [31:0] apb_lag_data;

  lag_store u_lag_store (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .link_rst_n (register_link_core_n),
    .write      (lag_write),
    .write_addr (lag_write_addr),
    .write_data (lag_write_data),
    .err_read   (err_read),
    .err_addr   (err_read_addr),
    .err_valid  (err_read_valid),
    .err_data   (err_read_data),
    .apb_read   (apb_lag_read),
    .apb_addr   (apb_lag_addr),
    .apb_valid  (apb_lag_valid),
    .apb_data   (apb_lag_data)
  );

  // ERROR DETECTOR
  logic        err_start;
  logic [4:0]  err_chain;
  logic        err_buffer;
  logic [15:0] err_stamp_diff;
  logic        err_all_valid;
  logic [31:0] err_energy;
  logic        err_clip;
  logic        err_abort;
  logic        err_busy;
  logic        err_result;
  logic [3:0]  err_code;
  logic [4:0]  err_result_chain;
  logic        err_result_buffer;
  logic        err_send;
  logic [19:0] err_delay;
  logic [15:0] err_phase;
  logic [15:0] obs_offset;
  logic [31:0] ref_energy_min;
  logic [31:0] peak_min;
  logic        offset_clear;
  logic [15:0] offset;
  logic        offset_valid;
  logic [19:0] meas_delay;
  logic [15:0] meas_phase;
  logic [31:0] last_energy;
  logic [31:0] peak_power;
  logic [15:0] count_sent;
  logic [15:0] count_failed;

  corr_err u_corr_err (
    .clk            (clk),
    .rst_n          (err_rst_n),
    .abort          (err_abort),
    .start          (err_start),
    .start_chain    (err_chain),
    .start_buffer   (err_buffer),
    .stamp_diff     (err_stamp_diff),
    .ref_all_valid  (err_all_valid),
    .ref_energy     (err_energy),
    .obs_clip       (err_clip),
    .busy           (err_busy),
    .read           (err_read),
    .read_addr      (err_read_addr),
    .read_valid     (err_read_valid),
    .read_data      (err_read_data),
    .ref_energy_min (ref_energy_min),
    .peak_min       (peak_min),
    .offset_clear   (offset_clear),
    .obs_down       (obs_reset_core),
    .result         (err_result),
    .result_code    (err_code),
    .result_chain   (err_result_chain),
    .result_buffer  (err_result_buffer),
    .send           (err_send),
    .send_delay     (err_delay),
    .send_phase     (err_phase),
    .offset         (offset),
    .offset_valid   (offset_valid),
    .meas_delay     (meas_delay),
    .meas_phase     (meas_phase),
    .last_energy    (last_energy),
    .peak_power     (peak_power),
    .count_sent     (count_sent),
    .count_failed   (count_failed)
  );

  // MEASUREMENT SEQUENCER
  logic                                   meas_start_write;
  logic [4:0]                             meas_start_chain;
  logic [CHANS-1:0][CHAINS_PER_CHAN-1:0]  chan_pending;
  logic [CHANS-1:0]                       meas_valid;
  logic [CHANS-1:0]                       meas_start;
  logic [CHANS-1:0][4:0]                  meas_chain;
  logic [CHANS-1:0]                       meas_buffer;
  logic [CHANS-1:0][19:0]                 meas_delay_err;
  logic [CHANS-1:0][15:0]                 meas_phase_err;
  logic                                   capture_busy;
  logic                                   correlator_busy;
  logic [3:0]                             last_code;
  logic [4:0]                             last_chain;
  logic [15:0]                            count_refused;

  meas_seq u_meas_seq (
    .clk              (clk),
    .rst_n            (seq_rst_n),
    .link_clear       (capture_clear_core),
    .link_run         (capture_run_core),
    .start_write      (meas_start_write),
    .start_chain      (meas_start_chain),
    .obs_offset       (obs_offset),
    .chan_pending     (chan_pending),
    .lane_aligned     (lane_aligned),
    .chain_valid      (chain_valid),
    .tap_chain        (tap_chain),
    .ref_start        (ref_start),
    .ref_buffer       (ref_buffer),
    .ref_abort        (ref_abort),
    .ref_done         (ref_done),
    .ref_stamp        (ref_stamp),
    .ref_all_valid    (ref_all_valid),
    .ref_energy       (ref_energy),
    .start_toggle     (start_toggle),
    .start_tag        (start_tag),
    .start_offset     (start_offset),
    .done_toggle      (done_toggle),
    .done_tag         (done_tag),
    .done_stamp       (done_stamp),
    .done_clip        (done_clip),
    .corr_start       (corr_start),
    .corr_buffer      (corr_buffer),
    .corr_chain       (corr_chain),
    .corr_abort       (corr_abort),
    .corr_done        (corr_done),
    .err_start        (err_start),
    .err_chain        (err_chain),
    .err_buffer       (err_buffer),
    .err_stamp_diff   (err_stamp_diff),
    .err_all_valid    (err_all_valid),
    .err_energy       (err_energy),
    .err_clip         (err_clip),
    .err_abort        (err_abort),
    .err_busy         (err_busy),
    .err_result       (err_result),
    .err_code         (err_code),
    .err_result_chain (err_result_chain),
    .err_result_buffer (err_result_buffer),
    .err_send         (err_send),
    .err_delay        (err_delay),
    .err_phase        (err_phase),
    .meas_valid       (meas_valid),
    .meas_start       (meas_start),
    .meas_chain       (meas_chain),
    .meas_buffer      (meas_buffer),
    .meas_delay_err   (meas_delay_err),
    .meas_phase_err   (meas_phase_err),
    .capture_busy     (capture_busy),
    .correlator_busy  (correlator_busy),
    .last_code        (last_code),
    .last_chain       (last_chain),
    .count_refused    (count_refused)
  );

  // TOP REGISTERS, ONE STAGE EACH WAY
  // The register port is at the west edge and the sequencer and error
  // detector are in the middle of the south band, so settings and status
  // take one more cycle on the way. Software cannot see it, because every
  // access crosses to the core clock and back.
  logic [15:0] port_obs_offset;
  logic [31:0] port_ref_energy_min;
  logic [31:0] port_peak_min;
  logic        port_meas_start_write;
  logic [4:0]  port_meas_start_chain;
  logic        port_offset_clear;
  logic        port_capture_busy;
  logic        port_correlator_busy;
  logic        port_offset_valid;
  logic [15:0] port_offset;
  logic [3:0]  port_last_code;
  logic [4:0]  port_last_chain;
  logic [19:0] port_meas_delay;
  logic [15:0] port_meas_phase;
  logic [31:0] port_corr_cycles;
  logic [15:0] port_count_sent;
  logic [15:0] port_count_failed;
  logic [15:0] port_count_refused;
  logic [31:0] port_last_energy;
  logic [31:0] port_peak_power;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      meas_start_write <= 1'b0;
      offset_clear     <= 1'b0;
    end else begin
      meas_start_write <= port_meas_start_write;
      offset_clear     <= port_offset_clear;
    end
  end

  always_ff @(posedge clk) begin
    obs_offset           <= port_obs_offset;
    ref_energy_min       <= port_ref_energy_min;
    peak_min             <= port_peak_min;
    meas_start_chain     <= port_meas_start_chain;
    port_capture_busy    <= capture_busy;
    port_correlator_busy <= correlator_busy;
    port_offset_valid    <= offset_valid;
    port_offset          <= offset;
    port_last_code       <= last_code;
    port_last_chain      <= last_chain;
    port_meas_delay      <= meas_delay;
    port_meas_phase      <= meas_phase;
    port_corr_cycles     <= corr_cycles;
    port_count_sent      <= count_sent;
    port_count_failed    <= count_failed;
    port_count_refused   <= count_refused;
    port_last_energy     <= last_energy;
    port_peak_power      <= peak_power;
  end

  // APB AND TOP REGISTERS
  logic        cfg_request;
  logic        cfg_request_write;
  logic [9:0]  cfg_request_addr;
  logic [31:0] cfg_request_wdata;
  logic        cfg_done;
  logic [31:0] cfg_answer;

  apb_regs u_apb_regs (
    .pclk             (pclk),
    .apb_rst_n        (apb_rst_n),
    .apb_link_clear   (register_clear_apb),
    .apb_link_run     (register_run_apb),
    .core_reset_apb   (core_reset_apb),
    .core_up_apb      (core_up_apb),
    .obs_up_apb       (obs_up_apb),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_link_clear  (register_clear_core),
    .core_link_run    (register_run_core),
    .obs_offset       (port_obs_offset),
    .ref_energy_min   (port_ref_energy_min),
    .peak_min         (port_peak_min),
    .meas_start_write (port_meas_start_write),
    .meas_start_chain (port_meas_start_chain),
    .offset_clear     (port_offset_clear),
    .capture_busy     (port_capture_busy),
    .correlator_busy  (port_correlator_busy),
    .offset_valid     (port_offset_valid),
    .offset           (port_offset),
    .last_code        (port_last_code),
    .last_chain       (port_last_chain),
    .meas_delay       (port_meas_delay),
    .meas_phase       (port_meas_phase),
    .corr_cycles      (port_corr_cycles),
    .count_sent       (port_count_sent),
    .count_failed     (port_count_failed),
    .count_refused    (port_count_refused),
    .ref_energy       (port_last_energy),
    .peak_power       (port_peak_power),
    .cfg_request      (cfg_request),
    .cfg_write        (cfg_request_write),
    .cfg_addr         (cfg_request_addr),
    .cfg_wdata        (cfg_request_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_answer),
    .lag_read         (apb_lag_read),
    .lag_addr         (apb_lag_addr),
    .lag_valid        (apb_lag_valid),
    .lag_rdata        (apb_lag_data)
  );

  // CONFIGURATION BUS
  logic [CHANS-1:0]                  cfg_valid;
  logic [CHANS-1:0]                  cfg_write;
  logic [CHANS-1:0][CFG_ADDR_W-1:0]  cfg_addr;
  logic [CHANS-1:0][31:0]            cfg_wdata;
  logic [CHANS-1:0][31:0]            cfg_rdata;
  logic [CHANS-1:0]                  cfg_rvalid;

  cfg_bus u_cfg_bus (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .link_rst_n (register_link_core_n),
    .request    (cfg_request),
    .write      (cfg_request_write),
    .addr       (cfg_request_addr),
    .wdata      (cfg_request_wdata),
    .done       (cfg_done),
    .rdata      (cfg_answer),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_rvalid (cfg_rvalid)
  );

  // CHANNEL PARTITIONS
  // Scan chains 4 + 4p .. 7 + 4p are the chains of partition p. The top's own
  // chains 0 to 3 are stitched in the layout.
  assign scan_out[3:0] = '0;

  txcal_chan u_chan0 (
    .clk            (clk),
    .rst_n          (chan_rst_n[0]),
    .chan_id        (2'd0),
    .smp0_data      (lane_data[0]),
    .smp0_valid     (lane_valid[0]),
    .smp0_slot      (lane_slot[0]),
    .smp1_data      (lane_data[1]),
    .smp1_valid     (lane_valid[1]),
    .smp1_slot      (lane_slot[1]),
    .tx0_data       (tx0_data),
    .tx0_slot       (tx0_slot),
    .tx0_clk        (tx0_clk),
    .tx1_data       (tx1_data),
    .tx1_slot       (tx1_slot),
    .tx1_clk        (tx1_clk),
    .cfg_valid      (cfg_valid[0]),
    .cfg_write      (cfg_write[0]),
    .cfg_addr       (cfg_addr[0]),
    .cfg_wdata      (cfg_wdata[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .cfg_rvalid     (cfg_rvalid[0]),
    .meas_valid     (meas_valid[0]),
    .meas_start     (meas_start[0]),
    .meas_chain     (meas_chain[0]),
    .meas_buffer    (meas_buffer[0]),
    .meas_delay_err (meas_delay_err[0]),
    .meas_phase_err (meas_phase_err[0]),
    .meas_pending   (chan_pending[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  txcal_chan u_chan1 (
    .clk            (clk),
    .rst_n          (chan_rst_n[1]),
    .chan_id        (2'd1),
    .smp0_data      (lane_data[2]),
    .smp0_valid     (lane_valid[2]),
    .smp0_slot      (lane_slot[2]),
    .smp1_data      (lane_data[3]),
    .smp1_valid     (lane_valid[3]),
    .smp1_slot      (lane_slot[3]),
    .tx0_data       (tx2_data),
    .tx0_slot       (tx2_slot),
    .tx0_clk        (tx2_clk),
    .tx1_data       (tx3_data),
    .tx1_slot       (tx3_slot),
    .tx1_clk        (tx3_clk),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write[1]),
    .cfg_addr       (cfg_addr[1]),
    .cfg_wdata      (cfg_wdata[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .cfg_rvalid     (cfg_rvalid[1]),
    .meas_valid     (meas_valid[1]),
    .meas_start     (meas_start[1]),
    .meas_chain     (meas_chain[1]),
    .meas_buffer    (meas_buffer[1]),
    .meas_delay_err (meas_delay_err[1]),
    .meas_phase_err (meas_phase_err[1]),
    .meas_pending   (chan_pending[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  txcal_chan u_chan2 (
    .clk            (clk),
    .rst_n          (chan_rst_n[2]),
    .chan_id        (2'd2),
    .smp0_data      (lane_data[4]),
    .smp0_valid     (lane_valid[4]),
    .smp0_slot      (lane_slot[4]),
    .smp1_data      (lane_data[5]),
    .smp1_valid     (lane_valid[5]),
    .smp1_slot      (lane_slot[5]),
    .tx0_data       (tx4_data),
    .tx0_slot       (tx4_slot),
    .tx0_clk        (tx4_clk),
    .tx1_data       (tx5_data),
    .tx1_slot       (tx5_slot),
    .tx1_clk        (tx5_clk),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write[2]),
    .cfg_addr       (cfg_addr[2]),
    .cfg_wdata      (cfg_wdata[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .cfg_rvalid     (cfg_rvalid[2]),
    .meas_valid     (meas_valid[2]),
    .meas_start     (meas_start[2]),
    .meas_chain     (meas_chain[2]),
    .meas_buffer    (meas_buffer[2]),
    .meas_delay_err (meas_delay_err[2]),
    .meas_phase_err (meas_phase_err[2]),
    .meas_pending   (chan_pending[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  txcal_chan u_chan3 (
    .clk            (clk),
    .rst_n          (chan_rst_n[3]),
    .chan_id        (2'd3),
    .smp0_data      (lane_data[6]),
    .smp0_valid     (lane_valid[6]),
    .smp0_slot      (lane_slot[6]),
    .smp1_data      (lane_data[7]),
    .smp1_valid     (lane_valid[7]),
    .smp1_slot      (lane_slot[7]),
    .tx0_data       (tx6_data),
    .tx0_slot       (tx6_slot),
    .tx0_clk        (tx6_clk),
    .tx1_data       (tx7_data),
    .tx1_slot       (tx7_slot),
    .tx1_clk        (tx7_clk),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write[3]),
    .cfg_addr       (cfg_addr[3]),
    .cfg_wdata      (cfg_wdata[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .cfg_rvalid     (cfg_rvalid[3]),
    .meas_valid     (meas_valid[3]),
    .meas_start     (meas_start[3]),
    .meas_chain     (meas_chain[3]),
    .meas_buffer    (meas_buffer[3]),
    .meas_delay_err (meas_delay_err[3]),
    .meas_phase_err (meas_phase_err[3]),
    .meas_pending   (chan_pending[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

endmodule
