// Channel partition: two transmit lanes with the settings and tracking loop of their eight chains.
module txcal_chan
  import txcal_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              chan_id,

  // SAMPLE LANES
  input  logic [31:0]             smp0_data,
  input  logic                    smp0_valid,
  input  logic                    smp0_slot,
  input  logic [31:0]             smp1_data,
  input  logic                    smp1_valid,
  input  logic                    smp1_slot,

  // TRANSMIT LANES
  output logic [31:0]             tx0_data,
  output logic                    tx0_slot,
  output logic                    tx0_clk,
  output logic [31:0]             tx1_data,
  output logic                    tx1_slot,
  output logic                    tx1_clk,

  // CONFIGURATION BUS
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [CFG_ADDR_W-1:0]   cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic [31:0]             cfg_rdata,
  output logic                    cfg_rvalid,

  // MEASUREMENT BUS
  input  logic                    meas_valid,
  input  logic                    meas_start,
  input  logic [4:0]              meas_chain,
  input  logic                    meas_buffer,
  input  logic [MEAS_DELAY_W-1:0] meas_delay_err,
  input  logic [MEAS_PHASE_W-1:0] meas_phase_err,
  output logic [CHAINS_PER_CHAN-1:0] meas_pending,

  // TEST
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS_CHAN-1:0] scan_in,
  output logic [SCAN_CHAINS_CHAN-1:0] scan_out
);

  logic [LANES_PER_CHAN-1:0]                    lane_reset_n;
  logic                                         reset_n;
  logic [1:0]                                   chan_id_q;
  logic                                         test_enable;

  logic [LANES_PER_CHAN-1:0][31:0]              sample_data;
  logic [LANES_PER_CHAN-1:0]                    sample_valid;
  logic [LANES_PER_CHAN-1:0]                    sample_slot;
  logic [LANES_PER_CHAN-1:0][31:0]              port_data;
  logic [LANES_PER_CHAN-1:0]                    port_valid;
  logic [LANES_PER_CHAN-1:0]                    port_slot;
  logic [LANES_PER_CHAN-1:0][31:0]              lane_data;
  logic [LANES_PER_CHAN-1:0]                    lane_slot;
  logic [LANES_PER_CHAN-1:0]                    lane_clk;

  logic                                         cfg_valid_q;
  logic                                         cfg_write_q;
  logic [CFG_ADDR_W-1:0]                        cfg_addr_q;
  logic [31:0]                                  cfg_wdata_q;
  logic                                         meas_valid_q;
  logic                                         meas_start_q;
  logic [4:0]                                   meas_chain_q;
  logic                                         meas_buffer_q;
  logic [MEAS_DELAY_W-1:0]                      meas_delay_err_q;
  logic [MEAS_PHASE_W-1:0]                      meas_phase_err_q;

  logic [CHAINS_PER_CHAN-1:0][DELAY_W-1:0]      shadow_delay;
  logic [CHAINS_PER_CHAN-1:0][PHASE_W-1:0]      shadow_phase;
  logic [CHAINS_PER_CHAN-1:0][FREQ_W-1:0]       shadow_freq;
  logic [CHAINS_PER_CHAN-1:0][DELAY_W-1:0]      active_delay;
  logic [CHAINS_PER_CHAN-1:0][PHASE_W-1:0]      active_phase;
  logic [CHAINS_PER_CHAN-1:0][FREQ_W-1:0]       active_freq;
  logic [CHAINS_PER_CHAN-1:0][MEAS_DELAY_W-1:0] set_delay;
  logic [CHAINS_PER_CHAN-1:0][PHASE_W-1:0]      set_phase;
  logic [CHAINS_PER_CHAN-1:0][14:0]             loop_control;
  logic [CHAINS_PER_CHAN-1:0]                   pending;
  logic [CHAINS_PER_CHAN-1:0]                   changed;
  logic [CHAINS_PER_CHAN-1:0]                   dropped;
  logic [CHAINS_PER_CHAN-1:0][7:0]              update_count;

  logic [LANES_PER_CHAN-1:0]                    take_valid;
  logic [LANES_PER_CHAN-1:0][1:0]               take_chain;
  logic [LANES_PER_CHAN-1:0]                    activate_valid;
  logic [LANES_PER_CHAN-1:0][1:0]               activate_chain;
  logic [LANES_PER_CHAN-1:0]                    activate_differs;
  logic [LANES_PER_CHAN-1:0]                    train;
  logic [LANES_PER_CHAN-1:0]                    aligned;
  logic [LANES_PER_CHAN-1:0][7:0]               misaligned_count;

  logic                                         write_valid;
  logic [2:0]                                   write_chain;
  logic [2:0]                                   write_reg;
  logic [31:0]                                  write_data;
  logic                                         start_valid;
  logic [2:0]                                   start_chain;
  logic                                         start_buffer;
  logic                                         loop_valid;
  logic [2:0]                                   loop_chain;
  logic                                         loop_buffer;
  logic                                         loop_delay_enable;
  logic                                         loop_phase_enable;
  logic                                         loop_freq_enable;
  logic [DELAY_W-1:0]                           loop_delay;
  logic [PHASE_W-1:0]                           loop_phase;
  logic [FREQ_W-1:0]                            loop_freq;

  // RESET AND TEST
  // The reset is registered once more here, with one copy for each lane and one for the rest, so that
  // each tree starts from a flop of its own; all copies release in the same cycle.
  always_ff @(posedge clk) begin
    lane_reset_n <= {LANES_PER_CHAN{rst_n}};
    reset_n      <= rst_n;
    chan_id_q    <= chan_id;
  end

  assign test_enable = scan_en | test_mode;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // INPUT REGISTERS
  assign port_data  = {smp1_data, smp0_data};
  assign port_valid = {smp1_valid, smp0_valid};
  assign port_slot  = {smp1_slot, smp0_slot};

  always_ff @(posedge clk) begin
    sample_data      <= port_data;
    cfg_write_q      <= cfg_write;
    cfg_addr_q       <= cfg_addr;
    cfg_wdata_q      <= cfg_wdata;
    meas_start_q     <= meas_start;
    meas_chain_q     <= meas_chain;
    meas_buffer_q    <= meas_buffer;
    meas_delay_err_q <= meas_delay_err;
    meas_phase_err_q <= meas_phase_err;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= '0;
      sample_slot  <= '0;
      cfg_valid_q  <= 1'b0;
      meas_valid_q <= 1'b0;
    end else begin
      sample_valid <= port_valid;
      sample_slot  <= port_slot;
      cfg_valid_q  <= cfg_valid;
      meas_valid_q <= meas_valid;
    end
  end

  // LANES
  for (genvar lane_index = 0; lane_index < LANES_PER_CHAN; lane_index++) begin : g_lane
    localparam int FIRST = lane_index * CHAINS_PER_LANE;

    lane u_lane (
      .clk              (clk),
      .rst_n            (lane_reset_n[lane_index]),
      .test_enable      (test_enable),
      .sample_data      (sample_data[lane_index]),
      .sample_valid     (sample_valid[lane_index]),
      .sample_slot      (sample_slot[lane_index]),
      .shadow_delay     (shadow_delay[FIRST +: CHAINS_PER_LANE]),
      .shadow_phase     (shadow_phase[FIRST +: CHAINS_PER_LANE]),
      .shadow_freq      (shadow_freq[FIRST +: CHAINS_PER_LANE]),
      .active_delay     (active_delay[FIRST +: CHAINS_PER_LANE]),
      .active_phase     (active_phase[FIRST +: CHAINS_PER_LANE]),
      .active_freq      (active_freq[FIRST +: CHAINS_PER_LANE]),
      .take_valid       (take_valid[lane_index]),
      .take_chain       (take_chain[lane_index]),
      .activate_valid   (activate_valid[lane_index]),
      .activate_chain   (activate_chain[lane_index]),
      .activate_differs (activate_differs[lane_index]),
      .train            (train[lane_index]),
      .aligned          (aligned[lane_index]),
      .misaligned_count (misaligned_count[lane_index]),
      .tx_data          (lane_data[lane_index]),
      .tx_slot          (lane_slot[lane_index]),
      .tx_clk           (lane_clk[lane_index])
    );
  end

  assign tx0_data = lane_data[0];
  assign tx0_slot = lane_slot[0];
  assign tx0_clk  = lane_clk[0];
  assign tx1_data = lane_data[1];
  assign tx1_slot = lane_slot[1];
  assign tx1_clk  = lane_clk[1];

  // CHAIN SETTINGS
  chan_settings u_settings (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (test_enable),
    .write_valid       (write_valid),
    .write_chain       (write_chain),
    .write_reg         (write_reg),
    .write_data        (write_data),
    .loop_valid        (loop_valid),
    .loop_chain        (loop_chain),
    .loop_buffer       (loop_buffer),
    .loop_delay_enable (loop_delay_enable),
    .loop_phase_enable (loop_phase_enable),
    .loop_freq_enable  (loop_freq_enable),
    .loop_delay        (loop_delay),
    .loop_phase        (loop_phase),
    .loop_freq         (loop_freq),
    .start_valid       (start_valid),
    .start_chain       (start_chain),
    .start_buffer      (start_buffer),
    .take_valid        (take_valid),
    .take_chain        (take_chain),
    .activate_valid    (activate_valid),
    .activate_chain    (activate_chain),
    .activate_differs  (activate_differs),
    .shadow_delay      (shadow_delay),
    .shadow_phase      (shadow_phase),
    .shadow_freq       (shadow_freq),
    .set_delay         (set_delay),
    .set_phase         (set_phase),
    .loop_control      (loop_control),
    .pending           (pending),
    .changed           (changed),
    .dropped           (dropped),
    .update_count      (update_count)
  );

  // TRACKING LOOP
  chan_track u_track (
    .clk               (clk),
    .rst_n             (reset_n),
    .chan_id           (chan_id_q),
    .meas_valid        (meas_valid_q),
    .meas_start        (meas_start_q),
    .meas_chain        (meas_chain_q),
    .meas_buffer       (meas_buffer_q),
    .meas_delay_err    (meas_delay_err_q),
    .meas_phase_err    (meas_phase_err_q),
    .set_delay         (set_delay),
    .set_phase         (set_phase),
    .loop_control      (loop_control),
    .active_delay      (active_delay),
    .active_phase      (active_phase),
    .active_freq       (active_freq),
    .start_valid       (start_valid),
    .start_chain       (start_chain),
    .start_buffer      (start_buffer),
    .loop_valid        (loop_valid),
    .loop_chain        (loop_chain),
    .loop_buffer       (loop_buffer),
    .loop_delay_enable (loop_delay_enable),
    .loop_phase_enable (loop_phase_enable),
    .loop_freq_enable  (loop_freq_enable),
    .loop_delay        (loop_delay),
    .loop_phase        (loop_phase),
    .loop_freq         (loop_freq)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      meas_pending <= '0;
    end else begin
      meas_pending <= pending;
    end
  end

  // REGISTER ACCESS
  chan_cfg u_cfg (
    .clk              (clk),
    .rst_n            (reset_n),
    .chan_id          (chan_id_q),
    .req_valid        (cfg_valid_q),
    .req_write        (cfg_write_q),
    .req_addr         (cfg_addr_q),
    .req_wdata        (cfg_wdata_q),
    .write_valid      (write_valid),
    .write_chain      (write_chain),
    .write_reg        (write_reg),
    .write_data       (write_data),
    .shadow_delay     (shadow_delay),
    .shadow_phase     (shadow_phase),
    .shadow_freq      (shadow_freq),
    .active_delay     (active_delay),
    .active_phase     (active_phase),
    .active_freq      (active_freq),
    .set_delay        (set_delay),
    .set_phase        (set_phase),
    .loop_control     (loop_control),
    .pending          (pending),
    .changed          (changed),
    .dropped          (dropped),
    .update_count     (update_count),
    .train            (train),
    .aligned          (aligned),
    .misaligned_count (misaligned_count),
    .cfg_rdata        (cfg_rdata),
    .cfg_rvalid       (cfg_rvalid)
  );

endmodule
