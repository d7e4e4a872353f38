// Integer delay line of the four interleaved chains and its six-sample window.
module lane_delay
  import txcal_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic [31:0]                          sample,           // input register, tap 0
  input  logic                                 live,             // sample counts, else zero
  input  logic                                 mark,             // marked sample of an aligned lane
  input  logic [1:0]                           tag,              // chain whose snapshot the marked sample took
  input  logic [1:0][3:0]                      delay,            // integer delay of this cycle's output, per rail
  input  logic                                 consume,          // this cycle's centre marker goes active
  input  logic [3:0]                           consume_delay,    // the integer delay it was found under
  input  logic [CHAINS_PER_LANE-1:0][3:0]      lookahead_delay,  // active integer delay of each chain
  output logic [CHAINS_PER_LANE-1:0]           lookahead_mark,   // centre of the chain's next output is marked
  output logic [CHAINS_PER_LANE-1:0][1:0]      lookahead_tag,
  output logic [FARROW_TAPS-1:0][31:0]         window
);

  localparam int TAPS   = MAX_DELAY + FARROW_TAPS;          // chain samples reachable by a window
  localparam int BANKS  = 2;                                // even and odd cycles, one bank each
  localparam int STEP   = CHAINS_PER_LANE / BANKS;          // bank stages between two taps
  localparam int DEPTH  = STEP * (TAPS - 1);                // cycles held in each bank
  localparam int MARK_STAGES = CHAINS_PER_LANE * (MAX_DELAY + 2) - 1;   // last stage that the lookahead reads

  logic [$clog2(BANKS)-1:0] phase;                          // bank of this cycle's input sample
  logic [$clog2(BANKS)-1:0] phase_i;                        // copies that steer the bank selects
  logic [$clog2(BANKS)-1:0] phase_q;
  logic        line_mark [1:MARK_STAGES];
  logic [1:0]  line_tag [1:MARK_STAGES];

  logic [16:0] tap_i [TAPS];   // live bit and I
  logic [16:0] shift8_i [FARROW_TAPS + 7];
  logic [16:0] shift4_i [FARROW_TAPS + 3];
  logic [16:0] shift2_i [FARROW_TAPS + 1];
  logic [16:0] shift1_i [FARROW_TAPS];
  logic [15:0] tap_q [TAPS];
  logic [15:0] shift8_q [FARROW_TAPS + 7];
  logic [15:0] shift4_q [FARROW_TAPS + 3];
  logic [15:0] shift2_q [FARROW_TAPS + 1];
  logic [15:0] shift1_q [FARROW_TAPS];
  logic [15:0] centre_mark;
  logic [1:0]  centre_tag [MAX_DELAY+1];

  // DELAY LINE
  // The even and the odd cycles each have a bank, which shifts only in its own cycles behind its
  // own clock gate. Stage STEP * m of this cycle's bank holds this cycle's chain's sample m samples
  // back. The gates stay open in reset, so that every live bit clears.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase   <= '0;
      phase_i <= '0;
      phase_q <= '0;
    end else begin
      phase   <= phase + 1'b1;
      phase_i <= phase + 1'b1;
      phase_q <= phase + 1'b1;
    end
  end

  // Each bank's storage is declared in its own block, so that every array has one clock.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        bank_enable;
    logic        bank_clk;
    logic [31:0] data [1:DEPTH];
    logic        valid [1:DEPTH];

    assign bank_enable = phase == b || !rst_n;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      data[1] <= sample;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        data[stage] <= data[stage-1];
      end
    end

    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        for (int stage = 1; stage <= DEPTH; stage++) begin
          valid[stage] <= 1'b0;
        end
      end else begin
        valid[1] <= live;
        for (int stage = 2; stage <= DEPTH; stage++) begin
          valid[stage] <= valid[stage-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= MARK_STAGES; stage++) begin
        line_mark[stage] <= 1'b0;
      end
    end else begin
      line_mark[1] <= mark;
      for (int stage = 2; stage <= MARK_STAGES; stage++) begin
        line_mark[stage] <= line_mark[stage-1];
      end
      // A marker that has gone active is cleared one stage past the centre, so that it never goes
      // active again. Past the longest delay no lookahead reads it.
      for (int d = 0; d < MAX_DELAY; d++) begin
        if (consume && consume_delay == 4'(d)) begin
          line_mark[CHAINS_PER_LANE*(d+2) + 1] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    line_tag[1] <= tag;
    for (int stage = 2; stage <= MARK_STAGES; stage++) begin
      line_tag[stage] <= line_tag[stage-1];
    end
  end

  // WINDOW READ
  // Taps are one chain sample apart, and the window is taps delay to delay + 5. Each rail has its
  // own copy of the phase and of the delay, which steer several hundred multiplexers.
  assign tap_i[0] = {live, sample[15:0]};
  assign tap_q[0] = sample[31:16];
  for (genvar m = 1; m < TAPS; m++) begin : g_tap
    logic [BANKS-1:0][16:0] bank_i;
    logic [BANKS-1:0][15:0] bank_q;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank_tap
      assign bank_i[b] = {g_bank[b].valid[STEP*m], g_bank[b].data[STEP*m][15:0]};
      assign bank_q[b] = g_bank[b].data[STEP*m][31:16];
    end

    always_comb begin
      tap_i[m] = bank_i[0];
      tap_q[m] = bank_q[0];
      for (int b = 1; b < BANKS; b++) begin
        if (phase_i == b) tap_i[m] = bank_i[b];
        if (phase_q == b) tap_q[m] = bank_q[b];
      end
    end
  end

  for (genvar m = 0; m < FARROW_TAPS + 7; m++) begin : g_shift8
    assign shift8_i[m] = delay[0][3] ? tap_i[m+8] : tap_i[m];
    assign shift8_q[m] = delay[1][3] ? tap_q[m+8] : tap_q[m];
  end
  for (genvar m = 0; m < FARROW_TAPS + 3; m++) begin : g_shift4
    assign shift4_i[m] = delay[0][2] ? shift8_i[m+4] : shift8_i[m];
    assign shift4_q[m] = delay[1][2] ? shift8_q[m+4] : shift8_q[m];
  end
  for (genvar m = 0; m < FARROW_TAPS + 1; m++) begin : g_shift2
    assign shift2_i[m] = delay[0][1] ? shift4_i[m+2] : shift4_i[m];
    assign shift2_q[m] = delay[1][1] ? shift4_q[m+2] : shift4_q[m];
  end
  for (genvar m = 0; m < FARROW_TAPS; m++) begin : g_shift1
    assign shift1_i[m] = delay[0][0] ? shift2_i[m+1] : shift2_i[m];
    assign shift1_q[m] = delay[1][0] ? shift2_q[m+1] : shift2_q[m];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FARROW_TAPS; i++) begin
      window[i] <= shift1_i[i][16] ? {shift1_q[i], shift1_i[i][15:0]} : 32'd0;
    end
  end

  // MARKER LOOKAHEAD
  // A centre sample at tap d + 2 sits one stage short of it in the cycle before
  for (genvar d = 0; d <= MAX_DELAY; d++) begin : g_centre
    assign centre_mark[d] = line_mark[CHAINS_PER_LANE*(d+2) - 1];
    assign centre_tag[d]  = line_tag[CHAINS_PER_LANE*(d+2) - 1];
  end

  for (genvar chain = 0; chain < CHAINS_PER_LANE; chain++) begin : g_lookahead
    assign lookahead_mark[chain] = centre_mark[lookahead_delay[chain]];
    assign lookahead_tag[chain]  = centre_tag[lookahead_delay[chain]];
  end

endmodule
