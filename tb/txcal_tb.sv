`timescale 1ns/1ps

module txcal_tb;

  import txcal_tb_pkg::*;

  localparam int LANES        = 8;
  localparam int CHAINS       = 32;
  localparam int SYMBOL       = 64;      // chain samples between slot markers
  localparam int OBS_OFFSET   = 6;       // observation samples from capture start
  localparam int PATH_DELAY   = 6;       // coupler path of every chain, chain samples
  localparam int MARGIN       = 4;       // coupler model frames behind the newest lane output
  localparam int CAPTURE      = 1024;
  localparam int PRODUCTS     = 1009;
  localparam int POSTED       = 64;      // core cycles a completed register write may still take to reach a chain

  localparam int MODE_WHITE   = 0;
  localparam int MODE_SMOOTH  = 1;
  localparam int MODE_DC      = 2;
  localparam int MODE_ZERO    = 3;
  localparam int MODE_PULSE   = 4;
  localparam int MODE_FULL    = 5;

  // DESIGN PORTS
  logic        clk = 1'b0;       // no edge at time zero from a power-up value
  logic        rst_n;
  logic [31:0] smp_data  [LANES];
  logic        smp_valid [LANES];
  logic        smp_slot  [LANES];
  logic [31:0] tx_data   [LANES];
  logic        tx_slot   [LANES];
  logic        tx_clk    [LANES];
  logic        obs_clk = 1'b0;
  logic        obs_rst_n;
  logic [31:0] obs_data;
  logic        obs_valid;
  logic        pclk = 1'b0;
  logic        presetn;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [12:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  txcal dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp0_data   (smp_data[0]),
    .smp0_valid  (smp_valid[0]),
    .smp0_slot   (smp_slot[0]),
    .smp1_data   (smp_data[1]),
    .smp1_valid  (smp_valid[1]),
    .smp1_slot   (smp_slot[1]),
    .smp2_data   (smp_data[2]),
    .smp2_valid  (smp_valid[2]),
    .smp2_slot   (smp_slot[2]),
    .smp3_data   (smp_data[3]),
    .smp3_valid  (smp_valid[3]),
    .smp3_slot   (smp_slot[3]),
    .smp4_data   (smp_data[4]),
    .smp4_valid  (smp_valid[4]),
    .smp4_slot   (smp_slot[4]),
    .smp5_data   (smp_data[5]),
    .smp5_valid  (smp_valid[5]),
    .smp5_slot   (smp_slot[5]),
    .smp6_data   (smp_data[6]),
    .smp6_valid  (smp_valid[6]),
    .smp6_slot   (smp_slot[6]),
    .smp7_data   (smp_data[7]),
    .smp7_valid  (smp_valid[7]),
    .smp7_slot   (smp_slot[7]),
    .tx0_data    (tx_data[0]),
    .tx0_slot    (tx_slot[0]),
    .tx0_clk     (tx_clk[0]),
    .tx1_data    (tx_data[1]),
    .tx1_slot    (tx_slot[1]),
    .tx1_clk     (tx_clk[1]),
    .tx2_data    (tx_data[2]),
    .tx2_slot    (tx_slot[2]),
    .tx2_clk     (tx_clk[2]),
    .tx3_data    (tx_data[3]),
    .tx3_slot    (tx_slot[3]),
    .tx3_clk     (tx_clk[3]),
    .tx4_data    (tx_data[4]),
    .tx4_slot    (tx_slot[4]),
    .tx4_clk     (tx_clk[4]),
    .tx5_data    (tx_data[5]),
    .tx5_slot    (tx_slot[5]),
    .tx5_clk     (tx_clk[5]),
    .tx6_data    (tx_data[6]),
    .tx6_slot    (tx_slot[6]),
    .tx6_clk     (tx_clk[6]),
    .tx7_data    (tx_data[7]),
    .tx7_slot    (tx_slot[7]),
    .tx7_clk     (tx_clk[7]),
    .obs_clk     (obs_clk),
    .obs_rst_n   (obs_rst_n),
    .obs_data    (obs_data),
    .obs_valid   (obs_valid),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RESULT KEEPING
  int errors;
  int checks;
  int shown;

  function automatic void fail(string message);
    errors++;
    if (shown < 40) begin
      shown++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    checks++;
    if (got != expected)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, expected));
  endfunction

  // CLOCKS
  real period_ns;
  real obs_stretch_ns;
  int  cyc;
  int  obs_count;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.678;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The observation clock is four core periods, so it stays frequency locked. Its phase moves only when a
  // test stretches one high phase.
  initial begin
    obs_clk = 1'b0;
    obs_stretch_ns = 0.0;
    #(0.41);
    forever begin
      obs_clk = 1'b1;
      #(2.0 * period_ns + obs_stretch_ns);
      obs_stretch_ns = 0.0;
      obs_clk = 1'b0;
      #(2.0 * period_ns);
    end
  end

  initial begin
    pclk = 1'b0;
    #(3.1);
    forever begin
      #(5.0);
      pclk = ~pclk;
    end
  end

  typedef int          queue_t      [$];
  typedef logic [31:0] word_queue_t [$];

  // SAMPLE GENERATORS AND INPUT RECORD
  int          gen_chain     [LANES];
  int          gen_frame     [LANES];
  int          gen_mode      [LANES];
  bit          gen_markers   [LANES];
  bit   [3:0]  gen_invalid   [LANES];    // chains sent with valid low
  bit          gen_skip      [LANES];    // cut the current frame short to shift the interleave
  bit          gen_garbage   [LANES];    // random data on samples with valid low
  bit          gen_slot_low  [LANES];    // slot low on samples with valid low
  int          gen_symbol    [LANES];    // chain samples between slot markers
  int          gen_offset    [LANES];    // frame of a marker, modulo gen_symbol
  bit          gen_jitter    [LANES];    // markers at the shared frames of jitter_frames instead
  bit          jitter_frames [int];
  int          jitter_last;
  int          jitter_min;
  int          jitter_max;
  int          mark_run      [LANES];    // consecutive marked valid samples
  int          smooth_i      [LANES][4];
  int          smooth_q      [LANES][4];

  byte         rec_chain     [LANES][$];  // per core cycle
  int          rec_frame     [LANES][$];
  logic [31:0] xs            [LANES][4][$]; // per chain sample, zero where valid was low
  bit          xvalid        [LANES][4][$];
  int          xcyc          [LANES][4][$];
  int          marks         [LANES][4][$];
  int          run_start     [LANES][$];

  // Quiet window: zero data, slot and clock from quiet_from until the lane's first chain 0 output at or after the
  // output of the first marker, of any chain, that enters after the fourth sample of the first run of four marked
  // valid samples starting from quiet_after on. Markers of chains 1 to 3 that reach the output before it stay
  // quiet too.
  bit          quiet_on      [LANES];
  int          quiet_from    [LANES];
  int          quiet_end     [LANES];
  int          quiet_after   [LANES];
  bit          quiet_wait    [LANES];
  int          align_chain   [LANES];    // bench chain that the lane numbers chain 0 after alignment
  bit          first_wait    [LANES];    // aligned, waiting for the first marker of any chain
  int          first_input   [LANES];    // input cycle of that marker, or -1
  int          first_chain   [LANES];    // lane chain of that marker
  int          first_frame   [LANES];
  int          first_word_at [LANES];    // output cycle of the first word after a core reset, or -1
  bit          training_on   [LANES];    // LANE_CTRL.train as the bench last wrote it

  function automatic int random_rail(int amplitude);
    return int'($urandom_range(2 * amplitude)) - amplitude;
  endfunction

  function automatic logic [31:0] next_sample(int lane, int chain, int frame);
    int position;
    case (gen_mode[lane])
      MODE_SMOOTH: begin
        smooth_i[lane][chain] += (random_rail(30000) - smooth_i[lane][chain]) >>> 2;
        smooth_q[lane][chain] += (random_rail(30000) - smooth_q[lane][chain]) >>> 2;
        return pack(smooth_i[lane][chain], smooth_q[lane][chain]);
      end
      MODE_DC:
        return pack(6000, -3000);
      MODE_ZERO:
        return 32'h0;
      MODE_PULSE: begin
        position = frame % SYMBOL;
        if (position == 16)
          return pack(12000, -6000);
        if (position >= 36)
          return pack(8000, 4000);
        return 32'h0;
      end
      MODE_FULL:
        return pack(random_rail(32767), random_rail(32767));
      default:
        return pack(random_rail(8000), random_rail(8000));
    endcase
  endfunction

  function automatic bit marker_frame(int lane, int frame);
    if (gen_jitter[lane])
      return jitter_frames.exists(frame);
    return frame % gen_symbol[lane] == gen_offset[lane];
  endfunction

  always @(posedge clk) begin
    int chain;
    int frame;
    logic [31:0] value;
    bit valid;
    bit slot;
    cyc = cyc + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (gen_skip[lane] && gen_chain[lane] != 0) begin
        for (int missing = gen_chain[lane]; missing < 4; missing++) begin
          xs[lane][missing].push_back(32'h0);
          xvalid[lane][missing].push_back(1'b0);
          xcyc[lane][missing].push_back(-1);
        end
        gen_chain[lane] = 0;
        gen_frame[lane] = gen_frame[lane] + 1;
        gen_skip[lane] = 1'b0;
      end
      chain = gen_chain[lane];
      frame = gen_frame[lane];
      value = next_sample(lane, chain, frame);
      valid = !gen_invalid[lane][chain];
      while (gen_jitter[lane] && jitter_last < frame + 64) begin
        jitter_last += int'($urandom_range(jitter_max, jitter_min));
        jitter_frames[jitter_last] = 1'b1;
      end
      slot  = gen_markers[lane] && marker_frame(lane, frame) && (valid || !gen_slot_low[lane]);
      smp_data[lane]  <= (valid || gen_garbage[lane]) ? value : 32'h0;
      smp_valid[lane] <= valid;
      smp_slot[lane]  <= slot;
      rec_chain[lane].push_back(byte'(chain));
      rec_frame[lane].push_back(frame);
      xs[lane][chain].push_back(valid ? value : 32'h0);
      xvalid[lane][chain].push_back(valid);
      xcyc[lane][chain].push_back(cyc);
      if (valid && slot)
        marks[lane][chain].push_back(frame);
      if (valid && slot && chain == 0)
        run_start[lane].push_back(cyc);
      if (first_wait[lane] && valid && slot) begin
        first_input[lane] = cyc;
        first_chain[lane] = (chain - align_chain[lane] + 4) % 4;
        first_frame[lane] = frame;
        quiet_end[lane] = cyc + (latency > 0 ? latency : 9) + (4 - first_chain[lane]) % 4 - 1;
        first_wait[lane] = 1'b0;
      end
      mark_run[lane] = (valid && slot) ? mark_run[lane] + 1 : 0;
      if (mark_run[lane] == 4 && quiet_wait[lane] && cyc - 3 >= quiet_after[lane]) begin
        align_chain[lane] = (chain + 1) % 4;
        first_wait[lane] = 1'b1;
        quiet_wait[lane] = 1'b0;
      end
      gen_chain[lane] = (chain + 1) % 4;
      if (chain == 3)
        gen_frame[lane] = frame + 1;
    end
  end

  // LANE MONITOR
  int          latency;                   // core cycles from smp pins to tx pins, zero delay
  int          lane_latency  [LANES];
  bit          clk_running   [LANES];
  int          clk_started   [LANES];     // cycle at which the forwarded clock last started
  bit          clk_phase_on  [LANES];
  bit          prev_clk      [LANES];
  bit          prev_slot     [LANES];
  logic [31:0] out_data      [LANES][$];  // per core cycle
  bit          out_slot      [LANES][$];
  bit          out_clk       [LANES][$];
  logic [31:0] txf           [LANES][4][4096]; // lane outputs by chain and output index
  int          txf_last      [LANES][4];

  // One report per lane of the quiet window and the first word, so that later faults stay in view
  int align_reported [LANES];
  int align_unshown;
  int first_checked;

  function automatic void alignment_fault(int lane, string message);
    if (align_reported[lane] > 0) begin
      errors++;
      align_unshown++;
      return;
    end
    align_reported[lane]++;
    fail(message);
  endfunction

  // The first word after a core reset is the lane's first chain 0 output at or after the output of the first
  // marker after alignment. After a marker of chain 0 it is that marker's output, with the marker's snapshot,
  // which the lane reference picks as at any marker, and a zero phase accumulator. After a marker of chains 1
  // to 3 it is chain 0's next output, unmarked, with chain 0's active copy still zero. A training lane sends
  // its training word there instead.
  function automatic int first_word_cycle(int lane);
    return first_input[lane] + latency + (4 - first_chain[lane]) % 4;
  endfunction

  function automatic void check_first_word(int lane);
    int expected;
    word_queue_t words;
    bit matched;
    bit marked;
    string allowed;
    string what;
    expected = first_word_cycle(lane);
    checks++;
    first_checked++;
    if (first_word_at[lane] < 0) begin
      alignment_fault(lane, $sformatf("lane %0d: no first word after the core reset by cycle %0d, expected one at cycle %0d (chain 0's first output from that of the first marker after the aligning run, of lane chain %0d, input at cycle %0d)",
                      lane, cyc, expected, first_chain[lane], first_input[lane]));
    end else if (first_word_at[lane] != expected) begin
      alignment_fault(lane, $sformatf("lane %0d: first word after the core reset left at cycle %0d, expected %0d (chain 0's first output from that of the first marker after the aligning run, of lane chain %0d, %0d cycles from its input)",
                      lane, first_word_at[lane], expected, first_chain[lane], latency));
    end else begin
      marked = training_on[lane] || first_chain[lane] == 0;
      if (training_on[lane]) begin
        words.push_back(32'h8000_7FFF);
        what = "the training word";
      end else if (first_chain[lane] == 0) begin
        words = first_marker_outputs(lane, align_chain[lane], first_frame[lane], first_input[lane]);
        what = "the chain 0 marker output";
      end else begin
        words.push_back(expected_output(lane, align_chain[lane], rec_frame[lane][expected - latency + 8], setting_t'(0), 32'h0));
        what = "chain 0's unmarked output";
      end
      matched = 1'b0;
      allowed = "";
      foreach (words[w]) begin
        matched |= out_data[lane][expected] == words[w];
        allowed = {allowed, $sformatf(" 0x%h", words[w])};
      end
      if (align_chain[lane] != 0 || !matched || out_slot[lane][expected] != marked)
        alignment_fault(lane, $sformatf("lane %0d: first word after alignment is 0x%h with slot %0d, expected %s%s with slot %0d (bench chain %0d)",
                        lane, out_data[lane][expected], out_slot[lane][expected], what, allowed, marked, align_chain[lane]));
    end
    first_word_at[lane] = -1;
    first_input[lane] = -1;
  endfunction

  always @(negedge clk) begin
    int index;
    int chain;
    for (int lane = 0; lane < LANES; lane++) begin
      out_data[lane].push_back(tx_data[lane]);
      out_slot[lane].push_back(tx_slot[lane]);
      out_clk[lane].push_back(tx_clk[lane]);

      if (quiet_on[lane] && cyc >= quiet_from[lane]) begin
        if (quiet_end[lane] >= 0 && cyc > quiet_end[lane]) begin
          quiet_on[lane] = 1'b0;
        end else if (tx_data[lane] != 32'h0 || tx_slot[lane] || tx_clk[lane]) begin
          alignment_fault(lane, $sformatf("lane %0d is not quiet before alignment or in reset: data 0x%h slot %0d clock %0d",
                                          lane, tx_data[lane], tx_slot[lane], tx_clk[lane]));
          quiet_on[lane] = 1'b0;
        end
      end

      if (clk_running[lane]) begin
        if (tx_clk[lane] == prev_clk[lane])
          fail($sformatf("forwarded clock of lane %0d stopped at cycle %0d", lane, cyc));
      end else if (tx_clk[lane] && !quiet_on[lane] && rst_n) begin
        clk_running[lane] = 1'b1;
        clk_phase_on[lane] = 1'b1;
        clk_started[lane] = cyc;
      end

      if (latency > 0 && cyc - latency + 8 >= 0) begin
        index = cyc - latency + 8;
        chain = int'(rec_chain[lane][index]);
        if (clk_running[lane] && clk_phase_on[lane] && tx_clk[lane] != (chain == 0 || chain == 2)) begin
          fail($sformatf("forwarded clock of lane %0d is %0d while chain %0d is sent", lane, tx_clk[lane], chain));
          clk_phase_on[lane] = 1'b0;
        end
        txf[lane][chain][rec_frame[lane][index] & 4095] = tx_data[lane];
        txf_last[lane][chain] = rec_frame[lane][index];
      end

      // a lane that has not started a few cycles after its first word was due is reported too
      if (first_input[lane] >= 0 && latency > 0 && cyc >= first_word_cycle(lane) &&
          (first_word_at[lane] >= 0 || cyc >= first_word_cycle(lane) + 4))
        check_first_word(lane);

      if (lane_latency[lane] == 0 && clk_running[lane] && tx_slot[lane] && !prev_slot[lane]) begin
        for (int k = run_start[lane].size() - 1; k >= 0; k--)
          if (run_start[lane][k] <= cyc - 9) begin
            lane_latency[lane] = cyc - run_start[lane][k];
            break;
          end
      end

      prev_clk[lane] = tx_clk[lane];
      prev_slot[lane] = tx_slot[lane];
    end
  end

  // LANE EDGE PAIRING
  // The lane window multicycle holds only while one clk edge launches each forwarded clock edge and the word
  // that it frames, so that pairing is checked at the pins. After a core reset the first word leaves with the
  // first rising clock edge, and with its slot marker unless the first marker after alignment was of chains 1
  // to 3 on a lane out of training. From then on each clk edge sends one word and one edge. Which word that
  // is, and when it leaves, is checked against the first marker after alignment.
  localparam int PAIR_HOLD = 16;          // core cycles for a core reset to reach every lane register

  int pair_hold     [LANES];              // cycles left before the lane is judged after a core reset
  int pair_words    [LANES];              // words sent since alignment
  bit pair_reported [LANES];              // one report per lane until the next core reset
  int pair_starts;
  int pair_judged;
  bit core_reset_pulse;                   // rst_n fell since the last falling clk edge

  // a core reset may be shorter than half a clock period
  always @(negedge rst_n)
    core_reset_pulse = 1'b1;

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || core_reset_pulse) begin
        pair_hold[lane] <= PAIR_HOLD;
        pair_words[lane] <= 0;
        pair_reported[lane] = 1'b0;
      end else if (pair_hold[lane] > 0) begin
        pair_hold[lane] <= pair_hold[lane] - 1;
      end else if (pair_words[lane] > 0 || tx_clk[lane] || tx_slot[lane] || tx_data[lane] != 32'h0) begin
        pair_words[lane] <= pair_words[lane] + 1;
        if (pair_words[lane] == 0) begin
          pair_starts++;
          first_word_at[lane] = cyc;
        end
        pair_judged++;
      end
    end
    core_reset_pulse = 1'b0;
  end

  function automatic void pairing_fault(int lane, int words);
    string found;
    if (pair_reported[lane])
      return;
    pair_reported[lane] = 1'b1;
    if (words > 0)
      found = $sformatf("forwarded clock %0d on word %0d after alignment (chain %0d counted from it), expected %0d",
                        tx_clk[lane], words, words % 4, words % 2 == 0);
    else if (tx_clk[lane])
      found = $sformatf("forwarded clock rose with a first word (data 0x%h) that carries no slot marker", tx_data[lane]);
    else
      found = $sformatf("first word after alignment (slot %0d, data 0x%h) left with the forwarded clock low",
                        tx_slot[lane], tx_data[lane]);
    fail($sformatf("lane edge pairing: lane %0d cycle %0d: %s", lane, cyc, found));
  endfunction

  // Sampled at the falling core edge, where each value is the one that the last rising edge launched
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pairing
    wire quiet      = !tx_clk[lane] && !tx_slot[lane] && tx_data[lane] == 32'h0;
    wire first_word = tx_clk[lane] && (tx_slot[lane] || (first_chain[lane] != 0 && !training_on[lane]));

    lane_edge_pairing: assert property (@(negedge clk)
      rst_n && pair_hold[lane] == 0 |->
        (pair_words[lane] == 0 ? quiet || first_word : tx_clk[lane] == (pair_words[lane] % 2 == 0)))
      else pairing_fault(lane, $sampled(pair_words[lane]));
  end

  // COUPLER MODEL
  // obs_data carries the observed chain's lane output, delayed by its path and rotated by its path phase, one
  // output of the chain per observation clock. Frame numbering is fixed when the coupler first runs, so the
  // observation clock phase never moves the data.
  int          coupler_chain;
  bit          coupler_mute;
  bit          coupler_clip;
  int          coupler_k;
  bit          coupler_k_set;
  int          path_int  [CHAINS];
  bit          path_half [CHAINS];
  logic [15:0] path_turn [CHAINS];
  logic [31:0] obs_hist  [$];

  always @(posedge obs_clk) begin
    int lane;
    int chain;
    int frame;
    logic [31:0] value;
    logic [31:0] earlier;
    obs_count = obs_count + 1;
    lane = coupler_chain / 4;
    chain = coupler_chain % 4;
    if (!coupler_k_set && latency > 0 && txf_last[lane][chain] > 0) begin
      coupler_k = obs_count - txf_last[lane][chain] + MARGIN;
      coupler_k_set = 1'b1;
    end
    value = 32'h0;
    if (coupler_k_set && !coupler_mute) begin
      frame = obs_count - coupler_k - path_int[coupler_chain];
      if (frame > txf_last[lane][chain])
        fail($sformatf("coupler model is ahead of lane %0d chain %0d", lane, chain));
      value = txf[lane][chain][frame & 4095];
      if (path_half[coupler_chain]) begin
        earlier = txf[lane][chain][(frame - 1) & 4095];
        value = pack((rail_i(value) + rail_i(earlier)) >>> 1, (rail_q(value) + rail_q(earlier)) >>> 1);
      end
      value = rotate(value, {path_turn[coupler_chain], 16'h0});
      if (coupler_clip && obs_count % 16 == 0)
        value[15:0] = 16'h7FFF;
    end
    obs_data  <= value;
    obs_valid <= 1'b1;
    obs_hist.push_back(value);
  end

  // APB MASTER
  // One process drives the bus and the tests post their accesses to it. Verilator inlines every task at each
  // call, so a bench whose tests call the bus directly builds into one very large function.
  bit          apb_request = 1'b0;
  bit          apb_request_write;
  logic [12:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_answer_data;
  bit          apb_answer_error;
  int          apb_answer_waited;

  task automatic apb_access(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waited);
    apb_request_write = write;
    apb_request_addr  = addr;
    apb_request_wdata = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata  = apb_answer_data;
    error  = apb_answer_error;
    waited = apb_answer_waited;
  endtask

  initial begin : apb_master
    logic [12:0] addr;
    bit write;
    int waited;
    forever begin
      wait (apb_request);
      write = apb_request_write;
      addr = apb_request_addr;
      @(posedge pclk);
      apb_sel    <= 1'b1;
      apb_enable <= 1'b0;
      apb_write  <= write;
      apb_addr   <= addr;
      apb_wdata  <= apb_request_wdata;
      @(posedge pclk);
      apb_enable <= 1'b1;
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
      end while (!apb_ready && waited < 400);
      apb_answer_data = apb_rdata;
      apb_answer_error = apb_slverr;
      apb_answer_waited = waited;
      if (!apb_ready) begin
        fail($sformatf("APB %s of 0x%h got no ready", write ? "write" : "read", addr));
        apb_answer_error = 1'b1;
      end
      apb_sel    <= 1'b0;
      apb_enable <= 1'b0;
      apb_write  <= 1'b0;
      apb_request = 1'b0;
    end
  end

  task automatic reg_write(input logic [12:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waited;
    apb_access(1'b1, addr, data, unused, error, waited);
    checks++;
    if (error)
      fail($sformatf("APB write of 0x%h answered with an error", addr));
  endtask

  task automatic reg_read(input logic [12:0] addr, output logic [31:0] data);
    bit error;
    int waited;
    apb_access(1'b0, addr, 32'h0, data, error, waited);
    checks++;
    if (error)
      fail($sformatf("APB read of 0x%h answered with an error", addr));
  endtask

  task automatic expect_reg(input logic [12:0] addr, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    expect_equal(what, data & mask, expected & mask);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // SETTINGS AND THEIR HISTORY
  // Every shadow value that a chain may have held is kept with the first cycle it could have reached the
  // partition and a cycle by which it certainly had. The lane check picks one of them at each marker.
  typedef struct packed {
    int       earliest;
    int       latest;
    int       epoch;
    setting_t value;
  } history_t;

  history_t    history    [CHAINS][$];
  setting_t    shadow     [CHAINS];
  int          epoch;                     // core resets so far
  logic [31:0] loop_reg   [CHAINS];
  logic [19:0] set_delay  [CHAINS];
  logic [15:0] set_phase  [CHAINS];
  int          results_kept   [CHAINS];   // results applied since the core reset
  bit          result_dropped [CHAINS];

  function automatic void remember(int chain, int earliest, int latest);
    history_t entry;
    int place;
    entry.earliest = earliest;
    entry.latest   = latest;
    entry.epoch    = epoch;
    entry.value    = shadow[chain];
    place = history[chain].size();
    while (place > 0 && history[chain][place - 1].earliest > earliest)
      place--;
    history[chain].insert(place, entry);
  endfunction

  task automatic write_setting(input int chain, input int offset, input logic [31:0] value);
    int start;
    start = cyc;
    reg_write(chain_addr(chain, offset), value);
    case (offset)
      R_DELAY: shadow[chain].delay = value[15:0];
      R_PHASE: shadow[chain].phase = value[15:0];
      default: shadow[chain].freq  = value;
    endcase
    remember(chain, start, cyc);
  endtask

  task automatic write_all(input int chain, input setting_t value);
    write_setting(chain, R_DELAY, {16'h0, value.delay});
    write_setting(chain, R_PHASE, {16'h0, value.phase});
    write_setting(chain, R_FREQ, value.freq);
  endtask

  task automatic read_shadow(input int chain, input int earliest);
    logic [31:0] delay, phase, freq;
    reg_read(chain_addr(chain, R_DELAY), delay);
    reg_read(chain_addr(chain, R_PHASE), phase);
    reg_read(chain_addr(chain, R_FREQ), freq);
    shadow[chain] = {delay[15:0], phase[15:0], freq};
    remember(chain, earliest, cyc);
  endtask

  task automatic write_loop(input int chain, input int delay_shift, input int phase_shift, input int freq_shift,
                            input bit delay_on, input bit phase_on, input bit freq_on);
    loop_reg[chain] = {17'h0, freq_on, phase_on, delay_on, 4'(freq_shift), 4'(phase_shift), 4'(delay_shift)};
    reg_write(chain_addr(chain, R_LOOP), loop_reg[chain]);
  endtask

  task automatic write_set_points(input int chain, input logic [19:0] delay, input logic [15:0] phase);
    set_delay[chain] = delay;
    set_phase[chain] = phase;
    reg_write(chain_addr(chain, R_SET_DELAY), {12'h0, delay});
    reg_write(chain_addr(chain, R_SET_PHASE), {16'h0, phase});
  endtask

  // wait for the chain's next marker to have passed the lane
  task automatic wait_marker_out(input int chain);
    int lane;
    int target;
    lane = chain / 4;
    target = run_start[lane].size() + 1;
    while (run_start[lane].size() <= target)
      @(posedge clk);
    wait_cycles(latency + 16 * 4 + 8);
  endtask

  task automatic wait_frame(input int lane, input int position);
    do
      @(negedge clk);
    while (gen_frame[lane] % SYMBOL != position);
  endtask

  // RESETS AND BRING-UP
  task automatic quiet_lanes(input int from);
    for (int lane = 0; lane < LANES; lane++) begin
      quiet_on[lane]    = 1'b1;
      quiet_from[lane]  = from;
      quiet_end[lane]   = -1;
      quiet_wait[lane]  = 1'b0;
      first_wait[lane]  = 1'b0;
      first_input[lane] = -1;
      first_chain[lane] = 0;
      first_word_at[lane] = -1;
      clk_running[lane] = 1'b0;
      clk_phase_on[lane] = 1'b0;
    end
  endtask

  // release the core reset in the cycle in which lane 0 carries the given chain, far from a marker run
  task automatic release_core(input int phase);
    do
      @(negedge clk);
    while (!(int'(rec_chain[0][cyc]) == phase && rec_frame[0][cyc] % SYMBOL >= 20 && rec_frame[0][cyc] % SYMBOL < 40));
    release_now();
  endtask

  task automatic release_now();
    rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      quiet_after[lane] = cyc + 12;
      quiet_wait[lane]  = 1'b1;
    end
  endtask

  task automatic assert_core_reset();
    #(0.13);
    core_reset_now();
  endtask

  task automatic core_reset_now();
    rst_n = 1'b0;
    epoch++;
    offset_valid = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shadow[chain]    = '0;
      loop_reg[chain]  = '0;
      set_delay[chain] = '0;
      set_phase[chain] = '0;
      results_kept[chain] = 0;
      result_dropped[chain] = 1'b0;
    end
    close_segments();
    quiet_lanes(cyc + 16);
  endtask

  // wait until every streaming lane runs its clock again, then check from the next marker on
  task automatic wait_aligned();
    int waited;
    waited = 0;
    for (int lane = 0; lane < LANES; lane++)
      while (gen_markers[lane] && !clk_running[lane] && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
    if (waited >= 2000)
      fail("a lane did not align after the core reset");
    open_segments();
  endtask

  task automatic bring_up(input int phase);
    rst_n = 1'b0;
    obs_rst_n = 1'b0;
    presetn = 1'b0;
    quiet_lanes(16);
    wait_cycles(40);
    #(1.7);
    presetn = 1'b1;
    #(0.9);
    obs_rst_n = 1'b1;
    release_core(phase);
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      int waited;
      waited = 0;
      while (gen_markers[lane] && lane_latency[lane] == 0 && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (gen_markers[lane] && lane_latency[lane] == 0)
        fail($sformatf("lane %0d sent no slot marker after reset", lane));
    end
    for (int lane = 0; lane < LANES; lane++)
      if (gen_markers[lane]) begin
        if (latency == 0)
          latency = lane_latency[lane];
        else if (lane_latency[lane] != latency)
          fail($sformatf("lane %0d latency %0d differs from %0d", lane, lane_latency[lane], latency));
      end
    $display("latency from smp pins to tx pins: %0d cycles", latency);
    if (latency < 9) begin
      fail("no usable latency; lane checks need it");
      latency = 9;
    end
    open_segments();
    expect_reg(A_BLOCK_STATUS, 32'h3, 32'h3, "BLOCK_STATUS after reset");
    reg_write(A_OBS_OFFSET, OBS_OFFSET);
  endtask

  // LANE CHECK SEGMENTS
  // A segment starts with zero settings and a zero phase accumulator, after a core reset, and ends at the
  // next core reset, realignment or training.
  int seg_start [LANES][$];
  int seg_end   [LANES][$];
  int seg_epoch [LANES][$];

  function automatic void open_segments();
    for (int lane = 0; lane < LANES; lane++)
      if (gen_markers[lane] && clk_running[lane] && (seg_start[lane].size() == 0 || seg_end[lane][seg_end[lane].size() - 1] >= 0)) begin
        seg_start[lane].push_back(cyc);
        seg_end[lane].push_back(-1);
        seg_epoch[lane].push_back(epoch);
      end
  endfunction

  function automatic void close_segment(int lane);
    int last;
    last = seg_end[lane].size() - 1;
    if (last >= 0 && seg_end[lane][last] < 0)
      seg_end[lane][last] = cyc;
  endfunction

  function automatic void close_segments();
    for (int lane = 0; lane < LANES; lane++)
      close_segment(lane);
  endfunction

  // LANE REFERENCE
  function automatic int output_cycle(int lane, int chain, int index);
    if (index < 0 || index >= xcyc[lane][chain].size() || xcyc[lane][chain][index] < 0)
      return -1;
    return xcyc[lane][chain][index] + latency - 8;
  endfunction

  function automatic logic [31:0] expected_output(int lane, int chain, int index, setting_t value, logic [31:0] accumulator);
    int whole;
    int fraction;
    int sample;
    int wi [6];
    int wq [6];
    logic [31:0] x;
    whole = int'(value.delay[15:12]);
    fraction = int'(value.delay[11:0]);
    for (int i = 0; i < 6; i++) begin
      sample = index - whole - i;
      x = (sample >= 0 && sample < xs[lane][chain].size()) ? xs[lane][chain][sample] : 32'h0;
      wi[i] = rail_i(x);
      wq[i] = rail_q(x);
    end
    return rotate(pack(farrow_rail(wi[0], wi[1], wi[2], wi[3], wi[4], wi[5], fraction),
                       farrow_rail(wq[0], wq[1], wq[2], wq[3], wq[4], wq[5], fraction)),
                  accumulator + {value.phase, 16'h0});
  endfunction

  // index of the first output from first to stop that differs from the setting, or -1
  function automatic int first_difference(int lane, int chain, int first, int stop, setting_t value,
                                          logic [31:0] accumulator, int last_cycle);
    int cycle;
    for (int index = first; index < stop; index++) begin
      cycle = output_cycle(lane, chain, index);
      if (cycle < 0 || cycle > last_cycle || cycle >= out_data[lane].size())
        return -1;
      if (out_data[lane][cycle] != expected_output(lane, chain, index, value, accumulator + 32'(index - first) * value.freq))
        return index;
    end
    return -1;
  endfunction

  int checked_outputs;
  int tx_edges;
  logic [31:0] corr_cycles;
  int window_outputs;
  int window_from;
  int window_to;
  int lane_errors;

  // Shadow values that a marker entering at mark_cycle may have taken, newest first, as history indices. The
  // newest value that had certainly landed, or a newer one, and -1 for the active copy when nothing newer than
  // the adopted value had certainly landed.
  function automatic queue_t marker_candidates(int chain, int mark_cycle, int segment_epoch, int adopted);
    queue_t candidates;
    int required;
    required = -1;
    for (int h = 0; h < history[chain].size(); h++)
      if (history[chain][h].epoch == segment_epoch && history[chain][h].latest < mark_cycle - POSTED)
        required = h;
    for (int h = history[chain].size() - 1; h >= 0 && h >= required && h >= adopted; h--)
      if (history[chain][h].epoch == segment_epoch && history[chain][h].earliest <= mark_cycle + 8)
        candidates.push_back(h);
    if (required <= adopted)
      candidates.push_back(-1);
    return candidates;
  endfunction

  // Outputs that the first marker of a chain after a core reset may carry, one per candidate snapshot
  function automatic word_queue_t first_marker_outputs(int lane, int chain, int frame, int mark_cycle);
    word_queue_t words;
    queue_t candidates;
    setting_t value;
    candidates = marker_candidates(lane * 4 + chain, mark_cycle, epoch, -1);
    foreach (candidates[c]) begin
      value = candidates[c] < 0 ? setting_t'(0) : history[lane * 4 + chain][candidates[c]].value;
      words.push_back(expected_output(lane, chain, frame + 2, value, 32'h0));
    end
    return words;
  endfunction

  // Walk one chain through a segment symbol by symbol. At each marker the new active setting is the newest
  // shadow value that could have been taken, or an older one back to the newest that certainly had landed.
  // The whole symbol must match that one setting, and the marker must appear where the old delay puts it.
  // A register write is posted: it may reach the chain some cycles after its APB access has completed.
  function automatic void walk_chain(int lane, int chain, int start, int stop, int segment_epoch);
    setting_t active;
    setting_t candidate;
    setting_t chosen;
    setting_t part;
    logic [31:0] accumulator;
    int adopted;
    int first_mark;
    int mark, next_mark, mark_cycle;
    int position, stop_index, cycle;
    int found, difference, chosen_index, count;
    int candidates [$];
    active = '0;
    accumulator = 32'h0;
    adopted = -1;
    first_mark = 0;
    while (first_mark < marks[lane][chain].size() && xcyc[lane][chain][marks[lane][chain][first_mark]] < start)
      first_mark++;
    for (int m = first_mark; m < marks[lane][chain].size(); m++) begin
      mark = marks[lane][chain][m];
      mark_cycle = xcyc[lane][chain][mark];
      position = mark + int'(active.delay[15:12]) + 2;
      cycle = output_cycle(lane, chain, position);
      if (cycle < 0 || cycle > stop || cycle >= out_data[lane].size())
        break;
      next_mark = (m + 1 < marks[lane][chain].size()) ? marks[lane][chain][m + 1] : -1;

      candidates = marker_candidates(lane * 4 + chain, mark_cycle, segment_epoch, adopted);

      found = 0;
      chosen = active;
      chosen_index = adopted;
      difference = -1;
      foreach (candidates[c]) begin
        candidate = candidates[c] < 0 ? active : history[lane * 4 + chain][candidates[c]].value;
        stop_index = next_mark >= 0 ? next_mark + int'(candidate.delay[15:12]) + 2 : position + 100000;
        difference = first_difference(lane, chain, position, stop_index, candidate, accumulator, stop);
        if (difference < 0) begin
          found = 1;
          chosen = candidate;
          chosen_index = candidates[c] < 0 ? adopted : candidates[c];
          break;
        end
      end
      checks++;
      if (!found) begin
        candidate = candidates[0] < 0 ? active : history[lane * 4 + chain][candidates[0]].value;
        stop_index = next_mark >= 0 ? next_mark + int'(candidate.delay[15:12]) + 2 : position + 100000;
        difference = first_difference(lane, chain, position, stop_index, candidate, accumulator, stop);
        lane_errors++;
        if (lane_errors <= 12)
          fail($sformatf("lane %0d chain %0d symbol at output %0d (cycle %0d, marker input cycle %0d) matches no setting; with delay 0x%h phase 0x%h freq 0x%h output %0d is 0x%h, expected 0x%h",
                         lane, chain, position, cycle, mark_cycle, candidate.delay, candidate.phase, candidate.freq, difference,
                         out_data[lane][output_cycle(lane, chain, difference)],
                         expected_output(lane, chain, difference, candidate,
                                         accumulator + 32'(difference - position) * candidate.freq)));
        chosen = candidate;
        chosen_index = candidates[0] < 0 ? adopted : candidates[0];
        if (lane_errors <= 12)
          for (int shift = -4; shift <= 4; shift++)
            if (shift != 0 && out_data[lane][output_cycle(lane, chain, difference) + shift] ==
                expected_output(lane, chain, difference, candidate, accumulator + 32'(difference - position) * candidate.freq))
              $display("  the expected word appears %0d cycles from there (negative is earlier)", shift);

        // a symbol built from parts of two shadow values, so that the walk can go on
        foreach (candidates[d]) foreach (candidates[p]) foreach (candidates[f]) begin
          if (found)
            continue;
          part = candidates[d] < 0 ? active : history[lane * 4 + chain][candidates[d]].value;
          candidate.delay = part.delay;
          part = candidates[p] < 0 ? active : history[lane * 4 + chain][candidates[p]].value;
          candidate.phase = part.phase;
          part = candidates[f] < 0 ? active : history[lane * 4 + chain][candidates[f]].value;
          candidate.freq  = part.freq;
          stop_index = next_mark >= 0 ? next_mark + int'(candidate.delay[15:12]) + 2 : position + 100000;
          if (first_difference(lane, chain, position, stop_index, candidate, accumulator, stop) < 0) begin
            found = 1;
            chosen = candidate;
            if (lane_errors <= 12)
              $display("  that symbol mixes two settings: delay 0x%h, phase 0x%h, frequency 0x%h", candidate.delay,
                       candidate.phase, candidate.freq);
          end
        end
        if (!found) begin
          if (lane_errors <= 12)
            $display("  lane %0d chain %0d not checked further in this segment", lane, chain);
          break;
        end
        if (lane_errors <= 12)
          for (int h = 0; h < history[lane * 4 + chain].size(); h++)
            $display("  shadow 0x%h/0x%h/0x%h from cycle %0d, landed by %0d", history[lane * 4 + chain][h].value.delay,
                     history[lane * 4 + chain][h].value.phase, history[lane * 4 + chain][h].value.freq,
                     history[lane * 4 + chain][h].earliest, history[lane * 4 + chain][h].latest);
      end

      stop_index = next_mark >= 0 ? next_mark + int'(chosen.delay[15:12]) + 2 : position + 100000;
      count = 0;
      for (int index = position; index < stop_index; index++) begin
        cycle = output_cycle(lane, chain, index);
        if (cycle < 0 || cycle > stop || cycle >= out_data[lane].size())
          break;
        count++;
        if (out_slot[lane][cycle] != (index == position)) begin
          lane_errors++;
          if (lane_errors <= 12)
            fail($sformatf("lane %0d chain %0d output %0d (cycle %0d) has slot %0d, expected %0d",
                           lane, chain, index, cycle, out_slot[lane][cycle], index == position));
        end
        if (cycle >= window_from && cycle < window_to)
          window_outputs++;
      end
      checked_outputs += count;
      accumulator = accumulator + 32'(count) * chosen.freq;
      active = chosen;
      adopted = chosen_index;
    end
  endfunction

  function automatic void check_lanes();
    int stop;
    for (int lane = 0; lane < LANES; lane++)
      for (int s = 0; s < seg_start[lane].size(); s++) begin
        stop = seg_end[lane][s] < 0 ? cyc - 2 : seg_end[lane][s];
        for (int chain = 0; chain < 4; chain++)
          walk_chain(lane, chain, seg_start[lane][s], stop, seg_epoch[lane][s]);
      end
    $display("lane check: %0d outputs compared with the reference, %0d symbols in error", checked_outputs, lane_errors);
    if (checked_outputs == 0)
      fail("no lane output was checked");
  endfunction

  // MEASUREMENTS
  typedef struct {
    int          chain;
    int          code;
    logic [31:0] status;
    logic [31:0] delay;
    logic [31:0] phase;
    logic [31:0] corr_cycles;
    logic [31:0] energy;
    logic [31:0] peak_power;
    int          start_cycle;
    int          done_cycle;
    int          frame_at_start;
    int          obs_at_start;
    logic [31:0] status_before;      // MEAS_STATUS when the request was made
    logic [31:0] energy_min;         // thresholds and offset state when the result was seen
    logic [31:0] peak_min;
    bit          offset_valid;
  } measurement_t;

  bit          offset_valid;
  int          offset_reference;   // observation index minus reference index of the capture that set the offset
  logic [31:0] ref_energy_min;
  logic [31:0] peak_min;

  // A result counts as applied unless the test marks it dropped
  function automatic void keep_result(int chain);
    results_kept[chain]++;
    result_dropped[chain] = 1'b0;
  endfunction

  // MEASUREMENT SEQUENCER PROCESS
  int           meas_request = 0;    // 1 start, 2 wait, 3 analyse, 4 measure, 5 start when free, 6 collect
  int           meas_request_chain;
  bit           meas_request_analyse;
  measurement_t meas_record;
  bit           meas_request_known = 1'b0;  // start at once, with the status the caller has just read
  logic [31:0]  meas_request_status;

  task automatic start_measurement(input int chain, output measurement_t m);
    meas_request_chain = chain;
    meas_request = 1;
    wait (meas_request == 0);
    m = meas_record;
  endtask

  task automatic start_now(input int chain, input logic [31:0] status, output measurement_t m);
    meas_request_known = 1'b1;
    meas_request_status = status;
    start_measurement(chain, m);
  endtask

  task automatic wait_measurement(inout measurement_t m);
    meas_record = m;
    meas_request = 2;
    wait (meas_request == 0);
    m = meas_record;
  endtask

  task automatic analyse_capture(input measurement_t m);
    meas_record = m;
    meas_request = 3;
    wait (meas_request == 0);
  endtask

  // switch the coupler and start once the previous capture has ended, during the previous correlation
  task automatic start_when_free(input int chain, output measurement_t m);
    meas_request_chain = chain;
    meas_request = 5;
    wait (meas_request == 0);
    m = meas_record;
  endtask

  task automatic wait_capture_free();
    meas_request = 7;
    wait (meas_request == 0);
  endtask

  // result of a started measurement, found by its chain in MEAS_STATUS
  task automatic collect(inout measurement_t m, input bit analyse);
    meas_record = m;
    meas_request_analyse = analyse;
    meas_request = 6;
    wait (meas_request == 0);
    m = meas_record;
  endtask

  task automatic measure(input int chain, input bit analyse, output measurement_t m);
    meas_request_chain = chain;
    meas_request_analyse = analyse;
    meas_request = 4;
    wait (meas_request == 0);
    m = meas_record;
  endtask

  initial begin : measurement_sequencer
    forever begin
      wait (meas_request != 0);
      case (meas_request)
        1: begin
          start_body(meas_request_chain, meas_record);
        end
        2: begin
          wait_body(meas_record);
        end
        3: begin
          analyse_body(meas_record);
        end
        5, 7: begin
          logic [31:0] status;
          do
            reg_read(A_MEAS_STATUS, status);
          while (status[0]);
          if (meas_request == 5) begin
            coupler_chain = meas_request_chain;
            start_body(meas_request_chain, meas_record);
          end
        end
        6: begin
          collect_body(meas_record, meas_request_analyse);
        end
        default: begin
          measure_body(meas_request_chain, meas_request_analyse, meas_record);
        end
      endcase
      meas_request = 0;
    end
  end

  task automatic start_body(input int chain, output measurement_t m);
    if (meas_request_known)
      m.status_before = meas_request_status;
    else
      reg_read(A_MEAS_STATUS, m.status_before);
    meas_request_known = 1'b0;
    m.chain = chain;
    m.start_cycle = cyc;
    m.frame_at_start = gen_frame[chain / 4];
    m.obs_at_start = obs_count;
    reg_write(A_MEAS_START, chain);
  endtask

  task automatic wait_body(inout measurement_t m);
    int polls;
    polls = 0;
    do begin
      #(300.0);
      reg_read(A_MEAS_STATUS, m.status);
      polls++;
    end while (m.status[1:0] != 2'b00 && polls < 200);
    if (m.status[1:0] != 2'b00)
      fail($sformatf("measurement of chain %0d did not finish", m.chain));
    m.done_cycle = cyc;
    m.code = int'(m.status[11:8]);
    m.energy_min = ref_energy_min;
    m.peak_min = peak_min;
    m.offset_valid = offset_valid;
    if (m.code == C_SENT)
      keep_result(m.chain);
    reg_read(A_MEAS_DELAY, m.delay);
    reg_read(A_MEAS_PHASE, m.phase);
    reg_read(A_CORR_CYCLES, m.corr_cycles);
    reg_read(A_REF_ENERGY, m.energy);
    reg_read(A_PEAK_POWER, m.peak_power);
  endtask

  // A result is recognised by its chain. That is safe once MEAS_STATUS has named another chain since the request.
  int seen_chain = -1;
  int seen_cycle = 0;

  task automatic collect_body(inout measurement_t m, input bit analyse);
    int polls;
    polls = 0;
    if (int'(m.status_before[20:16]) == m.chain && !(seen_cycle > m.start_cycle && seen_chain != m.chain))
      fail($sformatf("chain %0d collected after a request that followed its own result; the bench must reorder", m.chain));
    do begin
      #(300.0);
      reg_read(A_MEAS_STATUS, m.status);
      polls++;
    end while (!(int'(m.status[20:16]) == m.chain && m.status[11:8] != 4'h0) && polls < 200);
    if (polls >= 200)
      fail($sformatf("no result for chain %0d", m.chain));
    seen_chain = m.chain;
    seen_cycle = cyc;
    m.done_cycle = cyc;
    m.code = int'(m.status[11:8]);
    m.energy_min = ref_energy_min;
    m.peak_min = peak_min;
    m.offset_valid = offset_valid;
    if (m.code == C_SENT)
      keep_result(m.chain);
    reg_read(A_MEAS_DELAY, m.delay);
    reg_read(A_MEAS_PHASE, m.phase);
    reg_read(A_CORR_CYCLES, m.corr_cycles);
    reg_read(A_REF_ENERGY, m.energy);
    reg_read(A_PEAK_POWER, m.peak_power);
    if (analyse && (m.code == C_SENT || m.code == C_OFFSET_SET || (m.code >= C_REF_INVALID && m.code <= C_RANGE)))
      analyse_body(m);
    else if (m.code == C_OFFSET_SET)
      offset_valid = 1'b1;
    $display("measured chain %0d: code %0d delay 0x%05h phase 0x%04h correlation %0d cycles", m.chain, m.code,
             m.delay[19:0], m.phase[15:0], m.corr_cycles);
  endtask

  // Run one measurement. With analyse set, read the chain's lags back, find the capture window that gives
  // them, and check the code, energy, peak, delay and phase against the interface arithmetic.
  task automatic measure_body(input int chain, input bit analyse, output measurement_t m);
    start_body(chain, m);
    wait_body(m);
    if (m.code != C_REFUSED_PENDING && m.code != C_REFUSED_INVALID && m.code != C_REFUSED_BUSY && m.code != C_ABANDONED)
      expect_equal($sformatf("last chain in MEAS_STATUS after measuring chain %0d", chain), m.status[20:16], chain);
    if (analyse && (m.code == C_SENT || m.code == C_OFFSET_SET || (m.code >= C_REF_INVALID && m.code <= C_RANGE)))
      analyse_body(m);
    else if (m.code == C_OFFSET_SET)
      offset_valid = 1'b1;
    $display("measured chain %0d: code %0d delay 0x%05h phase 0x%04h correlation %0d cycles", chain, m.code,
             m.delay[19:0], m.phase[15:0], m.corr_cycles);
  endtask

  function automatic longint lag_sum(int lane, int chain, int ref_start, int obs_start, int lag, bit imag);
    longint sum;
    longint oi, oq, ri, rq;
    logic [31:0] o, r;
    sum = 0;
    for (int n = 0; n < PRODUCTS; n++) begin
      o = obs_hist[obs_start + n + lag];
      r = xs[lane][chain][ref_start + n];
      oi = rail_i(o);
      oq = rail_q(o);
      ri = rail_i(r);
      rq = rail_q(r);
      sum += imag ? (oq * ri - oi * rq) : (oi * ri + oq * rq);
    end
    return sum >>> 10;
  endfunction

  task automatic analyse_body(input measurement_t m);
    int lane, chain;
    longint re [16];
    longint im [16];
    logic [31:0] word;
    int ref_start, obs_start, base;
    int matched;
    bit lags_match;
    longint energy;
    bit all_valid, clipped;
    peak_t peak;
    int stamp, expected_code;
    logic [19:0] expected_delay;
    logic [15:0] expected_phase;
    lane = m.chain / 4;
    chain = m.chain % 4;
    for (int k = 0; k < 16; k++) begin
      reg_read(lag_addr(m.chain, k, 0), word);
      re[k] = longint'(signed'(word));
      reg_read(lag_addr(m.chain, k, 1), word);
      im[k] = longint'(signed'(word));
    end
    peak = find_peak(re, im, m.peak_min);

    // capture window: reference start near the request, observation start from the coupler model. Windows
    // whose energy matches REF_ENERGY are tried first, since with no signal at the coupler every window gives
    // the same lags.
    matched = 0;
    ref_start = 0;
    obs_start = 0;
    for (int pass = 0; pass < 2 && matched == 0; pass++)
      for (int candidate = m.frame_at_start - 2; candidate < m.frame_at_start + 160 && matched == 0; candidate++) begin
        if (candidate < 0 || candidate + CAPTURE > xs[lane][chain].size())
          continue;
        energy = 0;
        for (int n = 0; n < CAPTURE; n++)
          energy += longint'(rail_i(xs[lane][chain][candidate + n])) * rail_i(xs[lane][chain][candidate + n]) +
                    longint'(rail_q(xs[lane][chain][candidate + n])) * rail_q(xs[lane][chain][candidate + n]);
        if (pass == 0 && (energy >> 10) != longint'(m.energy))
          continue;
        base = candidate + coupler_k + path_int[m.chain] + 2 - peak.peak;
        for (int shift = -6; shift <= 22 && matched == 0; shift++) begin
          if (base + shift < 0 || base + shift + CAPTURE > obs_hist.size())
            continue;
          if (lag_sum(lane, chain, candidate, base + shift, peak.peak, 0) != re[peak.peak] ||
              lag_sum(lane, chain, candidate, base + shift, peak.peak, 1) != im[peak.peak])
            continue;
          lags_match = 1;
          for (int k = 0; k < 16 && lags_match; k++)
            lags_match = lag_sum(lane, chain, candidate, base + shift, k, 0) == re[k] &&
                         lag_sum(lane, chain, candidate, base + shift, k, 1) == im[k];
          if (lags_match) begin
            ref_start = candidate;
            obs_start = base + shift;
            matched = 1;
          end
        end
      end
    checks++;
    if (matched == 0) begin
      fail($sformatf("lags of chain %0d in the lag store match no 1,024-sample capture window near the request (R[%0d] = %0d, %0d; R[0] = %0d, %0d)",
                     m.chain, peak.peak, re[peak.peak], im[peak.peak], re[0], im[0]));
      return;
    end

    all_valid = 1;
    energy = 0;
    for (int n = 0; n < CAPTURE; n++) begin
      all_valid &= xvalid[lane][chain][ref_start + n];
      energy += longint'(rail_i(xs[lane][chain][ref_start + n])) * rail_i(xs[lane][chain][ref_start + n]) +
                longint'(rail_q(xs[lane][chain][ref_start + n])) * rail_q(xs[lane][chain][ref_start + n]);
    end
    clipped = 0;
    for (int n = 0; n < CAPTURE; n++) begin
      word = obs_hist[obs_start + n];
      clipped |= word[15:0] == 16'h7FFF || word[15:0] == 16'h8000 || word[31:16] == 16'h7FFF || word[31:16] == 16'h8000;
    end
    stamp = int'(16'(obs_start - ref_start - offset_reference));
    stamp = stamp >= 32768 ? stamp - 65536 : stamp;

    if (!m.offset_valid)
      expected_code = C_OFFSET_SET;
    else if (!all_valid)
      expected_code = C_REF_INVALID;
    else if ((energy >> 10) < longint'(m.energy_min))
      expected_code = C_REF_ENERGY;
    else if (peak.below_min)
      expected_code = C_PEAK;
    else if (clipped)
      expected_code = C_CLIP;
    else if (peak.at_edge)
      expected_code = C_EDGE;
    else if (peak.flat)
      expected_code = C_DENOM;
    else if (peak.peak + stamp < -120 || peak.peak + stamp > 120)
      expected_code = C_RANGE;
    else
      expected_code = C_SENT;

    expect_equal($sformatf("code of the measurement of chain %0d", m.chain), m.code, expected_code);
    if (expected_code >= C_REF_ENERGY || expected_code <= C_OFFSET_SET)
      expect_equal($sformatf("REF_ENERGY of chain %0d", m.chain), m.energy, energy >> 10);
    if (expected_code >= C_PEAK || expected_code <= C_OFFSET_SET)
      expect_equal($sformatf("PEAK_POWER of chain %0d", m.chain), m.peak_power, peak.peak_power >> 32);
    if (expected_code == C_SENT) begin
      expected_delay = 20'(((peak.peak + stamp) << 12) + peak.fraction);
      expected_phase = cordic_phase(re[peak.peak], im[peak.peak]);
      expect_equal($sformatf("MEAS_DELAY of chain %0d", m.chain), m.delay[19:0], expected_delay);
      expect_equal($sformatf("MEAS_PHASE of chain %0d", m.chain), m.phase[15:0], expected_phase);
    end
    if (m.code == C_OFFSET_SET) begin
      offset_valid = 1'b1;
      offset_reference = obs_start - ref_start;
    end
    last_peak = peak.peak;
  endtask

  int last_peak;

  // First measurement after a reset: it only sets the common offset
  task automatic set_offset(input int chain);
    measurement_t m;
    coupler_chain = chain;
    wait (coupler_k_set);
    wait_cycles(40);
    read_counters();
    measure(chain, 1, m);
    expect_equal($sformatf("code of the first measurement after reset, chain %0d", chain), m.code, C_OFFSET_SET);
    expect_reg(A_MEAS_STATUS, 32'h4, 32'h4, "offset valid in MEAS_STATUS");
    check_counters();
  endtask

  // The same measurement, started so that the test's first capture runs during its correlation
  measurement_t offset_measurement;
  bit           offset_open = 1'b0;

  task automatic open_offset(input int chain);
    coupler_chain = chain;
    wait (coupler_k_set);
    wait_cycles(40);
    read_counters();
    start_measurement(chain, offset_measurement);
    offset_open = 1'b1;
  endtask

  // Call once the next capture has started. Without analyse, no later result may be compared with the bench's
  // own arithmetic, which needs the offset capture's windows.
  task automatic close_offset(input bit analyse = 1'b1);
    if (offset_open) begin
      offset_open = 1'b0;
      collect(offset_measurement, analyse);
      expect_code(offset_measurement, C_OFFSET_SET,
                  $sformatf("first measurement after reset, chain %0d", offset_measurement.chain));
      check_counters();
    end
  endtask

  // Measured delays read as path plus programmed delay plus the lag that the first capture found beyond its own
  // path and delay. Moving the coupler frames once by that lag leaves path plus programmed delay.
  task automatic move_coupler(input int chain);
    int moved;
    moved = last_peak - path_int[chain] - int'(shadow[chain].delay[15:12]);
    if (moved > MARGIN - 1)
      moved = MARGIN - 1;
    coupler_k = coupler_k - moved;
    $display("coupler frames moved by %0d so that measured delays read as path plus setting", moved);
  endtask

  // A result that only sets the offset moves neither result counter
  logic [31:0] count_sent;
  logic [31:0] count_failed;

  task automatic read_counters();
    reg_read(A_COUNT_SENT, count_sent);
    reg_read(A_COUNT_FAILED, count_failed);
  endtask

  task automatic check_counters();
    expect_reg(A_COUNT_SENT, 32'hFFFF_FFFF, count_sent, "COUNT_SENT after the measurement that set the offset");
    expect_reg(A_COUNT_FAILED, 32'hFFFF_FFFF, count_failed, "COUNT_FAILED after the measurement that set the offset");
  endtask

  task automatic expect_code(input measurement_t m, input int code, input string what);
    expect_equal($sformatf("%s: code", what), m.code, code);
  endtask

  function automatic real delay_real(logic [19:0] value);
    return real'(int'(signed'(value))) / 4096.0;
  endfunction

  // expected shadow after a result, from the interface's loop equations
  function automatic setting_t loop_update(int chain, setting_t active, setting_t previous, logic [19:0] measured_delay,
                                           logic [15:0] measured_phase);
    setting_t result;
    longint error_delay, next_delay;
    int error_phase;
    logic [15:0] difference;
    int delay_shift, phase_shift, freq_shift;
    delay_shift = int'(loop_reg[chain][3:0]);
    phase_shift = int'(loop_reg[chain][7:4]);
    freq_shift  = int'(loop_reg[chain][11:8]);
    result = previous;
    error_delay = longint'(signed'(measured_delay)) - longint'(signed'(set_delay[chain]));
    difference = measured_phase - set_phase[chain];
    error_phase = int'(signed'(difference));
    if (loop_reg[chain][12]) begin
      next_delay = longint'(active.delay) - (error_delay >>> delay_shift);
      result.delay = next_delay < 0 ? 16'h0 : next_delay > 'hFFFF ? 16'hFFFF : 16'(next_delay);
    end
    if (loop_reg[chain][13])
      result.phase = 16'(int'(active.phase) - (error_phase >>> phase_shift));
    if (loop_reg[chain][14])
      result.freq = active.freq - 32'((longint'(error_phase) <<< 8) >>> freq_shift);
    return result;
  endfunction

  // Loop steps on several chains, each capture started during the previous correlation. With at_marker set,
  // the first chain's start reaches its partition while a marker of that chain is between its snapshot and
  // the activation of the snapshot.
  task automatic loop_steps(input int chains [$], input bit at_marker = 1'b0);
    measurement_t started [$];
    measurement_t m;
    setting_t active [$];
    setting_t previous [$];
    setting_t expected;
    logic [31:0] loop_before [$];
    logic [31:0] word, freq;
    foreach (chains[c]) begin
      reg_read(chain_addr(chains[c], R_ACTIVE), word);
      reg_read(chain_addr(chains[c], R_ACTIVE_FREQ), freq);
      active.push_back({word[15:0], word[31:16], freq});
      previous.push_back(shadow[chains[c]]);
      reg_read(chain_addr(chains[c], R_LOOP), word);
      loop_before.push_back(word);
    end
    foreach (chains[c]) begin
      if (at_marker && c == 0)
        start_in_marker_window(chains[c], int'(active[c].delay[15:12]), m);
      else
        start_when_free(chains[c], m);
      started.push_back(m);
      if (c == 0)
        close_offset();
      if (c > 0) begin
        m = started[c - 1];
        collect(m, 0);
        started[c - 1] = m;
      end
    end
    m = started[started.size() - 1];
    collect(m, 0);
    started[started.size() - 1] = m;
    foreach (chains[c]) begin
      m = started[c];
      expect_code(m, C_SENT, $sformatf("loop step on chain %0d", chains[c]));
      read_shadow(chains[c], m.start_cycle);
      reg_read(chain_addr(chains[c], R_LOOP), word);
      if (m.code == C_SENT) begin
        expected = loop_update(chains[c], active[c], previous[c], m.delay[19:0], m.phase[15:0]);
        expect_equal($sformatf("shadow of chain %0d after a result", chains[c]), shadow[chains[c]], expected);
        expect_equal($sformatf("update count of chain %0d", chains[c]), word[31:24], 8'(loop_before[c][31:24] + 1));
      end
      last_steps[c] = m;
    end
  endtask

  measurement_t last_steps [4];

  // MEASUREMENT START TIMING
  // A start is aimed at a span of a few core cycles from latencies measured on the RTL. MEAS_START
  // reaches the sequencer REQUEST_LATENCY core cycles after the setup edge of its APB write, one more when
  // that edge falls late in a core cycle, and the partition 4 cycles after that. Another latency only moves
  // the start, and the checks hold wherever it lands.
  localparam int REQUEST_LATENCY = 95;

  function automatic real core_position(real t);
    return (t - period_ns / 2.0) / period_ns;
  endfunction

  function automatic int request_cycle(real setup);
    real position;
    position = core_position(setup);
    return int'($floor(position)) + REQUEST_LATENCY + (position - $floor(position) >= 0.47 ? 1 : 0);
  endfunction

  function automatic bit clear_of_half(real setup);
    real fraction;
    fraction = core_position(setup) - $floor(core_position(setup));
    return fraction < 0.34 || fraction > 0.6;
  endfunction

  // A marked sample enters its lane 3 cycles after the pins and its snapshot goes active 4 (d + 2) cycles
  // later, at integer delay d. The start is aimed inside that span, 3 cycles from either end.
  task automatic start_in_marker_window(input int chain, input int delay, output measurement_t m);
    logic [31:0] status;
    int lane, slot, arrival, frame, mark_cycle;
    bit found;
    lane = chain / 4;
    slot = chain % 4;
    do
      reg_read(A_MEAS_STATUS, status);
    while (status[0]);
    coupler_chain = chain;
    found = 1'b0;
    while (!found) begin
      @(posedge pclk);

      // a write posted now is set up at the next pclk edge
      arrival = request_cycle($realtime + 10.0) + 4;
      frame = gen_frame[lane];
      do begin
        mark_cycle = cyc + 1 + 4 * (frame - gen_frame[lane]) + (slot - gen_chain[lane]);
        frame++;
      end while (!(marker_frame(lane, frame - 1) && mark_cycle + 4 * delay + 9 >= arrival));
      found = arrival >= mark_cycle + 7 && clear_of_half($realtime + 10.0);
    end
    start_now(chain, status, m);
  endtask

  // CHAIN REGISTER SWEEPS
  // Every chain's set points, and its LOOP word, read back against the bench's record. On a lane whose markers
  // run, every write and result has gone active once two markers have passed, so the flags are clear.
  task automatic check_set_points(input string when);
    logic [31:0] word;
    for (int chain = 0; chain < CHAINS; chain++) begin
      reg_read(chain_addr(chain, R_SET_DELAY), word);
      expect_equal($sformatf("SET_DELAY of chain %0d %s", chain, when), word, {12'h0, set_delay[chain]});
      reg_read(chain_addr(chain, R_SET_PHASE), word);
      expect_equal($sformatf("SET_PHASE of chain %0d %s", chain, when), word, {16'h0, set_phase[chain]});
    end
  endtask

  task automatic check_loop_words(input int first, input int last, input string when);
    logic [31:0] word;
    wait_cycles(SYMBOL * 4 * 2 + latency);
    for (int chain = first; chain <= last; chain++) begin
      reg_read(chain_addr(chain, R_LOOP), word);
      expect_equal($sformatf("LOOP controls of chain %0d %s", chain, when), word & 32'h00F8_FFFF,
                   loop_reg[chain] & 32'h7FFF);
      expect_equal($sformatf("update count of chain %0d %s", chain, when), word[31:24], 8'(results_kept[chain]));
      expect_equal($sformatf("LOOP.dropped of chain %0d %s", chain, when), word[18], result_dropped[chain]);
      if (gen_markers[chain / 4])
        expect_equal($sformatf("LOOP pending and shadow flags of chain %0d %s", chain, when), word[17:16], 2'b00);
    end
  endtask

  // TRAINING CHECK
  // From the first training word on chain 0, the other slots carry consecutive PRBS-15 words, and the words
  // sent before it (at most three) are the first of the sequence from the all-ones state.
  function automatic void check_training(int lane, int from, int to);
    logic [14:0] state;
    logic [31:0] sequence_words [$];
    int chain, first, start, seen, index;
    state = 15'h7FFF;
    for (int k = 0; k < 4000; k++)
      sequence_words.push_back(prbs_word(state));
    first = -1;
    for (int cycle = from; cycle < to && first < 0; cycle++)
      if (int'(rec_chain[lane][cycle - latency + 8]) == 0 && out_data[lane][cycle] == 32'h8000_7FFF && out_slot[lane][cycle])
        first = cycle;
    checks++;
    if (first < 0) begin
      fail($sformatf("lane %0d sent no training word", lane));
      return;
    end
    start = -1;
    for (int back = 0; back <= 3 && start < 0; back++) begin
      index = 0;
      start = first - back;
      for (int cycle = first - back; cycle < first; cycle++)
        if (out_data[lane][cycle] != sequence_words[index++])
          start = -1;
      if (start >= 0 && int'(rec_chain[lane][first + 1 - latency + 8]) == 1 && out_data[lane][first + 1] != sequence_words[index])
        start = -1;
    end
    if (start < 0) begin
      fail($sformatf("lane %0d training does not start with the PRBS-15 sequence from all ones", lane));
      return;
    end
    index = 0;
    seen = 0;
    for (int cycle = start; cycle < to && cycle < out_data[lane].size() && index < 4000; cycle++) begin
      chain = int'(rec_chain[lane][cycle - latency + 8]);
      if (chain == 0 && cycle >= first) begin
        if (out_data[lane][cycle] != 32'h8000_7FFF || !out_slot[lane][cycle]) begin
          fail($sformatf("lane %0d chain 0 slot carries 0x%h slot %0d in training", lane, out_data[lane][cycle], out_slot[lane][cycle]));
          return;
        end
      end else if (chain != 0) begin
        if (out_data[lane][cycle] != sequence_words[index] || out_slot[lane][cycle]) begin
          fail($sformatf("lane %0d training word %0d is 0x%h slot %0d, expected 0x%h", lane, index, out_data[lane][cycle],
                         out_slot[lane][cycle], sequence_words[index]));
          return;
        end
        index++;
        seen++;
      end
    end
    if (seen < 30)
      fail($sformatf("lane %0d sent %0d training words, too few to check", lane, seen));
    else
      $display("lane %0d training: word on chain 0 and %0d PRBS-15 words as expected", lane, seen);
  endfunction

  // TESTS

  // Sustained traffic on all lanes, with settings on every chain and loop measurements through the coupler.
  task automatic test_workload();
    int chain;
    setting_t value;

    // chain 9 is set first, since it sets the offset, and the other chains while it is captured
    for (int step = 0; step < CHAINS; step++) begin
      chain = (step + 9) % CHAINS;
      value.delay = 16'((chain % 5) * 16'h1000 + chain * 16'h0123);
      value.phase = 16'(chain * 16'h0731);
      value.freq  = (chain % 3 == 0) ? 32'(chain * 32'h0001_3579) : 32'h0;
      write_setting(chain, R_DELAY, {16'h0, value.delay});
      write_setting(chain, R_PHASE, {16'h0, value.phase});
      if (value.freq != 0)
        write_setting(chain, R_FREQ, value.freq);
      if (step == 0)
        open_offset(9);
    end
    window_from = cyc + 400;
    window_to = window_from + 8192;

    write_set_points(13, 20'h07000, 16'h0400);
    write_loop(13, 1, 1, 6, 1, 1, 1);
    write_set_points(22, 20'h08800, 16'hF000);
    write_loop(22, 0, 1, 7, 1, 1, 1);
    write_set_points(27, 20'h06800, 16'h2000);
    write_loop(27, 2, 0, 5, 1, 1, 1);
    loop_steps('{13, 22, 27});
    reg_read(A_CORR_CYCLES, corr_cycles);
    check_loop_words(0, CHAINS - 1, "after the workload");
    while (cyc < window_to + 2)
      @(posedge clk);
    tx_edges = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int cycle = window_from; cycle < window_to; cycle++)
        tx_edges += out_clk[lane][cycle] != out_clk[lane][cycle - 1];
  endtask

  // Farrow impulse and step responses on the four chains of lane 0 at mu = 0, 0.25, 0.5 and 0.999.
  task automatic test_farrow();
    setting_t value;
    int mus [4];
    int cycle, base, start;
    real moment, total, level, crossing [4];
    int response [4][8];
    mus = '{0, 1024, 2048, 4092};
    gen_mode[0] = MODE_PULSE;
    for (int chain = 0; chain < 4; chain++) begin
      value = '0;
      value.delay = 16'(mus[chain]);
      write_all(chain, value);
    end
    wait_cycles(SYMBOL * 4 * 3);
    start = cyc - SYMBOL * 4;
    for (int chain = 0; chain < 4; chain++) begin
      // impulse at symbol position 16, centre output at 18 for mu = 0
      base = -1;
      for (int m = marks[0][chain].size() - 1; m >= 0 && base < 0; m--)
        if (xcyc[0][chain][marks[0][chain][m]] < start)
          base = marks[0][chain][m];
      moment = 0.0;
      total = 0.0;
      for (int k = 0; k < 8; k++) begin
        cycle = output_cycle(0, chain, base + 16 + k);
        response[chain][k] = rail_i(out_data[0][cycle]);
        moment += real'(k) * real'(response[chain][k]);
        total += real'(response[chain][k]);
      end
      $display("mu 0x%03h impulse response (I): %0d %0d %0d %0d %0d %0d %0d %0d, centre of mass %0.3f samples", mus[chain],
               response[chain][0], response[chain][1], response[chain][2], response[chain][3], response[chain][4],
               response[chain][5], response[chain][6], response[chain][7], moment / total);
      checks++;
      if (chain == 0) begin
        for (int k = 0; k < 8; k++)
          if (response[0][k] != (k == 2 ? 12000 : 0))
            fail($sformatf("mu = 0 does not return exactly the centre sample: output %0d is %0d", k, response[0][k]));
      end else if (moment / total - 2.0 - real'(mus[chain]) / 4096.0 > 0.08 || moment / total - 2.0 - real'(mus[chain]) / 4096.0 < -0.08) begin
        fail($sformatf("impulse response at mu 0x%03h is centred at %0.3f samples, expected %0.3f", mus[chain], moment / total,
                       2.0 + real'(mus[chain]) / 4096.0));
      end
      // step of 8000 from position 36: its half-level crossing moves with the fraction
      crossing[chain] = -1.0;
      for (int k = 34; k < 46 && crossing[chain] < 0.0; k++) begin
        level = real'(rail_i(out_data[0][output_cycle(0, chain, base + k)]));
        if (level >= 4000.0) begin
          total = real'(rail_i(out_data[0][output_cycle(0, chain, base + k - 1)]));
          crossing[chain] = real'(k - 1) + (4000.0 - total) / (level - total) - 36.0;
        end
      end
      $display("mu 0x%03h step reaches half level %0.3f samples after the input step", mus[chain], crossing[chain]);
    end
    checks++;
    if (!(crossing[1] > crossing[0] + 0.1 && crossing[2] > crossing[1] + 0.1 && crossing[3] > crossing[2] + 0.1))
      fail("a fractional step of the delay is not seen as a delay of the step response");
  endtask

  // Marker rule: snapshot at markers, integer delay up and down, repeated results before a marker.
  task automatic test_marker();
    setting_t value;
    setting_t expected;
    measurement_t m;
    logic [31:0] loop_word, active_word;
    int count_before, marker_cycles [$];

    // the offset is set while lanes 1 and 2 are tested
    open_offset(12);

    // delay 3 to 5 and back on chain 4, between markers
    value = '0;
    value.delay = 16'h3000;
    write_all(4, value);
    wait_marker_out(4);
    marker_cycles.push_back(cyc);
    write_setting(4, R_DELAY, 32'h5000);
    wait_marker_out(4);
    write_setting(4, R_DELAY, 32'h3000);
    wait_marker_out(4);
    marker_cycles.push_back(cyc);
    begin
      int previous;
      string spacing;
      previous = -1;
      spacing = "";
      for (int cycle = marker_cycles[0]; cycle < marker_cycles[1]; cycle++)
        if (out_slot[1][cycle] && int'(rec_chain[1][cycle - latency + 8]) == 0) begin
          if (previous >= 0)
            spacing = {spacing, $sformatf(" %0d", (cycle - previous) / 4)};
          previous = cycle;
        end
      $display("chain 4 marker spacing at the pins across delay 3 to 5 to 3 (outputs):%s", spacing);
    end

    // whole settings written at times swept across the passage of chain 8's marker through the lane
    for (int step = 0; step < 12; step++) begin
      int runs;
      runs = run_start[2].size();
      while (run_start[2].size() == runs)
        @(posedge clk);
      #(110.0 + 3.7 * real'(step));
      value.delay = (step % 2 == 0) ? 16'h2FFF : 16'h3001;
      value.phase = 16'(step * 16'h0931);
      value.freq  = 32'(step * 32'h0002_0001);
      write_setting(8, R_DELAY, {16'h0, value.delay});
      write_setting(8, R_PHASE, {16'h0, value.phase});
      write_setting(8, R_FREQ, value.freq);
    end
    wait_cycles(SYMBOL * 8);

    // two results before a marker leave one update
    close_offset();
    gen_markers[3] = 1'b0;
    wait_cycles(SYMBOL * 4 + 100);
    coupler_chain = 13;
    write_set_points(13, 20'h08000, 16'h0);
    write_loop(13, 1, 0, 0, 1, 0, 0);
    reg_read(chain_addr(13, R_LOOP), loop_word);
    count_before = int'(loop_word[31:24]);
    start_measurement(13, m);
    do
      reg_read(A_MEAS_STATUS, m.status);
    while (m.status[0]);
    keep_result(13);
    measure(13, 0, m);
    expect_code(m, C_SENT, "second of two measurements before a marker");
    expected = loop_update(13, '0, shadow[13], m.delay[19:0], m.phase[15:0]);
    read_shadow(13, m.start_cycle - 9000);
    reg_read(chain_addr(13, R_LOOP), loop_word);
    expect_equal("update count after two results", loop_word[31:24], 8'(count_before + 2));
    expect_equal("pending flag before the marker", loop_word[16], 1);
    expect_equal("shadow delay after two results (one update, not their sum)", shadow[13].delay, expected.delay);
    reg_read(chain_addr(13, R_ACTIVE), active_word);
    expect_equal("active delay before the marker", active_word[15:0], 16'h0);
    gen_markers[3] = 1'b1;
    wait_marker_out(13);
    reg_read(chain_addr(13, R_LOOP), loop_word);
    expect_equal("pending flag after the marker", loop_word[16], 0);
    reg_read(chain_addr(13, R_ACTIVE), active_word);
    expect_equal("active delay after the marker", active_word[15:0], shadow[13].delay);
  endtask

  // Core reset released at each phase of the interleave, realignment, training.
  task automatic test_align();
    setting_t value;
    int train_from;
    for (int phase = 0; phase < 4; phase++) begin
      for (int chain = phase; chain < CHAINS; chain += 8) begin
        value.delay = 16'(chain % 4 * 16'h1400);
        value.phase = 16'(chain * 16'h2000 + phase * 16'h0111);
        value.freq  = 32'h0;
        write_setting(chain, R_DELAY, {16'h0, value.delay});
        write_setting(chain, R_PHASE, {16'h0, value.phase});
      end
      wait_cycles(SYMBOL * 4 * 2);
      expect_reg(lane_addr(phase, R_LANE_STATUS), 32'h0000_FF01, 32'h1, $sformatf("LANE_STATUS of lane %0d after alignment", phase));
      @(posedge clk);
      assert_core_reset();
      wait_cycles(30);
      release_core(phase);
      $display("core reset released with chain %0d at lane 0's input", phase);
      wait_aligned();
    end
    for (int chain = 0; chain < CHAINS; chain += 3) begin
      value.delay = 16'(chain % 4 * 16'h1400 + 16'h0800);
      value.phase = 16'(chain * 16'h0800);
      value.freq  = 32'(chain * 32'h0000_1000);
      write_all(chain, value);
    end
    wait_cycles(SYMBOL * 4 * 2);

    // shift lane 3's interleave by two chains, so that the fourth sample of its next marker run is its chain 1
    close_segment(3);
    clk_phase_on[3] = 1'b0;
    do
      @(negedge clk);
    while (gen_chain[3] != 2);
    gen_skip[3] = 1'b1;
    wait_cycles(SYMBOL * 4 * 2);
    expect_reg(lane_addr(3, R_LANE_STATUS), 32'h0000_FF01, 32'h0000_0101, "LANE_STATUS of lane 3 after a misaligned run");

    // training on every lane, the realigned lane 3 among them
    close_segments();
    train_from = cyc;
    for (int lane = 0; lane < LANES; lane++)
      reg_write(lane_addr(lane, R_LANE_CTRL), 32'h1);
    wait_cycles(1200);
    for (int lane = 0; lane < LANES; lane++)
      check_training(lane, train_from, cyc);

    // every lane's registers, in every partition
    for (int lane = 0; lane < LANES; lane++) begin
      expect_reg(lane_addr(lane, R_LANE_STATUS), 32'hFFFF_FFFF, lane == 3 ? 32'h0000_0101 : 32'h0000_0001,
                 $sformatf("LANE_STATUS of lane %0d at the end", lane));
      expect_reg(lane_addr(lane, R_LANE_CTRL), 32'hFFFF_FFFF, 32'h1,
                 $sformatf("LANE_CTRL of lane %0d at the end", lane));
    end
  endtask

  // Core reset alone in mid-traffic and mid-capture.
  task automatic test_core_reset();
    setting_t value;
    measurement_t m;
    logic [31:0] data;
    bit error, first_error;
    int waited, runs;
    for (int chain = 0; chain < CHAINS; chain += 3) begin
      value.delay = 16'(16'h2400 + chain * 16'h0040);
      value.phase = 16'(chain * 16'h0321);
      value.freq  = 32'h0;
      write_all(chain, value);
    end
    wait_cycles(SYMBOL * 4 * 2);

    // a capture in progress when the core reset comes
    coupler_chain = 6;
    start_measurement(6, m);
    #(800.0);

    // the reset comes just after the setup edge of a partition read, which can then get no answer
    @(posedge pclk);
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= 1'b0;
    apb_addr   <= chain_addr(30, R_ACTIVE);
    @(posedge pclk);
    apb_enable <= 1'b1;
    assert_core_reset();
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_ready && waited < 40);
    expect_equal("ready of a partition read cut by the core reset", apb_ready, 1);
    expect_equal("slverr of a partition read cut by the core reset", apb_slverr, 1);
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
    wait_cycles(40);
    apb_access(1'b1, chain_addr(3, R_DELAY), 32'h0000_7000, data, error, waited);
    expect_equal("slverr of a write in core reset", error, 1);
    expect_equal("access cycles of a write in core reset", waited, 1);
    apb_access(1'b0, A_MEAS_STATUS, 32'h0, data, error, waited);
    expect_equal("slverr of a read in core reset", error, 1);
    expect_equal("access cycles of a read in core reset", waited, 1);
    apb_access(1'b0, A_BLOCK_STATUS, 32'h0, data, error, waited);
    expect_equal("slverr of BLOCK_STATUS in core reset", error, 0);
    expect_equal("BLOCK_STATUS in core reset", data[1:0], 2'b10);
    wait_cycles(200);

    // an access at the first APB edge after the release is either refused whole or served
    release_core(1);
    apb_access(1'b1, chain_addr(3, R_SET_PHASE), 32'h0000_1234, data, first_error, waited);
    $display("write at the first APB edge after the core reset: slverr %0d after %0d access cycles", first_error, waited);
    do
      apb_access(1'b0, A_BLOCK_STATUS, 32'h0, data, error, waited);
    while (!data[0]);

    // the first access once the port reports the core out of reset
    apb_access(1'b1, chain_addr(3, R_SET_DELAY), 32'h0000_2000, data, error, waited);
    expect_equal("slverr of the first write after the core reset", error, 0);
    reg_read(chain_addr(3, R_SET_PHASE), data);
    expect_equal("SET_PHASE of chain 3 after the write at the release", data, first_error ? 32'h0 : 32'h1234);
    reg_read(chain_addr(3, R_SET_DELAY), data);
    expect_equal("SET_DELAY of chain 3 after the first write after reset", data, 32'h2000);
    reg_read(chain_addr(3, R_DELAY), data);
    expect_equal("DELAY of chain 3 (cleared by the reset; the write in reset had no effect)", data, 32'h0);
    reg_read(A_MEAS_STATUS, data);
    expect_equal("MEAS_STATUS after the core reset (capture abandoned, offset invalid)", data & 32'h7, 32'h0);
    expect_reg(A_COUNT_SENT, 32'hFFFF, 32'h0, "COUNT_SENT after the core reset");
    expect_reg(A_OBS_OFFSET, 32'hFFFF, 32'h0, "OBS_OFFSET after the core reset");
    wait_aligned();

    // A reset of a few cycles while the markers of a run are in the lanes' output pipelines. None of them may
    // come out after it, and the forwarded clocks stay low until the next run aligns the lanes.
    runs = run_start[0].size();
    while (run_start[0].size() == runs)
      @(posedge clk);
    wait_cycles(latency - 10);
    assert_core_reset();
    #(1.0);
    release_now();
    wait_aligned();
    do
      apb_access(1'b0, A_BLOCK_STATUS, 32'h0, data, error, waited);
    while (!data[0]);
    reg_write(A_OBS_OFFSET, OBS_OFFSET);

    // measurements work again and the offset is set anew
    set_offset(5);
  endtask

  // Observation reset alone in mid-capture.
  task automatic test_obs_reset();
    measurement_t m;
    measurement_t second;
    measurement_t third;
    logic [31:0] sent_before, data;
    bit error;
    int waited, lag_before, offset_lag, expected;
    path_int[19] = PATH_DELAY + 3;
    open_offset(17);
    start_when_free(19, second);
    close_offset();
    lag_before = last_peak;
    collect(second, 0);
    expect_code(second, C_SENT, "chain 19 before the observation reset");
    reg_read(A_COUNT_SENT, sent_before);

    // the third capture is cut
    coupler_chain = 18;
    start_measurement(18, m);
    #(1200.0);
    #(0.37);
    obs_rst_n = 1'b0;
    offset_valid = 1'b0;
    #(250.0);
    apb_access(1'b0, A_BLOCK_STATUS, 32'h0, data, error, waited);
    expect_equal("BLOCK_STATUS in observation reset", data[1:0], 2'b01);
    reg_read(A_MEAS_STATUS, data);
    expect_equal("code of the capture cut by the observation reset", data[11:8], C_ABANDONED);
    expect_equal("busy flags after the observation reset", data[1:0], 2'b00);
    expect_equal("offset valid after the observation reset", data[2], 0);

    // a measurement requested at the first APB edge after the reset ends, on a chain with the same path as 18
    coupler_chain = 17;
    @(negedge pclk);
    obs_rst_n = 1'b1;
    start_now(17, data, m);
    start_when_free(19, third);
    collect(m, 1);
    expect_code(m, C_OFFSET_SET, "first measurement after the observation reset");
    offset_lag = last_peak;
    reg_read(A_COUNT_SENT, data);
    expect_equal("COUNT_SENT after the abandoned capture (no stale done)", data, sent_before);
    m = third;
    collect(m, 0);
    expect_code(m, C_SENT, "chain 19 after the observation reset");
    expected = ((offset_lag - lag_before) << 12) + int'(signed'(second.delay[19:0]));
    checks++;
    if (int'(signed'(m.delay[19:0])) - expected > 40 || expected - int'(signed'(m.delay[19:0])) > 40)
      fail($sformatf("chain 19 reads 0x%05h after the observation reset, expected about 0x%05h from the new offset", m.delay[19:0],
                     20'(expected)));
  endtask

  // APB reset alone in the middle of an access; lanes, loop and sequencer run on.
  task automatic test_apb_reset();
    measurement_t m;
    setting_t value, active, expected;
    logic [31:0] data, loop_word, freq;
    logic [12:0] unmapped [3];
    bit error;
    int waited;
    unmapped = '{13'h0900, 13'h0C44, 13'h0FFC};

    // a coupler phase that chain 2 measures as 0x1D0E, so that its loop update takes low phase bits that are set
    path_turn[2] = 16'h1D1B;
    open_offset(1);
    for (int chain = 0; chain < CHAINS; chain += 3) begin
      value.delay = 16'(16'h1800 + chain * 16'h0100);
      value.phase = 16'(chain * 16'h0555);
      value.freq  = 32'h0;
      write_all(chain, value);
    end
    write_set_points(2, 20'h08000, 16'h0);
    write_loop(2, 0, 0, 0, 1, 1, 0);
    reg_read(chain_addr(2, R_LOOP), loop_word);
    reg_read(chain_addr(2, R_ACTIVE), data);
    reg_read(chain_addr(2, R_ACTIVE_FREQ), freq);
    active = {data[15:0], data[31:16], freq};

    // a measurement with the loop on runs while the APB side is in reset, and its result comes in it
    start_when_free(2, m);
    close_offset(1'b0);

    // a write cut just after its setup edge
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_write <= 1'b1;
    apb_addr <= chain_addr(9, R_PHASE);
    apb_wdata <= 32'h0000_ABCD;
    apb_enable <= 1'b0;
    @(posedge pclk);
    #(0.2);
    presetn = 1'b0;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
    #(4000.0);
    @(negedge pclk);
    presetn = 1'b1;

    // access at the first edge after the reset ends
    apb_access(1'b0, chain_addr(9, R_PHASE), 32'h0, data, error, waited);
    expect_equal("slverr of the first read after the APB reset", error, 0);
    expect_equal("PHASE of chain 9 after a write cut by the APB reset", data[15:0], shadow[9].phase);
    wait_measurement(m);
    expect_code(m, C_SENT, "measurement across the APB reset");
    expected = loop_update(2, active, shadow[2], m.delay[19:0], m.phase[15:0]);
    read_shadow(2, m.start_cycle);
    expect_equal("shadow of chain 2 after its result in the APB reset (delay and phase loop, gain 1)", shadow[2], expected);
    reg_read(chain_addr(2, R_LOOP), data);
    expect_equal("update count of chain 2 across the APB reset", data[31:24], 8'(loop_word[31:24] + 1));

    // a second cut, in the access phase; the value is either old or new and the port recovers
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_write <= 1'b1;
    apb_addr <= chain_addr(10, R_PHASE);
    apb_wdata <= 32'h0000_4321;
    apb_enable <= 1'b0;
    @(posedge pclk);
    apb_enable <= 1'b1;
    @(posedge pclk);
    #(0.4);
    presetn = 1'b0;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
    #(200.0);
    presetn = 1'b1;
    reg_read(chain_addr(10, R_PHASE), data);
    checks++;
    if (data[15:0] != 16'h4321 && data[15:0] != shadow[10].phase)
      fail($sformatf("PHASE of chain 10 is 0x%h after a cut write, neither old nor new", data[15:0]));
    if (data[15:0] == 16'h4321) begin
      shadow[10].phase = 16'h4321;
      remember(10, cyc - 2000, cyc);
    end
    write_setting(11, R_PHASE, 32'h0000_0777);
    expect_reg(chain_addr(11, R_PHASE), 32'hFFFF, 32'h0777, "PHASE of chain 11 after the APB reset");

    // unmapped addresses read as zero and ignore writes, read-only registers and the lag store ignore writes
    reg_read(A_COUNT_SENT, data);
    reg_write(A_COUNT_SENT, 32'hFFFF_5A5A);
    expect_reg(A_COUNT_SENT, 32'hFFFF_FFFF, data, "COUNT_SENT after a write");
    reg_write(13'h0100, 32'hFFFF_FFFF);
    expect_reg(13'h0100, 32'hFFFF_FFFF, 32'h0, "unmapped top address 0x0100");
    foreach (unmapped[a]) begin
      reg_write(unmapped[a], 32'hFFFF_FFFF);
      expect_reg(unmapped[a], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped address 0x%04h", unmapped[a]));
    end
    reg_read(lag_addr(2, 5, 1), data);
    reg_write(lag_addr(2, 5, 1), ~data);
    expect_reg(lag_addr(2, 5, 1), 32'hFFFF_FFFF, data, "lag store word after a write");
    wait_cycles(SYMBOL * 8);

    short_apb_resets();
    slow_core_writes();
  endtask

  // APB resets from 0.3 ns to two pclk periods, each followed at once by a write and its read back. After a
  // pulse with no pclk edge inside, the port leaves reset before the core has answered the crossing's reset
  // request, so the write starts while the crossing restarts and has to wait for it.
  task automatic short_apb_resets();
    logic [31:0] data, value;
    real after [5];
    real width [5];
    bit error;
    int waited, chain;
    string what;
    after = '{0.7, 4.1, 7.6, 6.0, 6.0};
    width = '{0.3, 1.9, 2.0, 10.0, 20.0};
    foreach (after[k]) begin
      chain = 24 + k;
      value = 32'(16'h5A00 + 16'h0111 * k);
      what = $sformatf("an APB reset of %0.1f ns from %0.1f ns after a pclk edge", width[k], after[k]);
      @(posedge pclk);
      #(after[k]);
      presetn = 1'b0;
      #(width[k]);
      presetn = 1'b1;
      apb_access(1'b1, chain_addr(chain, R_SET_PHASE), value, data, error, waited);
      expect_equal($sformatf("slverr of a write of SET_PHASE of chain %0d at the first pclk edge after %s", chain, what),
                   error, 0);
      // a lost access leaves the port busy, so the later rounds would only repeat the fault
      if (error)
        return;
      set_phase[chain] = value[15:0];
      apb_access(1'b0, chain_addr(chain, R_SET_PHASE), 32'h0, data, error, waited);
      expect_equal($sformatf("slverr of the read back of SET_PHASE of chain %0d after %s", chain, what), error, 0);
      expect_equal($sformatf("SET_PHASE of chain %0d written at the first pclk edge after %s", chain, what), data, value);
    end
  endtask

  // Writes back to back with the core clock at 25 MHz, slower than pclk. A write's commit and the next
  // access's request then reach the core within one of its cycles, and both must be taken in APB order.
  task automatic slow_core_writes();
    real nominal;
    nominal = period_ns;
    period_ns = 40.0;
    wait_cycles(2);
    for (int chain = 28; chain < 32; chain++) begin
      reg_write(chain_addr(chain, R_SET_PHASE), 32'(32'h3C00 + chain));
      reg_write(chain_addr(chain, R_SET_DELAY), 32'(32'h4_1000 + chain));
      reg_write(chain_addr(chain, R_SET_PHASE), 32'(32'hC300 + chain));
      set_phase[chain] = 16'(32'hC300 + chain);
      set_delay[chain] = 20'(32'h4_1000 + chain);
    end
    for (int chain = 28; chain < 32; chain++) begin
      expect_reg(chain_addr(chain, R_SET_PHASE), 32'hFFFF_FFFF, {16'h0, set_phase[chain]},
                 $sformatf("SET_PHASE of chain %0d after writes back to back with a 40 ns core clock", chain));
      expect_reg(chain_addr(chain, R_SET_DELAY), 32'hFFFF_FFFF, {12'h0, set_delay[chain]},
                 $sformatf("SET_DELAY of chain %0d after writes back to back with a 40 ns core clock", chain));
    end
    period_ns = nominal;
    wait_cycles(2);
  endtask

  // Captures that must not update a chain.
  task automatic test_fail_codes();
    measurement_t m;
    measurement_t started [6];
    measurement_t good [4];
    logic [31:0] active_before [10];
    logic [31:0] loop_before [10];
    logic [31:0] data, failed_before, offset_word;
    int expected [6];
    string what [6];
    open_offset(1);

    // Put the whole lane in its receive period. The offset capture is still running, so the request is also
    // refused as busy, which comes later in order.
    gen_invalid[1] = 4'hF;
    wait_cycles(40);
    start_measurement(5, m);
    reg_read(A_MEAS_STATUS, data);
    expect_equal("code of a request while the chain is in a receive period and a capture runs", data[11:8],
                 C_REFUSED_INVALID);
    expect_equal("chain of the refused request", data[20:16], 5);
    gen_invalid[1] = 4'h0;

    // six captures that must fail, chains 8 to 13, each started during the previous correlation
    expected = '{C_REF_INVALID, C_REF_ENERGY, C_PEAK, C_CLIP, C_EDGE, C_EDGE};
    what = '{"receive period in the capture", "zero reference", "no signal at the coupler", "clipped observation",
             "correlated signal peaking beyond lag 15", "constant signal, all lags tie and lag 0 wins"};
    for (int kind = 0; kind < 10; kind++) begin
      write_loop(8 + kind, 0, 0, 0, 1, 1, 1);
      reg_read(chain_addr(8 + kind, R_ACTIVE), active_before[kind]);
      reg_read(chain_addr(8 + kind, R_LOOP), loop_before[kind]);
    end
    reg_read(A_COUNT_FAILED, failed_before);
    // each capture's lags are checked while the capture after next runs
    for (int kind = 0; kind <= 6; kind++) begin
      if (kind < 6) begin
        wait_capture_free();
        gen_mode[2] = MODE_WHITE;
        gen_mode[3] = MODE_WHITE;
        coupler_mute = 1'b0;
        coupler_clip = 1'b0;
        path_int[12] = PATH_DELAY;
        case (kind)
          1: gen_mode[2] = MODE_ZERO;
          2: coupler_mute = 1'b1;
          3: coupler_clip = 1'b1;
          4: begin
            gen_mode[3] = MODE_SMOOTH;
            path_int[12] = PATH_DELAY + 13;
          end
          5: gen_mode[3] = MODE_DC;
          default: ;
        endcase
        coupler_chain = 8 + kind;
        wait_cycles(40);
        start_measurement(8 + kind, m);
        started[kind] = m;
        if (kind == 0) begin
          #(900.0);
          gen_invalid[2] = 4'hF;
          #(400.0);
          gen_invalid[2] = 4'h0;
          close_offset();
        end
      end
      if (kind >= 2) begin
        analyse_capture(started[kind - 2]);
        expect_code(started[kind - 2], expected[kind - 2], what[kind - 2]);
      end
      if (kind >= 1) begin
        m = started[kind - 1];
        collect(m, 0);
        started[kind - 1] = m;
      end
    end
    gen_mode[2] = MODE_WHITE;
    gen_mode[3] = MODE_WHITE;
    path_int[12] = PATH_DELAY;
    reg_read(A_COUNT_FAILED, data);
    expect_equal("COUNT_FAILED after six failed captures", data[15:0], 16'(failed_before + 6));
    read_counters();

    // Four good captures of chains 14 to 17, each started during the previous correlation. Every register
    // change below is made after the result before it has been seen and well before the next one is due.
    // With both thresholds at their maximum, chain 14 fails on its energy, which is checked first. The energy
    // threshold is then lowered again, so chain 15 fails on its peak.
    ref_energy_min = 32'hFFFF_FFFF;
    peak_min = 32'hFFFF_FFFF;
    reg_write(A_REF_ENERGY_MIN, ref_energy_min);
    reg_write(A_PEAK_MIN, peak_min);
    expect_reg(A_REF_ENERGY_MIN, 32'hFFFF_FFFF, ref_energy_min, "REF_ENERGY_MIN after a write");
    expect_reg(A_PEAK_MIN, 32'hFFFF_FFFF, peak_min, "PEAK_MIN after a write");
    coupler_chain = 14;
    start_measurement(14, good[0]);
    analyse_capture(started[5]);
    expect_code(started[5], expected[5], what[5]);
    expect_reg(lane_addr(2, R_LANE_STATUS), 32'h0000_FF01, 32'h1, "LANE_STATUS of lane 2 after a receive period");
    start_when_free(15, good[1]);

    // Software clears the common offset, and a write with bit 31 low changes nothing. Chain 16 sets the offset
    // again, with its observation window and its coupler path both 160 samples longer. Chain 17, back in
    // place, then reads a lag 160 samples short and fails the range check.
    path_int[16] = PATH_DELAY + 160;
    reg_write(A_OBS_OFFSET, OBS_OFFSET + 160);
    collect(good[0], 0);
    ref_energy_min = 32'h0000_1000;
    reg_write(A_REF_ENERGY_MIN, ref_energy_min);
    start_when_free(16, good[2]);
    reg_write(A_OBS_OFFSET, OBS_OFFSET);
    collect(good[1], 0);
    peak_min = 32'h0000_0001;
    reg_write(A_PEAK_MIN, peak_min);
    reg_read(A_COMMON_OFFSET, offset_word);
    expect_equal("offset valid in COMMON_OFFSET", offset_word[16], 1);
    reg_write(A_COMMON_OFFSET, 32'h7FFF_FFFF);
    expect_reg(A_COMMON_OFFSET, 32'hFFFF_FFFF, offset_word, "COMMON_OFFSET after a write with bit 31 low");
    reg_write(A_COMMON_OFFSET, 32'h8000_0000);
    offset_valid = 1'b0;
    expect_reg(A_COMMON_OFFSET, 32'h8001_0000, 32'h0, "COMMON_OFFSET valid after a write of bit 31");
    expect_reg(A_MEAS_STATUS, 32'h4, 32'h0, "offset valid in MEAS_STATUS after a write of COMMON_OFFSET bit 31");
    start_when_free(17, good[3]);
    analyse_capture(good[0]);
    expect_code(good[0], C_REF_ENERGY, "good capture under both thresholds at their maximum");
    analyse_capture(good[1]);
    expect_code(good[1], C_PEAK, "good capture under the peak threshold at its maximum");
    collect(good[2], 1);
    expect_code(good[2], C_OFFSET_SET, "first capture after software cleared the offset");
    collect(good[3], 1);
    expect_code(good[3], C_RANGE, "capture 160 samples short of the one that set the offset");
    expect_reg(A_COUNT_FAILED, 32'hFFFF, count_failed + 3, "COUNT_FAILED after the four good captures");
    expect_reg(A_COUNT_SENT, 32'hFFFF, count_sent, "COUNT_SENT after the four good captures");

    // no update reaches a chain
    wait_cycles(SYMBOL * 4 * 2);
    for (int kind = 0; kind < 10; kind++) begin
      expect_reg(chain_addr(8 + kind, R_ACTIVE), 32'hFFFF_FFFF, active_before[kind],
                 $sformatf("ACTIVE of chain %0d after a failed capture", 8 + kind));
      reg_read(chain_addr(8 + kind, R_LOOP), data);
      expect_equal($sformatf("LOOP of chain %0d after a failed capture", 8 + kind), data & 32'hFF03_0000,
                   loop_before[kind] & 32'hFF03_0000);
    end
  endtask

  // Equal path delays on the four chains of lane 1 read the same delay at several observation clock phases.
  // Each capture starts while the previous correlation runs; the clock moves between two captures.
  task automatic test_obs_phase();
    measurement_t m;
    measurement_t started [$];
    setting_t active [$];
    setting_t previous [$];
    logic [31:0] word, freq;
    int first, now;
    int chains [$];
    int phases [$];
    open_offset(20);
    chains = '{4, 5, 6, 7};
    phases = '{0, 0, 1, 2};

    // The frequency integrator alone. Each step must turn a symbol's last output by more than one table step,
    // so that the lane check can tell at which marker it went active, and leave a capture coherent.
    for (int chain = 4; chain < 8; chain++)
      write_loop(chain, 0, 0, chain, 1'b0, 1'b0, 1'b1);

    foreach (chains[c]) begin
      if (c > 0 && phases[c] != phases[c - 1]) begin
        wait_capture_free();
        @(posedge obs_clk);
        obs_stretch_ns = 0.9 + 0.17 * real'(phases[c]);
        wait_cycles(20);
        $display("observation clock moved %0.2f ns later against the core clock", 0.9 + 0.17 * real'(phases[c]));
      end
      reg_read(chain_addr(chains[c], R_ACTIVE), word);
      reg_read(chain_addr(chains[c], R_ACTIVE_FREQ), freq);
      active.push_back({word[15:0], word[31:16], freq});
      previous.push_back(shadow[chains[c]]);
      start_when_free(chains[c], m);
      started.push_back(m);
      if (c == 0)
        close_offset();
      if (c > 0) begin
        m = started[c - 1];
        collect(m, phases[c - 1] != phases[c] || c == 1);
        started[c - 1] = m;
        check_freq_step(chains[c - 1], m, active[c - 1], previous[c - 1]);
      end
    end
    m = started[started.size() - 1];
    collect(m, 0);
    started[started.size() - 1] = m;
    check_freq_step(m.chain, m, active[started.size() - 1], previous[started.size() - 1]);
    first = int'(signed'(started[0].delay[19:0]));
    foreach (started[c]) begin
      expect_code(started[c], C_SENT, $sformatf("chain %0d at observation phase step %0d", started[c].chain, phases[c]));
      now = int'(signed'(started[c].delay[19:0]));
      checks++;
      if (now - first > 24 || first - now > 24)
        fail($sformatf("chain %0d reads delay 0x%05h at phase step %0d, chain %0d read 0x%05h", started[c].chain,
                       started[c].delay[19:0], phases[c], chains[0], 20'(first)));
    end
  endtask

  task automatic check_freq_step(input int chain, input measurement_t m, input setting_t active,
                                 input setting_t previous);
    setting_t expected;
    read_shadow(chain, m.start_cycle);
    expected = loop_update(chain, active, previous, m.delay[19:0], m.phase[15:0]);
    expect_equal($sformatf("shadow of chain %0d after a frequency step", chain), shadow[chain], expected);
  endtask

  // Loop sign and convergence, set points, and a refused request for a pending chain.
  task automatic test_loop();
    measurement_t m;
    setting_t value, updated;
    real error_now, error_before, size;
    real delay_a, delay_b;
    logic [15:0] phase_a, phase_b;
    logic [31:0] data;
    open_offset(1);
    for (int chain = 20; chain <= 22; chain++) begin
      path_int[chain] = PATH_DELAY;
      path_half[chain] = 1'b1;
      path_turn[chain] = 16'h2345;
      value.delay = 16'h4000;
      value.phase = 16'h0;
      value.freq = 32'h0;
      write_all(chain, value);
    end

    // every chain's set points, written and read back while the offset is set
    for (int chain = 0; chain < CHAINS; chain++)
      write_set_points(chain, 20'(32'h9_5A00 + chain * 32'h0_2357), 16'(16'hC3A5 ^ (chain * 16'h0909)));
    check_set_points("after a write to each");

    write_set_points(20, 20'h07000, 16'h1000);
    write_loop(20, 1, 1, 0, 1, 1, 0);
    write_set_points(21, 20'h09000, 16'h1000);
    write_loop(21, 0, 0, 0, 1, 1, 0);
    write_set_points(22, 20'h0B000, 16'h3000);
    write_loop(22, 0, 0, 0, 1, 1, 0);
    write_set_points(23, 20'h40000, 16'h0);
    write_loop(23, 0, 0, 0, 1, 0, 0);
    close_offset();
    move_coupler(1);

    // gain 1/2 from 4.0 towards 0.5: the path is 6.5 and the set point 7.0, so the second error is about half
    // the first. Both steps share their correlations with steps of chains 22 and 21 (set points 2.0 and 0x2000
    // apart, gain 1), and the second leaves them pending by stopping the markers. The second step also measures
    // chain 23, whose set point of 64 samples, far beyond the range, drives its delay to the upper clamp.
    error_before = 100.0;
    for (int step = 0; step < 2; step++) begin
      if (step == 0) begin
        loop_steps('{22, 21, 20}, 1'b1);
      end else begin
        gen_markers[5] = 1'b0;
        loop_steps('{22, 21, 20, 23});
        expect_equal("shadow delay of chain 23 at the upper clamp", shadow[23].delay, 16'hFFFF);
      end
      m = last_steps[2];
      updated = shadow[20];
      expect_code(m, C_SENT, "loop on chain 20");
      error_now = delay_real(m.delay[19:0]) - 7.0;
      size = error_now < 0.0 ? -error_now : error_now;
      $display("chain 20 update %0d: delay error %0.4f samples, new delay 0x%04h phase 0x%04h", step, error_now,
               updated.delay, updated.phase);
      checks++;
      if (step == 0 && error_now < 3.0)
        fail($sformatf("first delay error of chain 20 is %0.4f, expected about 3.5", error_now));
      if (step > 0 && (size < 0.3 * error_before || size > 0.7 * error_before))
        fail($sformatf("delay error of chain 20 did not halve with gain 1/2: %0.4f after %0.4f", error_now,
                       error_before));
      error_before = size;
      if (step == 0)
        wait_marker_out(20);
    end

    expect_reg(chain_addr(20, R_LOOP), 32'h0001_0000, 32'h0001_0000, "pending flag of chain 20");
    reg_read(A_COUNT_REFUSED, data);
    measure(20, 0, m);
    expect_code(m, C_REFUSED_PENDING, "request for a pending chain");
    expect_reg(A_COUNT_REFUSED, 32'hFFFF, data + 1, "COUNT_REFUSED after a pending refusal");
    gen_markers[5] = 1'b1;
    wait_marker_out(20);
    expect_reg(chain_addr(20, R_LOOP), 32'h0001_0000, 32'h0, "pending flag of chain 20 after the marker");

    reg_read(chain_addr(21, R_ACTIVE), data);
    delay_a = real'(data[15:0]) / 4096.0;
    phase_a = data[31:16];
    reg_read(chain_addr(22, R_ACTIVE), data);
    delay_b = real'(data[15:0]) / 4096.0;
    phase_b = data[31:16];
    $display("settled: chain 21 delay %0.4f phase 0x%04h, chain 22 delay %0.4f phase 0x%04h", delay_a, phase_a, delay_b, phase_b);
    checks++;
    if (delay_a < 2.45 || delay_a > 2.55)
      fail($sformatf("chain 21 settled at delay %0.4f, expected 2.5 (set point 9.0, path 6.5)", delay_a));
    if (delay_b - delay_a - 2.0 > 0.02 || delay_b - delay_a - 2.0 < -0.02)
      fail($sformatf("delay set points 2.0 apart moved the delays by %0.4f", delay_b - delay_a));
    if (int'(signed'(16'(phase_b - phase_a - 16'h2000))) > 256 || int'(signed'(16'(phase_b - phase_a - 16'h2000))) < -256)
      fail($sformatf("phase set points 0x2000 apart moved the phases by 0x%04h", 16'(phase_b - phase_a)));
    if (int'(signed'(16'(phase_a + 16'h2345 - 16'h1000))) > 256 || int'(signed'(16'(phase_a + 16'h2345 - 16'h1000))) < -256)
      fail($sformatf("chain 21 phase 0x%04h plus path 0x2345 does not meet its set point 0x1000", phase_a));
  endtask

  // Requests that meet on one chain or resource.
  task automatic test_contention();
    measurement_t m;
    measurement_t second;
    logic [31:0] data, loop_before, refused, sent_before;
    logic [31:0] old_lags [32];
    logic [31:0] new_lags [32];
    logic [31:0] read_value [$];
    int read_index [$];
    gen_markers[7] = 1'b0;
    open_offset(4);

    // lane 7 never aligned; the offset capture runs too, and busy comes later in order
    start_measurement(28, m);
    reg_read(A_MEAS_STATUS, data);
    expect_equal("code of a request for a chain of an unaligned lane", data[11:8], C_REFUSED_INVALID);

    // Chain 3 is written by software during its capture, so its result must be dropped, although chain 7 of
    // the same partition starts a measurement before the result arrives. A request during the capture is
    // refused as busy, and chain 7 is started during the correlation. While chain 7 is correlated, its lag
    // words are read without pause: each read is the old or the new word.
    for (int k = 0; k < 32; k++)
      reg_read(lag_addr(7, k / 2, k % 2), old_lags[k]);
    write_set_points(3, 20'h0, 16'h0);
    write_loop(3, 0, 0, 0, 1, 1, 0);
    reg_read(chain_addr(3, R_LOOP), loop_before);
    reg_read(A_COUNT_REFUSED, refused);
    reg_read(A_COUNT_SENT, sent_before);
    start_when_free(3, m);
    reg_write(A_MEAS_START, 12);
    reg_read(A_MEAS_STATUS, data);
    expect_equal("code of a request during a capture", data[11:8], C_REFUSED_BUSY);
    expect_reg(A_COUNT_REFUSED, 32'hFFFF, refused + 1, "COUNT_REFUSED after a busy refusal");
    do begin
      write_setting(3, R_PHASE, 32'h0000_0C00);
      reg_read(A_MEAS_STATUS, data);
    end while (data[0]);
    expect_equal("correlator busy after the capture", data[1], 1);
    close_offset(1'b0);
    coupler_chain = 7;
    start_measurement(7, second);
    reg_read(A_MEAS_STATUS, data);
    expect_equal("capture busy after a request during the correlation", data[0], 1);
    do
      reg_read(A_MEAS_STATUS, data);
    while (!(data[20:16] == 5'd3 && data[11:8] != 4'h0));
    expect_equal("code of the measurement of a chain written during its capture", data[11:8], C_SENT);
    result_dropped[3] = 1'b1;
    reg_read(chain_addr(3, R_LOOP), data);
    expect_equal("LOOP.dropped after writes during the capture", data[18], 1);
    expect_equal("update count after a dropped result", data[31:24], loop_before[31:24]);
    expect_reg(chain_addr(3, R_PHASE), 32'hFFFF, 32'h0C00, "PHASE of chain 3 keeps the software value");
    read_shadow(3, m.start_cycle);
    do begin
      for (int k = 0; k < 32; k++) begin
        reg_read(lag_addr(7, k / 2, k % 2), data);
        read_value.push_back(data);
        read_index.push_back(k);
      end
      reg_read(A_MEAS_STATUS, data);
    end while (data[1:0] != 2'b00);
    collect(second, 0);
    expect_code(second, C_SENT, "measurement started during a correlation");
    expect_reg(A_COUNT_SENT, 32'hFFFF, sent_before + 2, "COUNT_SENT after two overlapping measurements");
    for (int k = 0; k < 32; k++)
      reg_read(lag_addr(7, k / 2, k % 2), new_lags[k]);
    foreach (read_value[r]) begin
      checks++;
      if (read_value[r] != old_lags[read_index[r]] && read_value[r] != new_lags[read_index[r]]) begin
        fail($sformatf("lag store word %0d read 0x%h during the correlation, neither old 0x%h nor new 0x%h", read_index[r],
                       read_value[r], old_lags[read_index[r]], new_lags[read_index[r]]));
        break;
      end
    end
    $display("lag store of chain 7 read %0d times while it was correlated", read_value.size());

    // two writes to one register in APB order
    reg_write(chain_addr(14, R_SET_PHASE), 32'h0000_1111);
    reg_write(chain_addr(14, R_SET_PHASE), 32'h0000_2222);
    set_phase[14] = 16'h2222;
    expect_reg(chain_addr(14, R_SET_PHASE), 32'hFFFF, 32'h2222, "SET_PHASE after two writes");
    check_loop_words(0, 7, "after the requests that meet");
    reuse_round(3, 7);
    reuse_round(3, 3);
  endtask

  // START AS A RESULT LEAVES ITS BUFFER
  // The result of a buffer reaches the partition's drop flag a few cycles after a start on the same bus
  // would. A second start, of another chain of the same partition or of the same chain, is placed just
  // after the error detector finishes, where a buffer freed at once would be taken again, and the result
  // must still be judged by the changes after its own start. With OBS_OFFSET 5 the error detector finishes
  // RESULT_CYCLES after the request, on a cycle of the observation clock. The second write follows the
  // first by REUSE_PERIODS pclk periods, and the first is placed so that the second request comes 2 cycles
  // after that.
  localparam int RESULT_CYCLES = 8905;
  localparam int REUSE_PERIODS = 604;

  task automatic reuse_round(input int chain, input int other);
    measurement_t m;
    measurement_t second;
    setting_t active, expected;
    logic [31:0] status, loop_before, other_before, refused, word, freq, delay, phase;
    real setup, again;
    int done;
    reg_write(A_OBS_OFFSET, OBS_OFFSET - 1);
    reg_read(chain_addr(chain, R_LOOP), loop_before);
    reg_read(A_COUNT_REFUSED, refused);
    wait_idle(status);
    reg_read(chain_addr(other, R_LOOP), other_before);
    coupler_chain = chain;

    // a write posted at a pclk edge is set up at the next one
    do begin
      @(posedge pclk);
      setup = $realtime + 10.0;
      again = setup + 10.0 * REUSE_PERIODS;
      done = request_cycle(setup) + RESULT_CYCLES;
      done += (4 - done % 4) % 4;
    end while (!(clear_of_half(setup) && clear_of_half(again) && request_cycle(again) - done == 2));
    start_now(chain, status, m);

    // the software write goes active at the chain's next marker, long before the result
    write_setting(chain, R_PHASE, 32'h0000_2D00);
    reg_write(A_OBS_OFFSET, OBS_OFFSET);

    if ($realtime < again - 11.0)
      #(again - 11.0 - $realtime);
    @(posedge pclk);
    checks++;
    if ($realtime > again - 9.99 || $realtime < again - 10.01)
      fail($sformatf("MEAS_START of chain %0d posted at %0.3f ns, expected %0.3f ns", other, $realtime, again - 10.0));

    // the first capture ended long ago, so the coupler follows the second chain
    coupler_chain = other;
    start_now(other, status, second);
    wait_result(chain, status);
    expect_equal($sformatf("code of the measurement of chain %0d written during its capture", chain), status[11:8], C_SENT);
    expect_equal($sformatf("capture busy after MEAS_START of chain %0d as the buffer of chain %0d came free", other, chain),
                 status[0], 1);
    expect_reg(A_COUNT_REFUSED, 32'hFFFF, refused,
               $sformatf("COUNT_REFUSED after MEAS_START of chain %0d as the buffer of chain %0d came free", other, chain));
    expect_dropped(chain, loop_before, 1'b0,
                   $sformatf("after a result written during its capture, whose buffer a start of chain %0d took again", other));
    expect_reg(chain_addr(chain, R_PHASE), 32'hFFFF_FFFF, 32'h0000_2D00,
               $sformatf("PHASE of chain %0d after its dropped result (software value kept)", chain));

    // the second result, nothing changed since its start
    reg_read(chain_addr(other, R_ACTIVE), word);
    reg_read(chain_addr(other, R_ACTIVE_FREQ), freq);
    active = {word[15:0], word[31:16], freq};
    wait_idle(status);
    expect_equal($sformatf("code of MEAS_START = %0d as the buffer of chain %0d came free", other, chain), status[11:8], C_SENT);
    expect_equal($sformatf("chain of the last result after MEAS_START = %0d as the buffer of chain %0d came free", other, chain),
                 status[20:16], other);
    reg_read(A_MEAS_DELAY, delay);
    reg_read(A_MEAS_PHASE, phase);
    expected = loop_update(other, active, shadow[other], delay[19:0], phase[15:0]);
    reg_read(chain_addr(other, R_LOOP), word);
    expect_equal($sformatf("LOOP.dropped of chain %0d after the result of MEAS_START = %0d as the buffer of chain %0d came free",
                           other, other, chain), word[18], 0);
    expect_equal($sformatf("update count of chain %0d after the result of MEAS_START = %0d as the buffer of chain %0d came free",
                           other, other, chain), word[31:24], 8'(other_before[31:24] + 1));
    keep_result(other);
    read_shadow(other, second.start_cycle);
    expect_equal($sformatf("shadow of chain %0d after the result of MEAS_START = %0d as the buffer of chain %0d came free",
                           other, other, chain), shadow[other], expected);
    wait_marker_out(other);
    expect_reg(chain_addr(other, R_ACTIVE), 32'hFFFF_FFFF, {expected.phase, expected.delay},
               $sformatf("ACTIVE of chain %0d at the marker after its result", other));
  endtask

  // Arithmetic corners: full scale, frequency words, a receive period with markers, delays at the ends.
  task automatic test_arith();
    setting_t value;
    gen_mode[0] = MODE_FULL;
    gen_mode[1] = MODE_FULL;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value.delay = chain % 4 == 0 ? 16'hFFFF : chain % 4 == 1 ? 16'hF001 : 16'(chain * 16'h0777);
      value.phase = 16'(16'h2000 + chain * 16'h4000);
      value.freq  = 32'(32'h0123_4567 * (chain + 1));
      write_all(chain, value);
    end
    wait_cycles(SYMBOL * 4 * 2);
    for (int chain = 0; chain < CHAINS; chain += 4) begin
      value.delay = 16'h0000;
      value.phase = 16'h0;
      value.freq = 32'hFFFF_0000;
      write_all(chain, value);
    end
    wait_cycles(SYMBOL * 4);

    // a whole receive period on lane 2 with data on the pins and its marker run: both are ignored
    gen_garbage[2] = 1'b1;
    wait_frame(2, 40);
    gen_invalid[2] = 4'hF;
    wait_frame(2, 20);
    gen_invalid[2] = 4'h0;
    wait_cycles(SYMBOL * 4 * 2);
    expect_reg(lane_addr(2, R_LANE_STATUS), 32'h0000_FF01, 32'h1, "LANE_STATUS of lane 2 after a receive period");
  endtask

  // MARKER SCHEDULES
  // Symbols of a given length on one lane. The first long symbol starts at the lane's next marker of the
  // ordinary schedule, so the spacing never drops below the shorter of the two.
  task automatic long_symbols(input int lane, input int length);
    int next;
    next = (gen_frame[lane] / gen_symbol[lane] + 1) * gen_symbol[lane] + gen_offset[lane];
    gen_offset[lane] = next % length;
    gen_symbol[lane] = length;
  endtask

  // Symbol starts from min to max chain samples apart, shared by every lane, from the next ordinary marker on
  task automatic start_jitter(input int min, input int max);
    int frame;
    frame = gen_frame[0];
    jitter_min = min;
    jitter_max = max;
    if (frame % SYMBOL == 0)
      jitter_frames[frame] = 1'b1;
    jitter_last = (frame / SYMBOL + 1) * SYMBOL;
    jitter_frames[jitter_last] = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      gen_jitter[lane] = 1'b1;
  endtask

  // wait until lane 0 is at least four chain samples from every symbol start of the shared schedule
  task automatic wait_clear_of_markers();
    bit clear;
    do begin
      @(negedge clk);
      clear = 1'b1;
      for (int step = -4; step <= 4; step++)
        if (marker_frame(0, gen_frame[0] + step))
          clear = 1'b0;
    end while (!clear);
  endtask

  // RESET AND RESULT WAITS
  task automatic wait_core_up();
    logic [31:0] data;
    bit error;
    int waited, polls;
    polls = 0;
    do begin
      apb_access(1'b0, A_BLOCK_STATUS, 32'h0, data, error, waited);
      polls++;
    end while (!data[0] && polls < 100);
    if (!data[0])
      fail("BLOCK_STATUS bit 0 stayed low: the core did not come out of reset");
  endtask

  // first result of a chain whose number MEAS_STATUS did not hold at the request
  task automatic wait_result(input int chain, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      #(100.0);
      reg_read(A_MEAS_STATUS, status);
      polls++;
    end while (!(int'(status[20:16]) == chain && status[11:8] != 4'h0) && polls < 400);
    if (!(int'(status[20:16]) == chain && status[11:8] != 4'h0))
      fail($sformatf("no result for chain %0d", chain));
  endtask

  task automatic wait_idle(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      #(100.0);
      reg_read(A_MEAS_STATUS, status);
      polls++;
    end while (status[1:0] != 2'b00 && polls < 400);
    if (status[1:0] != 2'b00)
      fail("the sequencer did not become idle");
  endtask

  // LOOP flags and count after a result that must have been dropped
  task automatic expect_dropped(input int chain, input logic [31:0] loop_before, input bit unapplied, input string what);
    logic [31:0] word;
    reg_read(chain_addr(chain, R_LOOP), word);
    expect_equal($sformatf("LOOP.dropped of chain %0d %s", chain, what), word[18], 1);
    expect_equal($sformatf("update count of chain %0d %s", chain, what), word[31:24], loop_before[31:24]);
    expect_equal($sformatf("LOOP pending flag of chain %0d %s", chain, what), word[16], 0);
    expect_equal($sformatf("LOOP bit 17 (shadow not yet active) of chain %0d %s", chain, what), word[17], unapplied);
    result_dropped[chain] = 1'b1;
  endtask

  // Two measurements of one chain in flight, DELAY written between their starts. The first result is dropped.
  // The second is applied when the write went active before its start (markers running), and dropped when
  // the write was still in the shadow copy (markers stopped).
  task automatic drop_round(input int chain, input logic [15:0] written, input bit markers);
    measurement_t first;
    measurement_t second;
    setting_t active, expected;
    logic [31:0] word, freq, loop_before, refused, sent_before, status;
    string what;
    what = markers ? "with markers running" : "with markers stopped";
    reg_read(chain_addr(chain, R_LOOP), loop_before);
    reg_read(A_COUNT_REFUSED, refused);
    reg_read(A_COUNT_SENT, sent_before);

    start_when_free(chain, first);
    do
      reg_read(A_MEAS_STATUS, status);
    while (status[0]);
    expect_equal($sformatf("correlator busy after the first capture of chain %0d", chain), status[1], 1);
    write_setting(chain, R_DELAY, {16'h0, written});
    if (markers) begin
      wait_marker_out(chain);
      expect_reg(chain_addr(chain, R_ACTIVE), 32'hFFFF, {16'h0, written},
                 $sformatf("active delay of chain %0d at its marker after the write", chain));
    end
    reg_read(chain_addr(chain, R_ACTIVE), word);
    reg_read(chain_addr(chain, R_ACTIVE_FREQ), freq);
    active = {word[15:0], word[31:16], freq};

    start_measurement(chain, second);
    reg_read(A_MEAS_STATUS, status);
    expect_equal($sformatf("capture busy after a second MEAS_START of chain %0d during its correlation", chain), status[0], 1);
    expect_reg(A_COUNT_REFUSED, 32'hFFFF, refused, $sformatf("COUNT_REFUSED after the second MEAS_START of chain %0d", chain));
    checks++;
    if (status[1] == 1'b0)
      fail($sformatf("the first measurement of chain %0d ended before the second MEAS_START", chain));

    wait_result(chain, status);
    expect_equal($sformatf("code of the first of two measurements of chain %0d", chain), status[11:8], C_SENT);
    expect_dropped(chain, loop_before, !markers,
                   $sformatf("after the first of two results in flight, DELAY written after its start, %s", what));
    expect_reg(chain_addr(chain, R_DELAY), 32'hFFFF_FFFF, {16'h0, written},
               $sformatf("DELAY of chain %0d after the first result (software value kept), %s", chain, what));

    wait_idle(status);
    expect_equal($sformatf("code of the second of two measurements of chain %0d", chain), status[11:8], C_SENT);
    expect_reg(A_COUNT_SENT, 32'hFFFF, sent_before + 2, $sformatf("COUNT_SENT after two measurements of chain %0d", chain));
    if (markers) begin
      reg_read(A_MEAS_DELAY, second.delay);
      reg_read(A_MEAS_PHASE, second.phase);
      expected = loop_update(chain, active, shadow[chain], second.delay[19:0], second.phase[15:0]);
      reg_read(chain_addr(chain, R_LOOP), word);
      expect_equal($sformatf("LOOP.dropped of chain %0d after the second result, started with the write active", chain),
                   word[18], 0);
      expect_equal($sformatf("update count of chain %0d after the second result, started with the write active", chain),
                   word[31:24], 8'(loop_before[31:24] + 1));
      keep_result(chain);
      read_shadow(chain, second.start_cycle);
      expect_equal($sformatf("shadow of chain %0d after the second result (update from the written delay)", chain),
                   shadow[chain], expected);
      wait_marker_out(chain);
      expect_reg(chain_addr(chain, R_ACTIVE), 32'hFFFF, {16'h0, expected.delay},
                 $sformatf("active delay of chain %0d at the marker after the second result", chain));
    end else begin
      expect_dropped(chain, loop_before, 1'b1,
                     "after the second result, started while the written DELAY was not yet active (markers stopped)");
      expect_reg(chain_addr(chain, R_DELAY), 32'hFFFF_FFFF, {16'h0, written},
                 $sformatf("DELAY of chain %0d after the second result (software value kept)", chain));
    end
  endtask

  // Two measurements of one chain in flight and no software write. The first result is applied and goes
  // active at the next marker, after the second start, so the second result is dropped. From the end of the
  // second capture until the first result neither buffer is free, and a request then is refused with code 5.
  task automatic buffer_round(input int chain, input int other);
    measurement_t first;
    measurement_t second;
    setting_t active, expected;
    logic [31:0] word, freq, loop_before, loop_first, refused, sent_before, sent, status, delay, phase;
    int polls;
    reg_read(chain_addr(chain, R_ACTIVE), word);
    reg_read(chain_addr(chain, R_ACTIVE_FREQ), freq);
    active = {word[15:0], word[31:16], freq};
    reg_read(chain_addr(chain, R_LOOP), loop_before);
    reg_read(A_COUNT_REFUSED, refused);
    reg_read(A_COUNT_SENT, sent_before);

    // Neither buffer is free for only about 600 cycles, so the second start and the request each follow the
    // end of a capture by one status read.
    start_when_free(chain, first);
    checks++;
    if (int'(first.status_before[20:16]) == chain)
      fail($sformatf("MEAS_STATUS names chain %0d before its first measurement; the run cannot tell its result", chain));
    do
      reg_read(A_MEAS_STATUS, status);
    while (status[0]);
    start_now(chain, status, second);
    do
      reg_read(A_MEAS_STATUS, status);
    while (status[0]);
    checks++;
    if (status[1] == 1'b0 || (int'(status[20:16]) == chain && status[11:8] != 4'h0)) begin
      fail($sformatf("the first result of chain %0d came before its second capture ended, so no request met two busy buffers",
                     chain));
    end else begin
      reg_write(A_MEAS_START, other);
      reg_read(A_MEAS_STATUS, status);
      $display("MEAS_START = %0d with both buffers busy at cycle %0d, MEAS_STATUS then 0x%h", other, cyc, status);
      if (int'(status[20:16]) == other)
        expect_equal($sformatf("code of MEAS_START = %0d while one buffer was in the error detector and the other waited for the correlator",
                               other), status[11:8], C_REFUSED_BUSY);
      polls = 0;
      while (!(int'(status[20:16]) == chain && status[11:8] != 4'h0) && polls < 100) begin
        reg_read(A_MEAS_STATUS, status);
        polls++;
      end
      $display("first result of chain %0d seen at cycle %0d", chain, cyc);
      reg_read(A_COUNT_SENT, sent);
      checks++;
      if (sent[15:0] != 16'(sent_before + 1))
        fail($sformatf("the first result of chain %0d was not the next result after MEAS_START = %0d (COUNT_SENT 0x%h, 0x%h before both), so that request did not meet two busy buffers",
                       chain, other, sent[15:0], sent_before[15:0]));
      expect_reg(A_COUNT_REFUSED, 32'hFFFF, refused + 1,
                 $sformatf("COUNT_REFUSED after MEAS_START = %0d while neither buffer was free (the second start of chain %0d accepted)",
                           other, chain));
    end

    // the first result, taken with nothing changed since its start
    expect_equal($sformatf("code of the first of two measurements of chain %0d without a write", chain), status[11:8], C_SENT);
    reg_read(A_MEAS_DELAY, delay);
    reg_read(A_MEAS_PHASE, phase);
    expected = loop_update(chain, active, shadow[chain], delay[19:0], phase[15:0]);
    reg_read(chain_addr(chain, R_LOOP), loop_first);
    expect_equal($sformatf("LOOP.dropped of chain %0d after the first of two results, nothing changed since its start", chain),
                 loop_first[18], 0);
    expect_equal($sformatf("update count of chain %0d after the first of two results, nothing changed since its start", chain),
                 loop_first[31:24], 8'(loop_before[31:24] + 1));
    keep_result(chain);
    read_shadow(chain, first.start_cycle);
    expect_equal($sformatf("shadow of chain %0d after the first of two results", chain), shadow[chain], expected);
    checks++;
    if (expected.delay == active.delay)
      fail($sformatf("the first update of chain %0d leaves its delay as it was, so its activation is no change", chain));

    // the second result, started before that update went active
    wait_idle(status);
    expect_equal($sformatf("code of the second of two measurements of chain %0d without a write", chain), status[11:8], C_SENT);
    expect_equal($sformatf("chain of the last result after two measurements of chain %0d", chain), status[20:16], chain);
    expect_reg(A_COUNT_SENT, 32'hFFFF, sent_before + 2, $sformatf("COUNT_SENT after two measurements of chain %0d", chain));
    expect_dropped(chain, loop_first, 1'b0,
                   "after the second of two results, the first result's update gone active after its start");
    expect_reg(chain_addr(chain, R_DELAY), 32'hFFFF, {16'h0, expected.delay},
               $sformatf("DELAY of chain %0d after the dropped second result (first update kept)", chain));
    expect_reg(chain_addr(chain, R_ACTIVE), 32'hFFFF, {16'h0, expected.delay},
               $sformatf("active delay of chain %0d after the dropped second result", chain));
  endtask

  // A measurement that ends without a result, with a software write during its capture, leaves nothing behind
  // for the next measurement in its buffer.
  task automatic failed_round(input int chain, input logic [15:0] written);
    measurement_t m;
    setting_t active, expected;
    logic [31:0] word, freq, loop_before, status;
    reg_read(chain_addr(chain, R_LOOP), loop_before);
    coupler_mute = 1'b1;
    start_when_free(chain, m);
    write_setting(chain, R_DELAY, {16'h0, written});
    wait_idle(status);
    coupler_mute = 1'b0;
    expect_equal($sformatf("code of a measurement of chain %0d with the coupler silent", chain), status[11:8], C_PEAK);
    wait_marker_out(chain);
    reg_read(chain_addr(chain, R_LOOP), word);
    expect_equal($sformatf("LOOP of chain %0d after a measurement without a result", chain), word[31:16], loop_before[31:16]);
    reg_read(chain_addr(chain, R_ACTIVE), word);
    reg_read(chain_addr(chain, R_ACTIVE_FREQ), freq);
    active = {word[15:0], word[31:16], freq};
    expect_equal($sformatf("active delay of chain %0d at the marker after the write", chain), active.delay, written);

    measure(chain, 0, m);
    expect_code(m, C_SENT, $sformatf("measurement of chain %0d after one without a result", chain));
    expected = loop_update(chain, active, shadow[chain], m.delay[19:0], m.phase[15:0]);
    reg_read(chain_addr(chain, R_LOOP), word);
    expect_equal($sformatf("LOOP.dropped of chain %0d after a clean measurement that followed one without a result", chain),
                 word[18], 0);
    expect_equal($sformatf("update count of chain %0d after a clean measurement that followed one without a result", chain),
                 word[31:24], 8'(loop_before[31:24] + 1));
    read_shadow(chain, m.start_cycle);
    expect_equal($sformatf("shadow of chain %0d after a clean measurement that followed one without a result", chain),
                 shadow[chain], expected);
  endtask

  task automatic test_drop_inflight();
    setting_t value;
    logic [31:0] word;
    value = '0;
    value.delay = 16'h4000;
    write_all(5, value);
    value.delay = 16'h3000;
    write_all(10, value);
    write_set_points(5, 20'h0B000, 16'h0);
    write_set_points(10, 20'h0A000, 16'h0);
    write_set_points(6, 20'h0B000, 16'h0);
    write_set_points(7, 20'h0A000, 16'h0);
    write_loop(5, 0, 0, 0, 1, 0, 0);
    write_loop(10, 0, 0, 0, 1, 0, 0);
    write_loop(6, 0, 0, 0, 1, 0, 0);
    write_loop(7, 0, 0, 0, 1, 0, 0);
    set_offset(1);
    move_coupler(1);

    drop_round(5, 16'h6000, 1'b1);
    buffer_round(6, 9);
    wait_marker_out(6);
    failed_round(7, 16'h2000);

    wait_frame(2, 20);
    gen_markers[2] = 1'b0;
    wait_cycles(SYMBOL * 4 + 100);
    drop_round(10, 16'h5800, 1'b0);
    wait_frame(2, 20);
    gen_markers[2] = 1'b1;
    wait_marker_out(10);
    expect_reg(chain_addr(10, R_ACTIVE), 32'hFFFF, 32'h5800, "active delay of chain 10 at the first marker after markers restart");
    reg_read(chain_addr(10, R_LOOP), word);
    expect_equal("LOOP bit 17 of chain 10 once the written DELAY is active", word[17], 0);
  endtask

  // A DELAY written just after a marker, then a measurement whose result arrives before the next marker. The
  // result is dropped and the written value goes active at that marker.
  task automatic test_drop_unapplied();
    setting_t value;
    measurement_t m;
    logic [31:0] word, loop_before, sent_before, status;
    int marks_before;
    value = '0;
    value.delay = 16'h3000;
    value.phase = 16'h1234;
    write_all(13, value);
    set_offset(1);
    move_coupler(1);

    // set point at the measured delay
    coupler_chain = 13;
    measure(13, 0, m);
    expect_code(m, C_SENT, "measurement of chain 13 for its set point");
    read_shadow(13, m.start_cycle);
    write_set_points(13, m.delay[19:0], m.phase[15:0]);
    write_loop(13, 0, 0, 0, 1, 0, 0);
    wait_marker_out(13);

    // symbols of 5,000 chain samples, a marker every 20,000 cycles
    long_symbols(3, 5000);
    marks_before = marks[3][1].size();
    while (marks[3][1].size() == marks_before)
      @(posedge clk);
    marks_before = marks[3][1].size();
    wait_cycles(latency + 40);
    reg_read(chain_addr(13, R_LOOP), loop_before);
    expect_equal("pending flag of chain 13 after its marker", loop_before[16], 0);
    write_setting(13, R_DELAY, 32'h0000_8000);
    reg_read(A_COUNT_SENT, sent_before);
    start_measurement(13, m);
    reg_read(A_MEAS_STATUS, status);
    expect_equal("capture busy after MEAS_START of chain 13 with an unapplied DELAY (accepted)", status[0], 1);
    wait_idle(status);
    checks++;
    if (marks[3][1].size() != marks_before)
      fail("the result of chain 13 came after its next marker; the run needs longer symbols");
    expect_equal("code of the measurement of chain 13 started with an unapplied DELAY", status[11:8], C_SENT);
    expect_reg(A_COUNT_SENT, 32'hFFFF, sent_before + 1, "COUNT_SENT after the measurement of chain 13");
    expect_dropped(13, loop_before, 1'b1, "after a result started while its written DELAY was not yet active");
    expect_reg(chain_addr(13, R_DELAY), 32'hFFFF_FFFF, 32'h8000, "DELAY of chain 13 after the result (software value kept)");

    while (marks[3][1].size() == marks_before)
      @(posedge clk);
    wait_cycles(latency + 80);
    expect_reg(chain_addr(13, R_ACTIVE), 32'hFFFF, 32'h8000, "active delay of chain 13 at the marker after the result");
    reg_read(chain_addr(13, R_LOOP), word);
    expect_equal("LOOP bit 17 of chain 13 once the written DELAY is active", word[17], 0);
  endtask

  // Completed writes followed by an APB reset 0 to 20 ns after the completing pclk edge: every one is applied.
  task automatic test_apb_reset_commit();
    logic [12:0] addr;
    logic [31:0] value, data;
    real after;
    int chain, hold, lost;
    string name;
    lost = 0;
    for (int write = 0; write < 96; write++) begin
      chain = (write * 7 + 3) % CHAINS;
      case (write % 3)
        0: begin
          addr = chain_addr(chain, R_SET_DELAY);
          value = {12'h0, 20'(32'h3_1A2B * (write + 1))};
          if (value[19:0] == set_delay[chain])
            value[0] = ~value[0];
          name = $sformatf("SET_DELAY of chain %0d", chain);
        end
        1: begin
          addr = chain_addr(chain, R_SET_PHASE);
          value = {16'h0, 16'(32'h9E37 * (write + 1))};
          if (value[15:0] == set_phase[chain])
            value[0] = ~value[0];
          name = $sformatf("SET_PHASE of chain %0d", chain);
        end
        default: begin
          addr = A_OBS_OFFSET;
          value = {16'h0, 16'(32'h7F4A * (write + 1))};
          name = "OBS_OFFSET";
        end
      endcase
      after = write < 64 ? 0.001 + 0.031 * real'(write) : 2.0 + 0.58 * real'(write - 64);
      hold = 10 + (write * 13) % 21;

      // reg_write returns at the pclk edge that completes the transfer
      reg_write(addr, value);
      #(after);
      presetn = 1'b0;
      repeat (hold) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;
      case (write % 3)
        0: set_delay[chain] = value[19:0];
        1: set_phase[chain] = value[15:0];
        default: ;
      endcase
      wait_core_up();
      reg_read(addr, data);
      checks++;
      if (data != value) begin
        lost++;
        fail($sformatf("%s reads 0x%h after an APB reset %0.3f ns after the completing pclk edge of its write of 0x%h: the completed write was lost",
                       name, data, after, value));
      end
    end
    $display("completed writes lost to an APB reset after completion: %0d of 96", lost);
    check_set_points("after the writes followed by APB resets");
    reg_write(A_OBS_OFFSET, OBS_OFFSET);
  endtask

  // A crossing write, then a core reset of 0.6 to 2.7 ns within 8 ns after it completes. Nothing of the write
  // may be applied after the reset.
  task automatic test_core_reset_short();
    real after, width;
    int chain, position;
    string what;
    for (int round = 0; round < 40; round++) begin
      // core and APB resets together for 60 core cycles, released clear of the marker runs
      wait_frame(0, 4);
      core_reset_now();
      presetn = 1'b0;
      wait_cycles(60);
      presetn = 1'b1;
      release_now();
      wait_core_up();
      wait_aligned();

      wait_frame(0, 8);
      chain = (round * 5 + 2) % CHAINS;
      after = 8.0 * real'((round * 7) % 40) / 39.0;
      width = 0.6 + 2.1 * real'((round * 17) % 40) / 39.0;
      if (round % 2 == 0) begin
        reg_write(A_OBS_OFFSET, 32'h55);
        what = $sformatf("OBS_OFFSET = 0x55 and a %0.2f ns core reset %0.2f ns after it completed", width, after);
      end else begin
        reg_write(A_MEAS_START, chain);
        what = $sformatf("MEAS_START = %0d and a %0.2f ns core reset %0.2f ns after it completed", chain, width, after);
      end
      #(after);
      position = gen_frame[0] % SYMBOL;
      checks++;
      if (position < 4 || position > SYMBOL - 5)
        fail($sformatf("round %0d: the short core reset came %0d chain samples into a symbol, too close to a marker run for the bench's alignment point", round, position));
      core_reset_now();
      #(width);
      release_now();
      #(100.0);
      wait_core_up();
      expect_reg(A_OBS_OFFSET, 32'hFFFF_FFFF, 32'h0, $sformatf("OBS_OFFSET after %s", what));
      expect_reg(A_MEAS_STATUS, 32'hFFFF_FFFF, 32'h0, $sformatf("MEAS_STATUS after %s", what));
      expect_reg(A_COUNT_REFUSED, 32'hFFFF_FFFF, 32'h0, $sformatf("COUNT_REFUSED after %s", what));
      expect_reg(A_COUNT_SENT, 32'hFFFF_FFFF, 32'h0, $sformatf("COUNT_SENT after %s", what));
      expect_reg(A_COUNT_FAILED, 32'hFFFF_FFFF, 32'h0, $sformatf("COUNT_FAILED after %s", what));
    end

    // captures cut by the resets may still end in the observation domain; none of them may be recorded
    wait_aligned();
    wait_cycles(5000);
    expect_reg(A_MEAS_STATUS, 32'hFFFF_FFFF, 32'h0, "MEAS_STATUS 5,000 cycles after the last short core reset");
    expect_reg(A_COUNT_SENT, 32'hFFFF_FFFF, 32'h0, "COUNT_SENT 5,000 cycles after the last short core reset");
    expect_reg(A_COUNT_FAILED, 32'hFFFF_FFFF, 32'h0, "COUNT_FAILED 5,000 cycles after the last short core reset");
  endtask

  // Both resets together, released at once, and an access at the first pclk edge after the release. It may
  // wait and be served, or end with slverr, and a write refused with slverr has no effect.
  task automatic both_resets_round(input int round);
    logic [31:0] data, value;
    real phase;
    bit write, error;
    int waited;
    string what;
    wait_frame(0, 4);
    core_reset_now();
    presetn = 1'b0;
    wait_cycles(60);
    phase = 0.3 + 1.57 * real'(round);
    @(posedge pclk);
    #(phase);
    presetn = 1'b1;
    release_now();

    write = round % 2 == 0;
    value = 32'(32'h0003_0C00 + 32'h0111 * round);
    what = $sformatf("%s at the first pclk edge after both resets released %0.2f ns after a pclk edge",
                     write ? "a write of REF_ENERGY_MIN" : "a read of PEAK_MIN", phase);
    if (write)
      apb_access(1'b1, A_REF_ENERGY_MIN, value, data, error, waited);
    else
      apb_access(1'b0, A_PEAK_MIN, 32'h0, data, error, waited);
    $display("%s: slverr %0d after %0d access cycles", what, error, waited);
    checks++;
    if (waited >= 400)
      fail($sformatf("%s got no answer", what));
    else if (!write && !error && data != 32'h1)
      fail($sformatf("%s served with 0x%h, expected the reset value 0x1", what, data));
    wait_core_up();
    if (write)
      expect_reg(A_REF_ENERGY_MIN, 32'hFFFF_FFFF, error ? 32'h0000_1000 : value, $sformatf("REF_ENERGY_MIN after %s", what));
    wait_aligned();
  endtask

  // A crossing write, a short core reset, and a second one while the first reset's handshake ends
  real twice_core_first;
  real twice_core_last;

  task automatic twice_core_round(input int round);
    logic [12:0] addr;
    logic [31:0] value, reset_value, data;
    real after, gap, first_width, second_width, released, took;
    bit error;
    int chain, first_position, second_position, waited, polls;
    string what;
    chain = (round * 5 + 2) % CHAINS;
    case (round % 3)
      0: begin
        addr = A_REF_ENERGY_MIN;
        value = 32'h0002_3450;
        reset_value = 32'h0000_1000;
      end
      1: begin
        addr = A_PEAK_MIN;
        value = 32'h0000_0077;
        reset_value = 32'h0000_0001;
      end
      default: begin
        addr = chain_addr(chain, R_SET_PHASE);
        value = 32'h0000_4321;
        reset_value = 32'h0;
      end
    endcase
    reg_write(addr, value);

    // the write spans a marker run, so that both resets fall inside the next symbol
    wait_frame(0, SYMBOL - 14);
    after = 4.0 * real'((round * 7) % 12) / 11.0;
    first_width = 0.6 + 1.4 * real'((round * 5) % 8) / 7.0;
    second_width = 0.3 + 2.4 * real'((round * 3) % 8) / 7.0;
    gap = 4.0 + 3.7 * real'(round);
    if (round % 2 == 0) begin
      reg_write(A_OBS_OFFSET, 32'h55);
      what = "OBS_OFFSET = 0x55";
    end else begin
      reg_write(A_MEAS_START, chain);
      what = $sformatf("MEAS_START = %0d", chain);
    end
    what = $sformatf("%s, a %0.2f ns core reset %0.2f ns after it and a %0.2f ns one %0.2f ns after that", what,
                     first_width, after, second_width, gap);
    #(after);
    first_position = gen_frame[0] % SYMBOL;
    core_reset_now();
    #(first_width);
    release_now();
    #(gap);
    core_reset_now();
    #(second_width);
    release_now();
    released = $realtime;
    second_position = gen_frame[0] % SYMBOL;
    checks++;
    if (first_position < 4 || second_position < first_position || second_position > SYMBOL - 5)
      fail($sformatf("round %0d: the core resets came %0d to %0d chain samples into a symbol, too close to a marker run",
                     round, first_position, second_position));

    // A read that the port takes at the fifth pclk edge after the release shows the core as it was before the
    // third edge. The APB side cannot have seen the second reset end by then (synchronizer and one register
    // after the request falls), so the read must show the core in reset. Earlier reads may still show the
    // state before the reset.
    repeat (3) @(posedge pclk);
    polls = 0;
    do begin
      apb_access(1'b0, A_BLOCK_STATUS, 32'h0, data, error, waited);
      if (polls == 0)
        expect_equal($sformatf("BLOCK_STATUS bit 0 at the fifth pclk edge after %s", what), data[0], 0);
      polls++;
    end while (!data[0] && polls < 100);
    took = $realtime - released;
    if (!data[0])
      fail($sformatf("BLOCK_STATUS bit 0 stayed low after %s", what));
    if (round == 0 || took < twice_core_first)
      twice_core_first = took;
    if (round == 0 || took > twice_core_last)
      twice_core_last = took;

    expect_reg(A_OBS_OFFSET, 32'hFFFF_FFFF, 32'h0, $sformatf("OBS_OFFSET after %s", what));
    expect_reg(A_MEAS_STATUS, 32'hFFFF_FFFF, 32'h0, $sformatf("MEAS_STATUS after %s", what));
    expect_reg(A_COUNT_REFUSED, 32'hFFFF_FFFF, 32'h0, $sformatf("COUNT_REFUSED after %s", what));
    expect_reg(addr, 32'hFFFF_FFFF, reset_value, $sformatf("register 0x%04h, written before %s", addr, what));
    wait_aligned();
  endtask

  // A completed crossing write, a short APB reset, and a second one while the first reset's handshake ends.
  // The settings stay, and a write at the first pclk edge after the second reset is served.
  int twice_apb_lost;
  int twice_apb_fastest;
  int twice_apb_slowest;

  task automatic twice_apb_round(input int round);
    logic [31:0] value, next, data;
    real after, gap, first_width, second_width;
    bit error;
    int chain, waited;
    string what;
    chain = 16 + round % 16;
    value = 32'(16'h1357 + 16'h0B0B * round);
    next = 32'(20'h2_468A + 20'h0_1313 * round);
    after = 6.0 * real'((round * 5) % 12) / 11.0;
    first_width = 0.3 + 1.7 * real'((round * 3) % 8) / 7.0;
    second_width = 0.3 + 1.2 * real'((round * 5) % 8) / 7.0;
    gap = 16.0 + 2.1 * real'(round);
    what = $sformatf("a %0.2f ns APB reset %0.2f ns after a completed write and a %0.2f ns one %0.2f ns after that",
                     first_width, after, second_width, gap);

    reg_write(chain_addr(chain, R_SET_PHASE), value);
    set_phase[chain] = value[15:0];
    #(after);
    presetn = 1'b0;
    #(first_width);
    presetn = 1'b1;
    #(gap);
    presetn = 1'b0;
    #(second_width);
    presetn = 1'b1;

    apb_access(1'b1, chain_addr(chain, R_SET_DELAY), next, data, error, waited);
    expect_equal($sformatf("slverr of a write of SET_DELAY of chain %0d at the first pclk edge after %s", chain, what),
                 error, 0);
    // A lost access holds the port until the next APB reset. One is given, so that the later rounds still run.
    if (waited >= 400) begin
      twice_apb_lost++;
      presetn = 1'b0;
      repeat (2) @(posedge pclk);
      presetn = 1'b1;
      return;
    end
    if (twice_apb_fastest == 0 || waited < twice_apb_fastest)
      twice_apb_fastest = waited;
    if (waited > twice_apb_slowest)
      twice_apb_slowest = waited;
    if (!error)
      set_delay[chain] = next[19:0];
    apb_access(1'b0, chain_addr(chain, R_SET_DELAY), 32'h0, data, error, waited);
    expect_equal($sformatf("slverr of the read back of SET_DELAY of chain %0d after %s", chain, what), error, 0);
    expect_equal($sformatf("SET_DELAY of chain %0d written at the first pclk edge after %s", chain, what), data,
                 {12'h0, set_delay[chain]});
    expect_reg(chain_addr(chain, R_SET_PHASE), 32'hFFFF_FFFF, {16'h0, set_phase[chain]},
               $sformatf("SET_PHASE of chain %0d, written before %s", chain, what));
  endtask

  // Two short observation resets, the second one ending just after a MEAS_START write completes. The core
  // takes the write within a synchronizer and three cycles of the completion (two more allowed for the
  // sequencer), but cannot see the second reset end before the second obs_clk edge after the release plus a
  // synchronizer and a register in clk. Such a start must be refused (code 5) or abandoned (code 13).
  int          twice_obs_cycles;     // access cycles of a top register write
  int          twice_obs_refused;
  int          twice_obs_abandoned;
  int          twice_obs_open;       // rounds whose start may have come after the restart
  int          twice_obs_early;      // BLOCK_STATUS reads inside the second reset
  logic [31:0] twice_obs_count;      // COUNT_REFUSED

  task automatic twice_obs_round(input int round);
    logic [31:0] data, status;
    real gap, lead, first_width, second_width, shift;
    real base, post, first_fall, second_fall, planned;
    real completion, second_release, second_edge, latest_take, earliest_up, status_edge;
    bit error, bounded;
    int chain, waited, polls, code;
    string what;
    chain = (round * 7 + 3) % CHAINS;
    gap = round < 36 ? 0.5 + 0.65 * real'(round) : 30.0 * real'(round - 35);
    lead = round % 4 == 3 ? 6.0 : 1.5 + 1.5 * real'((round * 5) % 7) / 6.0;
    first_width = 0.3 + 1.5 * real'((round * 3) % 8) / 7.0;
    second_width = 0.3 + 1.2 * real'((round * 5) % 8) / 7.0;

    // schedule from the completion edge that the last access length gives
    @(posedge pclk);
    base = $realtime;
    planned = base + 20.0 + 10.0 * real'(twice_obs_cycles);
    second_fall = planned + lead - second_width;
    first_fall = second_fall - gap - first_width;
    shift = 0.0;
    while (first_fall + shift < base + 0.2)
      shift += 10.0;
    post = base + 0.1 + shift;
    first_fall += shift;
    second_fall += shift;

    fork
      begin
        #(post - $realtime);
        apb_access(1'b1, A_MEAS_START, chain, data, error, waited);
        completion = $realtime;
      end
      begin
        #(first_fall - $realtime);
        obs_rst_n = 1'b0;
        offset_valid = 1'b0;
        #(first_width);
        obs_rst_n = 1'b1;
        #(second_fall - $realtime);
        obs_rst_n = 1'b0;
        #(second_width);
        obs_rst_n = 1'b1;
        second_release = $realtime;
        repeat (2) @(posedge obs_clk);
        second_edge = $realtime;
      end
    join
    what = $sformatf("MEAS_START = %0d completed %0.2f ns before the end of a %0.2f ns observation reset, %0.2f ns after a %0.2f ns one",
                     chain, second_release - completion, second_width, gap, first_width);
    expect_equal($sformatf("slverr of %s", what), error, 0);
    twice_obs_cycles = waited;
    latest_take = completion + 8.0 * period_ns;
    earliest_up = second_edge + 2.0 * period_ns;
    bounded = latest_take < earliest_up;

    // A read posted after a pclk edge, and before the next one, shows the domain as it was at that edge. One
    // obs_clk period is left for the reset to reach that state.
    status_edge = completion + 10.0;
    if (status_edge >= second_fall + 4.0 * period_ns && status_edge < earliest_up) begin
      if ($realtime < status_edge + 0.1)
        #(status_edge + 0.1 - $realtime);
      apb_access(1'b0, A_BLOCK_STATUS, 32'h0, data, error, waited);
      expect_equal($sformatf("BLOCK_STATUS bit 1 at the first pclk edge after %s", what), data[1], 0);
      twice_obs_early++;
    end

    polls = 0;
    do begin
      apb_access(1'b0, A_BLOCK_STATUS, 32'h0, data, error, waited);
      polls++;
    end while (!data[1] && polls < 100);
    if (!data[1])
      fail($sformatf("BLOCK_STATUS bit 1 stayed low after %s", what));

    reg_read(A_MEAS_STATUS, status);
    reg_read(A_COUNT_REFUSED, data);
    code = int'(status[11:8]);
    if (bounded) begin
      checks++;
      if (status[1:0] != 2'b00 || int'(status[20:16]) != chain || (code != C_REFUSED_BUSY && code != C_ABANDONED))
        fail($sformatf("MEAS_STATUS 0x%h after %s, expected chain %0d refused (code 5) or abandoned (code 13) and no capture",
                       status, what, chain));
      expect_equal($sformatf("COUNT_REFUSED after %s", what), data[15:0], 16'(twice_obs_count + (code == C_REFUSED_BUSY)));
      if (code == C_REFUSED_BUSY)
        twice_obs_refused++;
      else if (code == C_ABANDONED)
        twice_obs_abandoned++;
    end else begin
      twice_obs_open++;
    end
    if (status[1:0] != 2'b00)
      wait_idle(status);
    reg_read(A_COUNT_REFUSED, twice_obs_count);
  endtask

  // Second short resets swept over the end of the first reset's handshake
  task automatic test_reset_twice();
    measurement_t m;
    logic [31:0] data, status, sent, failed;
    bit error;
    int waited;
    for (int round = 0; round < 6; round++)
      both_resets_round(round);

    for (int round = 0; round < 24; round++)
      twice_core_round(round);
    $display("core up %0.1f to %0.1f ns after the second core reset", twice_core_first, twice_core_last);

    // captures cut by the resets may still end in the observation domain; none of them may be recorded
    wait_cycles(5000);
    expect_reg(A_MEAS_STATUS, 32'hFFFF_FFFF, 32'h0, "MEAS_STATUS 5,000 cycles after the last core reset");
    expect_reg(A_COUNT_SENT, 32'hFFFF_FFFF, 32'h0, "COUNT_SENT 5,000 cycles after the last core reset");
    expect_reg(A_COUNT_FAILED, 32'hFFFF_FFFF, 32'h0, "COUNT_FAILED 5,000 cycles after the last core reset");
    reg_write(A_OBS_OFFSET, OBS_OFFSET);

    for (int round = 0; round < 24; round++)
      twice_apb_round(round);
    $display("first write after the second APB reset: %0d to %0d access cycles, %0d of 24 lost", twice_apb_fastest,
             twice_apb_slowest, twice_apb_lost);
    expect_reg(A_OBS_OFFSET, 32'hFFFF, OBS_OFFSET, "OBS_OFFSET after the APB resets");
    expect_reg(A_BLOCK_STATUS, 32'h3, 32'h3, "BLOCK_STATUS after the APB resets");

    // observation resets, planned from the length of a top register write
    apb_access(1'b1, A_OBS_OFFSET, OBS_OFFSET, data, error, waited);
    twice_obs_cycles = waited;
    reg_read(A_COUNT_REFUSED, twice_obs_count);
    reg_read(A_COUNT_SENT, sent);
    reg_read(A_COUNT_FAILED, failed);
    for (int round = 0; round < 40; round++)
      twice_obs_round(round);
    $display("starts at the second observation reset: %0d refused, %0d abandoned, %0d not bounded; %0d early BLOCK_STATUS reads",
             twice_obs_refused, twice_obs_abandoned, twice_obs_open, twice_obs_early);

    // nothing cut by the observation resets may end later
    reg_read(A_MEAS_STATUS, status);
    wait_cycles(3000);
    expect_reg(A_MEAS_STATUS, 32'hFFFF_FFFF, status, "MEAS_STATUS 3,000 cycles after the last observation reset");
    expect_reg(A_COUNT_SENT, 32'hFFFF_FFFF, sent, "COUNT_SENT after the observation resets");
    expect_reg(A_COUNT_FAILED, 32'hFFFF_FFFF, failed, "COUNT_FAILED after the observation resets");

    // measurements run again
    set_offset(9);
    measure(9, 1'b1, m);
    expect_code(m, C_SENT, "chain 9 after the observation resets");
  endtask

  // a delay and phase of its own on every chain, so that a chain numbered wrongly is seen at the pins
  task automatic write_distinct_settings(input int salt);
    for (int chain = 0; chain < CHAINS; chain++) begin
      write_setting(chain, R_DELAY, 32'((chain % 4) * 32'h1400 + (chain / 4) * 32'h0111 + salt * 32'h0200));
      write_setting(chain, R_PHASE, 32'(((chain % 4) * 32'h4000 + chain * 32'h0321 + salt * 32'h0A00) & 32'hFFFF));
    end
  endtask

  // Lane outputs from one cycle to another. Muted chains send zero words without markers, and every other chain
  // sends at least the given number of markers.
  function automatic void check_muted_output(int lane, int from, int to, bit [3:0] muted, int least, string what);
    int sent [4];
    int chain;
    bit reported;
    sent = '{0, 0, 0, 0};
    reported = 1'b0;
    checks++;
    for (int cycle = from; cycle < to; cycle++) begin
      chain = int'(rec_chain[lane][cycle - latency + 8]);
      sent[chain] += out_slot[lane][cycle];
      if (muted[chain] && (out_data[lane][cycle] != 32'h0 || out_slot[lane][cycle]) && !reported) begin
        fail($sformatf("lane %0d %s: muted chain %0d sends 0x%h with slot %0d at cycle %0d", lane, what, chain,
                       out_data[lane][cycle], out_slot[lane][cycle], cycle));
        reported = 1'b1;
      end
    end
    for (int chain = 0; chain < 4; chain++)
      if (!muted[chain]) begin
        checks++;
        if (sent[chain] < least)
          fail($sformatf("lane %0d %s: chain %0d sent %0d markers from cycle %0d to %0d, expected at least %0d", lane, what,
                         chain, sent[chain], from, to, least));
      end
  endfunction

  // One chain of each lane sent with valid low, its symbol starts included, while the other chains keep their
  // numbers and settings. Each lane mutes each of its chains in turn, with the slot marker kept on the muted
  // samples on half of the lanes and dropped on the others.
  task automatic test_muted_chain();
    logic [31:0] status [LANES];
    logic [31:0] data;
    int waited;
    write_distinct_settings(1);
    start_jitter(24, 48);
    for (int lane = 0; lane < LANES; lane++)
      gen_garbage[lane] = 1'b1;
    wait_cycles(SYMBOL * 4 * 2);

    for (int turn = 0; turn < 4; turn++) begin
      for (int lane = 0; lane < LANES; lane++)
        reg_read(lane_addr(lane, R_LANE_STATUS), status[lane]);
      for (int lane = 0; lane < LANES; lane++) begin
        gen_invalid[lane] = 4'(1 << ((lane + turn) % 4));
        gen_slot_low[lane] = (lane / 4 + turn) % 2 == 1;
      end
      wait_cycles(3000);
      for (int lane = 0; lane < LANES; lane++) begin
        reg_read(lane_addr(lane, R_LANE_STATUS), data);
        expect_equal($sformatf("misaligned runs counted on lane %0d in 3,000 cycles with its chain %0d muted, slot %s on its symbol starts",
                               lane, (lane + turn) % 4, gen_slot_low[lane] ? "low" : "high"),
                     data[15:8] - status[lane][15:8], 0);
        expect_equal($sformatf("LANE_STATUS of lane %0d after 3,000 cycles with its chain %0d muted", lane, (lane + turn) % 4),
                     data, 32'h1);
        expect_equal($sformatf("forwarded clock of lane %0d rising with chain 0 while its chain %0d is muted", lane, (lane + turn) % 4),
                     clk_phase_on[lane], 1);
      end
    end
    wait_clear_of_markers();
    for (int lane = 0; lane < LANES; lane++)
      gen_invalid[lane] = 4'h0;
    wait_cycles(600);

    // a core reset with one chain of each lane muted: no lane aligns until all four chains start a symbol
    for (int lane = 0; lane < LANES; lane++) begin
      gen_invalid[lane] = 4'(1 << (lane % 4));
      gen_slot_low[lane] = lane >= 4;
    end
    wait_clear_of_markers();
    assert_core_reset();
    wait_cycles(60);
    wait_clear_of_markers();
    release_now();
    wait_core_up();
    wait_cycles(2000);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_reg(lane_addr(lane, R_LANE_STATUS), 32'hFFFF_FFFF, 32'h0,
                 $sformatf("LANE_STATUS of lane %0d after a core reset with its chain %0d muted at every symbol start",
                           lane, lane % 4));
      expect_equal($sformatf("forwarded clock of lane %0d running with its chain %0d muted since the core reset", lane, lane % 4),
                   clk_running[lane], 0);
    end
    wait_clear_of_markers();
    for (int lane = 0; lane < LANES; lane++)
      gen_invalid[lane] = 4'h0;

    // Lanes 0 and 4 mute chain 0 again right after the aligning run. They start unmarked with chain 0's output
    // after the first marker of chain 1, whose snapshot goes active like those of the unsent markers of chains
    // 2 and 3, and send the markers of chains 1 to 3 from their next symbol start on.
    waited = 0;
    while (!(first_wait[0] && first_wait[4]) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    gen_invalid[0] = 4'h1;
    gen_invalid[4] = 4'h1;
    checks++;
    if (waited >= 2000)
      fail("lanes 0 and 4 did not align once all four chains started a symbol");
    for (int chain = 1; chain < 4; chain++) begin
      write_setting(chain, R_PHASE, 32'(chain * 32'h2F00));
      write_setting(16 + chain, R_PHASE, 32'(chain * 32'h3A00));
    end
    wait_aligned();
    wait_cycles(3 * 48 * 4 + latency + POSTED);
    for (int lane = 0; lane < LANES; lane += 4) begin
      expect_reg(lane_addr(lane, R_LANE_STATUS), 32'hFFFF_FFFF, 32'h1,
                 $sformatf("LANE_STATUS of lane %0d, aligned with its chain 0 muted since", lane));
      expect_equal($sformatf("forwarded clock of lane %0d running with its chain 0 muted since the aligning run", lane),
                   clk_running[lane], 1);
      expect_equal($sformatf("forwarded clock of lane %0d rising with chains 0 and 2, its chain 0 muted since the aligning run", lane),
                   clk_phase_on[lane], 1);
      if (clk_running[lane])
        check_muted_output(lane, clk_started[lane], cyc, 4'h1, (cyc - clk_started[lane]) / (4 * 48) - 1,
                           "with its chain 0 muted since the aligning run");
      for (int chain = 1; chain < 4; chain++)
        expect_reg(chain_addr(lane * 4 + chain, R_ACTIVE), 32'hFFFF_FFFF, {shadow[lane * 4 + chain].phase, 16'h0},
                   $sformatf("ACTIVE of chain %0d after its unsent markers", lane * 4 + chain));
    end
    wait_clear_of_markers();
    gen_invalid[0] = 4'h0;
    gen_invalid[4] = 4'h0;
    wait_aligned();
    for (int lane = 0; lane < LANES; lane++)
      expect_reg(lane_addr(lane, R_LANE_STATUS), 32'hFFFF_FFFF, 32'h1,
                 $sformatf("LANE_STATUS of lane %0d once all four chains start a symbol", lane));
    write_distinct_settings(2);
    wait_cycles(1500);
  endtask

  // After a core reset each lane aligns on its first symbol start and then sends chain 0 with valid low, on some
  // lanes chains 0 and 1 or 0 to 2, from right after the aligning run or from the next symbol start on. Each
  // lane must start with chain 0's output after the first marker of a live chain reaches the output, in
  // training too, and send the live chains with their markers and settings. Lane 3 stays live.
  task automatic test_muted_start();
    bit [3:0] muted [LANES];
    bit       at_once [LANES];
    int       waited, checked_before;
    muted   = '{4'h1, 4'h1, 4'h1, 4'h0, 4'h1, 4'h3, 4'h1, 4'h7};
    at_once = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
    start_jitter(24, 48);
    for (int lane = 0; lane < LANES; lane++) begin
      gen_garbage[lane] = 1'b1;
      gen_slot_low[lane] = lane % 3 == 1;
    end
    wait_cycles(SYMBOL * 4 * 2);

    // Markers are held off across the core reset, so that training is on before the lanes align
    for (int lane = 0; lane < LANES; lane++)
      gen_markers[lane] = 1'b0;
    wait_cycles(SYMBOL * 4);
    assert_core_reset();
    wait_cycles(60);
    release_now();
    wait_core_up();
    for (int lane = 0; lane < LANES; lane++) begin
      training_on[lane] = lane % 4 == 2;
      reg_write(lane_addr(lane, R_LANE_CTRL), {31'h0, training_on[lane]});
    end
    wait_cycles(POSTED);
    checked_before = first_checked;
    wait_clear_of_markers();
    for (int lane = 0; lane < LANES; lane++)
      gen_markers[lane] = 1'b1;

    // alignment, then the muted chains
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!first_wait[0] && waited < 2000);
    checks++;
    if (waited >= 2000)
      fail("the lanes did not align on the first symbol start after the core reset");
    for (int lane = 0; lane < LANES; lane++)
      if (at_once[lane])
        gen_invalid[lane] = muted[lane];
    while (!(gen_chain[0] == 0 && marker_frame(0, gen_frame[0])))
      @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      gen_invalid[lane] = muted[lane];
    wait_aligned();
    for (int lane = 0; lane < LANES; lane++)
      if (training_on[lane])
        close_segment(lane);

    // settings of their own on the lanes out of training, with a frequency on every chain 2
    for (int chain = 0; chain < CHAINS; chain++)
      if (!training_on[chain / 4]) begin
        write_setting(chain, R_DELAY, 32'((chain % 4) * 32'h1300 + (chain / 4) * 32'h0123 + 32'h0400));
        write_setting(chain, R_PHASE, 32'((chain * 32'h0B57 + 32'h1000) & 32'hFFFF));
        if (chain % 4 == 2)
          write_setting(chain, R_FREQ, 32'(32'h0002_1000 + chain * 32'h0000_0301));
      end
    wait_cycles(1200);

    expect_equal("first words checked after the core reset", first_checked - checked_before, LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_reg(lane_addr(lane, R_LANE_STATUS), 32'hFFFF_FFFF, 32'h1,
                 $sformatf("LANE_STATUS of lane %0d, muted chains 0x%h since alignment", lane, muted[lane]));
      expect_equal($sformatf("forwarded clock of lane %0d running, muted chains 0x%h since alignment", lane, muted[lane]),
                   clk_running[lane], 1);
      expect_equal($sformatf("forwarded clock of lane %0d rising with chains 0 and 2, muted chains 0x%h since alignment", lane,
                             muted[lane]), clk_phase_on[lane], 1);
      if (!clk_running[lane])
        continue;
      if (training_on[lane])
        check_training(lane, clk_started[lane], cyc);
      else
        check_muted_output(lane, clk_started[lane], cyc, muted[lane], (cyc - clk_started[lane]) / (4 * 48) - 1,
                           $sformatf("with chains 0x%h muted since alignment", muted[lane]));
      for (int chain = 0; chain < 4; chain++)
        if (muted[lane][chain] && !training_on[lane])
          expect_reg(chain_addr(lane * 4 + chain, R_ACTIVE), 32'hFFFF_FFFF, 32'h0,
                     $sformatf("ACTIVE of chain %0d, muted since alignment (no marker taken)", lane * 4 + chain));
    end
  endtask

  // MEAS_STATUS POLLS
  // A read samples MEAS_STATUS in one core cycle. With the core clock at a quarter of the pclk rate the two
  // clocks keep one phase, every read takes as many core cycles as the last, and a measurement started at the
  // same point of the interleave runs cycle for cycle like the one before. Each measurement of the sweep starts
  // its poll one core cycle later than the one before, so that together the polls read every core cycle from
  // the end of the capture to the result.
  localparam real POLL_CORE_NS = 40.0;
  localparam int  POLL_SHIFTS  = 24;      // most shifts the sweep runs

  int          poll_spacing;              // most core cycles between two reads of one poll
  int          poll_capture_seen;         // core cycles from MEAS_START to the read that sees the capture ended
  logic [31:0] poll_delay;                // MEAS_DELAY and MEAS_PHASE of the last result with code 1
  logic [31:0] poll_phase;

  // Move to the poll clock at a time that leaves every core edge 1.5 ns or more from a pclk edge
  task automatic poll_clock();
    real edge_time;
    real position;
    do begin
      @(posedge clk);
      #(0.1);
      edge_time = $realtime - 0.1 + period_ns / 2.0;
      position = (edge_time - 3.1) / 5.0;
      position = position - $floor(position);
    end while (position < 0.3 || position > 0.7);
    period_ns = POLL_CORE_NS;
    wait_cycles(4);
  endtask

  task automatic polled_measurement(input int chain, input int shift, input int code);
    measurement_t m;
    logic [31:0] status, sent, failed, data;
    int lane, reads, written, last_read, spacing, seen;
    string what;
    lane = chain / 4;
    what = $sformatf("chain %0d, poll shifted by %0d core cycles", chain, shift);
    reg_read(A_COUNT_SENT, sent);
    reg_read(A_COUNT_FAILED, failed);
    reg_read(A_MEAS_STATUS, m.status_before);
    coupler_chain = chain;
    coupler_mute = code == C_PEAK;

    // every start at the same point of the interleave
    do
      @(negedge clk);
    while (gen_chain[lane] != 0);
    m.chain = chain;
    m.start_cycle = cyc;
    m.frame_at_start = gen_frame[lane];
    m.obs_at_start = obs_count;
    reg_write(A_MEAS_START, chain);
    written = cyc;

    // start of the capture, which can come after the first read, then its end
    reads = 0;
    do begin
      reg_read(A_MEAS_STATUS, status);
      reads++;
    end while (!status[0] && reads < 20);
    checks++;
    if (!status[0])
      fail($sformatf("%s: MEAS_STATUS never showed the capture busy after MEAS_START", what));
    reads = 0;
    do begin
      reg_read(A_MEAS_STATUS, status);
      reads++;
    end while (status[0] && reads < 2000);
    seen = cyc - written;
    if (poll_capture_seen < 0)
      poll_capture_seen = seen;
    checks++;
    if (seen != poll_capture_seen)
      fail($sformatf("%s: the capture end was seen %0d core cycles after MEAS_START, %0d in the first measurement, so the polls do not sweep one core cycle at a time",
                     what, seen, poll_capture_seen));

    // every read until bit 1 clears
    wait_cycles(shift + 1);
    reads = 0;
    spacing = 0;
    last_read = cyc;
    while (status[1] && reads < 20000) begin
      reg_read(A_MEAS_STATUS, status);
      reads++;
      if (reads > 1 && cyc - last_read > spacing)
        spacing = cyc - last_read;
      last_read = cyc;
      if (status[0]) begin
        fail($sformatf("%s: capture busy during the poll, with no request made", what));
        break;
      end
    end
    if (spacing > poll_spacing)
      poll_spacing = spacing;

    // the first read with bits 1:0 low shows this result, and so do the registers read after it
    reg_read(A_MEAS_DELAY, m.delay);
    reg_read(A_MEAS_PHASE, m.phase);
    m.status = status;
    m.code = int'(status[11:8]);
    m.done_cycle = cyc;
    $display("%s: capture end seen %0d core cycles after MEAS_START, %0d reads at most %0d core cycles apart until MEAS_STATUS 0x%h at %0d core cycles",
             what, seen, reads, spacing, status, cyc - written);
    expect_equal($sformatf("MEAS_STATUS bits 1:0 at the end of the poll, %s", what), status[1:0], 0);
    expect_equal($sformatf("last chain in MEAS_STATUS at the first read with bits 1:0 low, %s", what), status[20:16], chain);
    expect_equal($sformatf("last code in MEAS_STATUS at the first read with bits 1:0 low, %s", what), status[11:8], code);
    if (code == C_SENT) begin
      checks++;
      if (m.delay[19:0] == poll_delay[19:0] || m.phase[15:0] == poll_phase[15:0])
        fail($sformatf("%s: MEAS_DELAY 0x%h and MEAS_PHASE 0x%h do not both differ from the last result's, so a stale read would pass",
                       what, m.delay, m.phase));
    end else begin
      expect_equal($sformatf("MEAS_DELAY after the first read with bits 1:0 low (unchanged by code %0d), %s", code, what),
                   m.delay, poll_delay);
      expect_equal($sformatf("MEAS_PHASE after the first read with bits 1:0 low (unchanged by code %0d), %s", code, what),
                   m.phase, poll_phase);
    end
    reg_read(A_COUNT_SENT, data);
    expect_equal($sformatf("COUNT_SENT after the first read with bits 1:0 low, %s", what), data, 32'(sent + (code == C_SENT)));
    reg_read(A_COUNT_FAILED, data);
    expect_equal($sformatf("COUNT_FAILED after the first read with bits 1:0 low, %s", what), data,
                 32'(failed + (code >= C_REF_INVALID && code <= C_RANGE)));

    // A stale result leaves the measurement in the error detector, so the sweep waits for it to end
    if (status[20:16] != 5'(chain) || status[11:8] != 4'(code))
      wait_cycles(2000);
    reg_read(A_CORR_CYCLES, m.corr_cycles);
    reg_read(A_REF_ENERGY, m.energy);
    reg_read(A_PEAK_POWER, m.peak_power);
    m.energy_min = ref_energy_min;
    m.peak_min = peak_min;
    m.offset_valid = offset_valid;
    analyse_body(m);
    if (m.code == C_SENT) begin
      keep_result(chain);
      poll_delay = m.delay;
      poll_phase = m.phase;
    end
    coupler_mute = 1'b0;
  endtask

  // Measurements polled from the end of the capture until MEAS_STATUS bit 1 clears. Each result differs from
  // the one before in its chain and in its code or its MEAS_DELAY and MEAS_PHASE: chains 13 and 22 are sent
  // with coupler paths two and four samples longer than that of chain 9, which sets the offset, and chain 26
  // fails with the coupler silent.
  task automatic test_status_poll();
    int shifts;
    real nominal;
    path_int[13] = PATH_DELAY + 2;
    path_int[22] = PATH_DELAY + 4;
    set_offset(9);
    poll_delay = 32'h0;
    poll_phase = 32'h0;
    poll_spacing = 0;
    poll_capture_seen = -1;
    nominal = period_ns;
    poll_clock();

    shifts = 1;
    for (int shift = 0; shift < shifts; shift++) begin
      polled_measurement(shift % 2 == 0 ? 13 : 22, shift, C_SENT);
      if (shift % 3 == 2)
        polled_measurement(26, shift, C_PEAK);
      if (shift == 0) begin
        shifts = poll_spacing;
        checks++;
        if (shifts > POLL_SHIFTS) begin
          fail($sformatf("MEAS_STATUS reads are up to %0d core cycles apart, more than the %0d shifts of the sweep",
                         poll_spacing, POLL_SHIFTS));
          shifts = POLL_SHIFTS;
        end
      end
    end
    $display("MEAS_STATUS polled every core cycle from the capture end to the result over %0d measurements (reads at most %0d core cycles apart)",
             shifts, poll_spacing);
    checks++;
    if (poll_spacing > shifts)
      fail($sformatf("reads up to %0d core cycles apart in a sweep of %0d shifts leave core cycles unread", poll_spacing, shifts));
    period_ns = nominal;
    wait_cycles(4);
  endtask

  // MAIN
  initial begin
    string test;
    int phase;
    errors = 0;
    checks = 0;
    shown = 0;
    cyc = -1;
    obs_count = 0;
    epoch = 0;
    latency = 0;
    pair_starts = 0;
    pair_judged = 0;
    core_reset_pulse = 1'b0;
    align_unshown = 0;
    first_checked = 0;
    jitter_last = 0;
    jitter_min = 24;
    jitter_max = 48;
    offset_valid = 1'b0;
    offset_reference = 0;
    ref_energy_min = 32'h0000_1000;
    peak_min = 32'h0000_0001;
    checked_outputs = 0;
    window_outputs = 0;
    window_from = 0;
    window_to = 0;
    lane_errors = 0;
    last_peak = 0;
    coupler_chain = 0;
    coupler_mute = 1'b0;
    coupler_clip = 1'b0;
    coupler_k = 0;
    coupler_k_set = 1'b0;
    rst_n = 1'b0;
    obs_rst_n = 1'b0;
    presetn = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    obs_data = '0;
    obs_valid = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      smp_data[lane] = '0;
      smp_valid[lane] = 1'b0;
      smp_slot[lane] = 1'b0;
      gen_chain[lane] = 0;
      gen_frame[lane] = 0;
      gen_mode[lane] = MODE_WHITE;
      gen_markers[lane] = 1'b1;
      gen_invalid[lane] = 4'h0;
      gen_skip[lane] = 1'b0;
      gen_garbage[lane] = 1'b0;
      gen_slot_low[lane] = 1'b0;
      gen_symbol[lane] = SYMBOL;
      gen_offset[lane] = 0;
      gen_jitter[lane] = 1'b0;
      mark_run[lane] = 0;
      align_chain[lane] = 0;
      first_wait[lane] = 1'b0;
      first_input[lane] = -1;
      first_chain[lane] = 0;
      first_frame[lane] = 0;
      first_word_at[lane] = -1;
      training_on[lane] = 1'b0;
      align_reported[lane] = 0;
      lane_latency[lane] = 0;
      clk_running[lane] = 1'b0;
      clk_started[lane] = -1;
      clk_phase_on[lane] = 1'b0;
      prev_clk[lane] = 1'b0;
      prev_slot[lane] = 1'b0;
      quiet_on[lane] = 1'b0;
      quiet_wait[lane] = 1'b0;
      quiet_from[lane] = 0;
      quiet_end[lane] = -1;
      quiet_after[lane] = 0;
      for (int chain = 0; chain < 4; chain++) begin
        smooth_i[lane][chain] = 0;
        smooth_q[lane][chain] = 0;
        txf_last[lane][chain] = 0;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      path_int[chain] = PATH_DELAY;
      path_half[chain] = 1'b0;
      path_turn[chain] = 16'(chain * 16'h0B11);
      shadow[chain] = '0;
      loop_reg[chain] = '0;
      set_delay[chain] = '0;
      set_phase[chain] = '0;
      results_kept[chain] = 0;
      result_dropped[chain] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("test %s, core clock %0.3f ns", test, period_ns);

    // the polls of status_poll run the core clock at 40 ns through whole measurements
    fork
      begin
        #(test == "status_poll" ? 12_000_000.0 : 400_000.0);
        $display("BENCH FAIL watchdog: test %s did not finish", test);
        $finish;
      end
    join_none

    case (test)
      "workload", "align", "obs_phase":    phase = 0;
      "farrow", "obs_reset", "loop", "arith": phase = 1;
      "marker", "apb_reset", "contention": phase = 2;
      default: phase = 3;
    endcase
    if (test == "farrow")
      gen_mode[0] = MODE_PULSE;
    if (test == "contention")
      gen_markers[7] = 1'b0;
    bring_up(phase);

    case (test)
      "workload":    test_workload();
      "farrow":      test_farrow();
      "marker":      test_marker();
      "align":       test_align();
      "core_reset":  test_core_reset();
      "obs_reset":   test_obs_reset();
      "apb_reset":   test_apb_reset();
      "fail_codes":  test_fail_codes();
      "obs_phase":   test_obs_phase();
      "loop":        test_loop();
      "contention":  test_contention();
      "arith":       test_arith();
      "drop_inflight":    test_drop_inflight();
      "drop_unapplied":   test_drop_unapplied();
      "apb_reset_commit": test_apb_reset_commit();
      "core_reset_short": test_core_reset_short();
      "reset_twice":      test_reset_twice();
      "muted_chain":      test_muted_chain();
      "muted_start":      test_muted_start();
      "status_poll":      test_status_poll();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    check_lanes();

    if (test == "workload") begin
      $display("lane outputs verified in a window of %0d cycles: %0d; forwarded clock edges: %0d",
               window_to - window_from, window_outputs, tx_edges);
      checks++;
      if (tx_edges != window_outputs)
        fail("forwarded clock edges and verified outputs differ in the throughput window");
      $display("FIGURE lane_samples_per_cycle %0.3f", real'(window_outputs) / real'(window_to - window_from));
      $display("FIGURE latency_cycles %0d", latency);
      $display("FIGURE corr_cycles %0d", corr_cycles);
    end

    $display("lane edge pairing: %0d alignments, %0d lane words judged, %0d first words checked", pair_starts,
             pair_judged, first_checked);
    checks++;
    if (first_checked == 0)
      fail("no first word after a core reset was checked");
    if (align_unshown > 0)
      $display("%0d later faults of the quiet window or the first word after alignment not shown", align_unshown);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test);
    $finish;
  end

endmodule
