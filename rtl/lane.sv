// One transmit lane of four interleaved chains, from the input register to the lane port.
module lane
  import txcal_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    test_enable,

  // SAMPLES FROM THE PARTITION'S INPUT REGISTERS
  input  logic [31:0]                             sample_data,
  input  logic                                    sample_valid,
  input  logic                                    sample_slot,

  // SETTINGS OF THE LANE'S CHAINS
  input  logic [CHAINS_PER_LANE-1:0][DELAY_W-1:0] shadow_delay,
  input  logic [CHAINS_PER_LANE-1:0][PHASE_W-1:0] shadow_phase,
  input  logic [CHAINS_PER_LANE-1:0][FREQ_W-1:0]  shadow_freq,
  output logic [CHAINS_PER_LANE-1:0][DELAY_W-1:0] active_delay,
  output logic [CHAINS_PER_LANE-1:0][PHASE_W-1:0] active_phase,
  output logic [CHAINS_PER_LANE-1:0][FREQ_W-1:0]  active_freq,

  // SNAPSHOT EVENTS
  output logic                                    take_valid,        // same cycle as the copy
  output logic [1:0]                              take_chain,
  output logic                                    activate_valid,    // cycle after the activation
  output logic [1:0]                              activate_chain,
  output logic                                    activate_differs,

  // CONTROL AND STATUS
  input  logic                                    train,
  output logic                                    aligned,
  output logic [7:0]                              misaligned_count,

  // LANE PORT
  output logic [31:0]                             tx_data,
  output logic                                    tx_slot,
  output logic                                    tx_clk
);

  localparam int OUTPUT_STAGES = 10;  // window register to the rotator's second stage

  logic                                     mark_now;
  logic                                     fourth_now;
  logic [1:0]                               run_length;        // marked samples before this one, up to three
  logic                                     after_third;       // previous sample was the third of a run
  logic [1:0]                               chain_previous;
  logic [1:0]                               chain_expected;
  logic [1:0]                               chain_now;
  logic                                     live_now;

  logic [CHAINS_PER_LANE-1:0][DELAY_W-1:0]  pending_delay;
  logic [CHAINS_PER_LANE-1:0][PHASE_W-1:0]  pending_phase;
  logic [CHAINS_PER_LANE-1:0][FREQ_W-1:0]   pending_freq;
  logic [CHAINS_PER_LANE-1:0][12:0]         pending_v2;
  logic [CHAINS_PER_LANE-1:0][10:0]         pending_v3;
  logic [CHAINS_PER_LANE-1:0][12:0]         active_v2;
  logic [CHAINS_PER_LANE-1:0][10:0]         active_v3;

  logic                                     power_valid_a;
  logic [1:0]                               power_chain_a;
  logic [11:0]                              power_mu;
  logic signed [11:0]                       power_v;
  logic signed [23:0]                       power_square;
  logic                                     power_valid_b;
  logic [1:0]                               power_chain_b;
  logic signed [11:0]                       power_v_b;
  logic                                     power_valid_c;
  logic [1:0]                               power_chain_c;
  logic signed [11:0]                       power_v_c;
  logic signed [12:0]                       power_v2_c;
  logic                                     power_valid_d;
  logic [1:0]                               power_chain_d;
  logic signed [12:0]                       power_v2_d;
  logic signed [18:0]                       power_cube_high_d;
  logic signed [19:0]                       power_cube_low_d;
  logic signed [24:0]                       power_cube;
  logic                                     power_valid_e;
  logic [1:0]                               power_chain_e;
  logic signed [12:0]                       power_v2_e;
  logic signed [10:0]                       power_v3_e;

  logic [CHAINS_PER_LANE-1:0][3:0]          active_integer;
  logic [CHAINS_PER_LANE-1:0][3:0]          pending_integer;
  logic [CHAINS_PER_LANE-1:0]               lookahead_mark;
  logic [CHAINS_PER_LANE-1:0][1:0]          lookahead_tag;
  logic [CHAINS_PER_LANE-1:0][3:0]          delay_next;
  logic [1:0]                               chain_following;
  logic                                     activate_following;
  logic [1:0]                               tag_following;
  logic [1:0][3:0]                          delay_following;   // one copy for each rail
  logic [3:0]                               old_delay_following;
  logic                                     activate_realign;
  logic [1:0]                               tag_realign;
  logic [1:0][3:0]                          delay_realign;
  logic [3:0]                               old_delay_realign;
  logic                                     activate_now;
  logic [1:0]                               tag_now;
  logic [1:0][3:0]                          delay_now;
  logic [3:0]                               old_delay_now;
  logic [DELAY_W-1:0]                       snapshot_delay;
  logic [PHASE_W-1:0]                       snapshot_phase;
  logic [FREQ_W-1:0]                        snapshot_freq;
  logic [12:0]                              snapshot_v2;
  logic [10:0]                              snapshot_v3;

  logic [OUTPUT_STAGES-1:0]                 slot_pipeline;
  logic [1:0]                               chain_pipeline [OUTPUT_STAGES];
  logic [1:0]                               output_chain;
  logic [11:0]                              output_mu;
  logic signed [11:0]                       output_v;
  logic signed [12:0]                       output_v2;
  logic signed [10:0]                       output_v3;

  logic [FARROW_TAPS-1:0][31:0]             window;
  logic [1:0][5:0][15:0]                    interpolated;   // I and Q, six copies each
  logic [3:0][2:0][15:0]                    operand;        // rotator product and piece
  logic [3:0][7:0][2:0]                     angle_digit;
  logic [3:0]                               angle_top;
  logic                                     differs_realign;
  logic                                     differs_following;
  logic [31:0]                              rotated;

  // CHAIN COUNTER AND ALIGNMENT
  // Only the fourth sample of a marker run sets the count, to chain 3. A shorter run, such as a symbol
  // start with one chain sent with valid low, keeps the running count. The fourth sample is known from
  // registered state alone, because the count steers the window read in the same cycle.
  assign mark_now       = sample_valid & sample_slot;
  assign fourth_now     = mark_now & after_third;
  assign chain_expected = chain_previous + 2'd1;
  assign chain_now      = fourth_now ? 2'd3 : chain_expected;

  // Samples up to the fourth of the aligning run count as zero, and their markers are ignored
  assign live_now = sample_valid & aligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_length       <= 2'd0;
      after_third      <= 1'b0;
      chain_previous   <= 2'd0;
      aligned          <= 1'b0;
      misaligned_count <= '0;
    end else begin
      if (!mark_now) begin
        run_length <= 2'd0;
      end else if (run_length != 2'd3) begin
        run_length <= run_length + 2'd1;
      end
      after_third    <= mark_now && run_length == 2'd2;
      chain_previous <= chain_now;
      if (fourth_now) begin
        aligned <= 1'b1;
      end
      if (fourth_now && aligned && chain_expected != 2'd3 && misaligned_count != 8'hFF) begin
        misaligned_count <= misaligned_count + 8'd1;
      end
    end
  end

  // SNAPSHOTS
  assign take_valid = mark_now & aligned;
  assign take_chain = chain_now;

  for (genvar chain = 0; chain < CHAINS_PER_LANE; chain++) begin : g_pending
    logic               enable;
    logic               gated_clk;
    logic [DELAY_W-1:0] delay_reg;
    logic [PHASE_W-1:0] phase_reg;
    logic [FREQ_W-1:0]  freq_reg;

    // The gate opens in reset so that the bank clears
    assign enable = !rst_n || (take_valid && chain_now == 2'(chain));

    clk_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        delay_reg <= '0;
        phase_reg <= '0;
        freq_reg  <= '0;
      end else begin
        delay_reg <= shadow_delay[chain];
        phase_reg <= shadow_phase[chain];
        freq_reg  <= shadow_freq[chain];
      end
    end

    assign pending_delay[chain] = delay_reg;
    assign pending_phase[chain] = phase_reg;
    assign pending_freq[chain]  = freq_reg;
  end

  // Fraction powers of a new snapshot, ready five cycles after the copy
  assign power_mu     = pending_delay[power_chain_a][DELAY_FRAC_W-1:0];
  assign power_v      = {~power_mu[11], power_mu[10:0]};
  assign power_square = 24'(power_v_b) * 24'(power_v_b);
  assign power_cube   = (25'(power_cube_high_d) <<< 6) + 25'(power_cube_low_d);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid_a <= 1'b0;
      power_valid_b <= 1'b0;
      power_valid_c <= 1'b0;
      power_valid_d <= 1'b0;
      power_valid_e <= 1'b0;
    end else begin
      power_valid_a <= take_valid;
      power_valid_b <= power_valid_a;
      power_valid_c <= power_valid_b;
      power_valid_d <= power_valid_c;
      power_valid_e <= power_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    power_chain_a     <= chain_now;
    power_chain_b     <= power_chain_a;
    power_chain_c     <= power_chain_b;
    power_chain_d     <= power_chain_c;
    power_chain_e     <= power_chain_d;
    power_v_b         <= power_v;
    power_v_c         <= power_v_b;
    power_v2_c        <= 13'(power_square >>> 11);
    power_v2_d        <= power_v2_c;
    power_cube_high_d <= 19'(power_v2_c) * 19'(signed'(power_v_c[11:6]));
    power_cube_low_d  <= 20'(power_v2_c) * 20'({1'b0, power_v_c[5:0]});
    power_v2_e        <= power_v2_d;
    power_v3_e        <= 11'(power_cube >>> 12);
  end

  for (genvar chain = 0; chain < CHAINS_PER_LANE; chain++) begin : g_pending_powers
    logic        enable;
    logic        gated_clk;
    logic [12:0] v2_reg;
    logic [10:0] v3_reg;

    assign enable = !rst_n || (power_valid_e && power_chain_e == 2'(chain));

    clk_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    // Reset values are the powers of mu = 0
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        v2_reg <= 13'd2048;
        v3_reg <= -11'sd1024;
      end else begin
        v2_reg <= power_v2_e;
        v3_reg <= power_v3_e;
      end
    end

    assign pending_v2[chain] = v2_reg;
    assign pending_v3[chain] = v3_reg;
  end

  // ACTIVATION
  // A marked sample carries the number of the chain whose snapshot it took. The decision for a
  // chain's next output is taken one cycle ahead from the stage before its centre, for the chain
  // that follows and for chain 3. Only the choice between them, by the fourth sample of a marker
  // run, is left for the cycle itself, because it steers the whole window read.
  for (genvar chain = 0; chain < CHAINS_PER_LANE; chain++) begin : g_lookahead
    assign active_integer[chain]  = active_delay[chain][DELAY_W-1:DELAY_FRAC_W];
    assign pending_integer[chain] = pending_delay[chain][DELAY_W-1:DELAY_FRAC_W];
    assign delay_next[chain]      = lookahead_mark[chain] ? pending_integer[lookahead_tag[chain]] : active_integer[chain];
  end

  assign chain_following = chain_now + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activate_following  <= 1'b0;
      tag_following       <= 2'd0;
      delay_following     <= '0;
      old_delay_following <= '0;
      activate_realign    <= 1'b0;
      tag_realign         <= 2'd0;
      delay_realign       <= '0;
      old_delay_realign   <= '0;
    end else begin
      activate_following  <= lookahead_mark[chain_following];
      tag_following       <= lookahead_tag[chain_following];
      delay_following     <= {2{delay_next[chain_following]}};
      old_delay_following <= active_integer[chain_following];
      activate_realign    <= lookahead_mark[3];
      tag_realign         <= lookahead_tag[3];
      delay_realign       <= {2{delay_next[3]}};
      old_delay_realign   <= active_integer[3];
    end
  end

  assign activate_now  = fourth_now ? activate_realign : activate_following;
  assign tag_now       = fourth_now ? tag_realign : tag_following;
  assign delay_now     = fourth_now ? delay_realign : delay_following;
  assign old_delay_now = fourth_now ? old_delay_realign : old_delay_following;

  assign snapshot_delay = pending_delay[tag_now];
  assign snapshot_phase = pending_phase[tag_now];
  assign snapshot_freq  = pending_freq[tag_now];
  assign snapshot_v2    = pending_v2[tag_now];
  assign snapshot_v3    = pending_v3[tag_now];

  for (genvar chain = 0; chain < CHAINS_PER_LANE; chain++) begin : g_active
    logic               enable;
    logic               gated_clk;
    logic [DELAY_W-1:0] delay_reg;
    logic [PHASE_W-1:0] phase_reg;
    logic [FREQ_W-1:0]  freq_reg;
    logic [12:0]        v2_reg;
    logic [10:0]        v3_reg;

    assign enable = !rst_n || (activate_now && chain_now == 2'(chain));

    clk_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        delay_reg <= '0;
        phase_reg <= '0;
        freq_reg  <= '0;
        v2_reg    <= 13'd2048;
        v3_reg    <= -11'sd1024;
      end else begin
        delay_reg <= snapshot_delay;
        phase_reg <= snapshot_phase;
        freq_reg  <= snapshot_freq;
        v2_reg    <= snapshot_v2;
        v3_reg    <= snapshot_v3;
      end
    end

    assign active_delay[chain] = delay_reg;
    assign active_phase[chain] = phase_reg;
    assign active_freq[chain]  = freq_reg;
    assign active_v2[chain]    = v2_reg;
    assign active_v3[chain]    = v3_reg;
  end

  // Snapshot against active copy, for the measurements' drop flags
  // Both outcomes of the fourth sample test are compared ahead of it, so that the late test only
  // picks one.
  assign differs_realign   = {pending_delay[tag_realign], pending_phase[tag_realign], pending_freq[tag_realign]}
                          != {active_delay[3], active_phase[3], active_freq[3]};
  assign differs_following = {pending_delay[tag_following], pending_phase[tag_following], pending_freq[tag_following]}
                          != {active_delay[chain_expected], active_phase[chain_expected], active_freq[chain_expected]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activate_valid   <= 1'b0;
      activate_chain   <= 2'd0;
      activate_differs <= 1'b0;
    end else begin
      activate_valid   <= activate_now;
      activate_chain   <= chain_now;
      activate_differs <= fourth_now ? differs_realign : differs_following;
    end
  end

  // DELAY LINE AND WINDOW
  lane_delay u_delay (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .sample          (sample_data),
    .live            (live_now),
    .mark            (take_valid),
    .tag             (chain_now),
    .delay           (delay_now),
    .consume         (activate_now),
    .consume_delay   (old_delay_now),
    .lookahead_delay (active_integer),
    .lookahead_mark  (lookahead_mark),
    .lookahead_tag   (lookahead_tag),
    .window          (window)
  );

  // OUTPUT CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pipeline <= '0;
    end else begin
      slot_pipeline <= {slot_pipeline[OUTPUT_STAGES-2:0], activate_now};
    end
  end

  always_ff @(posedge clk) begin
    chain_pipeline[0] <= chain_now;
    for (int stage = 1; stage < OUTPUT_STAGES; stage++) begin
      chain_pipeline[stage] <= chain_pipeline[stage-1];
    end
  end

  // The active copy already holds this output's setting one cycle after the window read
  assign output_chain = chain_pipeline[0];
  assign output_mu    = active_delay[output_chain][DELAY_FRAC_W-1:0];
  assign output_v     = {~output_mu[11], output_mu[10:0]};
  assign output_v2    = active_v2[output_chain];
  assign output_v3    = active_v3[output_chain];

  // FRACTIONAL DELAY
  lane_farrow u_farrow (
    .clk    (clk),
    .window (window),
    .v      (output_v),
    .v2     (output_v2),
    .v3     (output_v3),
    .sample (interpolated)
  );

  // PHASE
  lane_nco u_nco (
    .clk       (clk),
    .rst_n     (rst_n),
    .chain     (output_chain),
    .phase     (active_phase),
    .freq      (active_freq),
    .digit     (angle_digit),
    .digit_top (angle_top)
  );

  // Products I cos and I sin take the I copies, Q sin and Q cos the Q copies, three each
  for (genvar piece = 0; piece < 3; piece++) begin : g_operand
    assign operand[0][piece] = interpolated[0][piece];
    assign operand[1][piece] = interpolated[1][piece];
    assign operand[2][piece] = interpolated[0][3+piece];
    assign operand[3][piece] = interpolated[1][3+piece];
  end

  lane_rotator u_rotator (
    .clk         (clk),
    .sample      (operand),
    .angle_digit (angle_digit),
    .angle_top   (angle_top),
    .rotated     (rotated)
  );

  // LANE PORT
  lane_tx u_tx (
    .clk     (clk),
    .rst_n   (rst_n),
    .sample  (rotated),
    .slot    (slot_pipeline[OUTPUT_STAGES-1]),
    .chain   (chain_pipeline[OUTPUT_STAGES-1]),
    .train   (train),
    .tx_data (tx_data),
    .tx_slot (tx_slot),
    .tx_clk  (tx_clk)
  );

endmodule
