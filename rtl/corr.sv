// Correlator: 16 lags of one capture, four complex multiply-accumulates a cycle.
module corr
  import txcal_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // CONTROL
  input  logic        start,
  input  logic        start_buffer,
  input  logic [4:0]  start_chain,
  input  logic        abort,
  output logic        done,            // pulse with the last lag store write
  output logic [31:0] cycles,          // start to last lag store write, last correlation

  // CAPTURE READ PORTS, DATA FIVE CYCLES AFTER THE ADDRESS
  output logic        ref_read_enable,
  output logic        ref_read_buffer,
  output logic [8:0]  ref_read_addr,
  input  logic [63:0] ref_read_data,
  output logic        obs_read_enable,
  output logic        obs_read_buffer,
  output logic [8:0]  obs_read_addr,
  input  logic [63:0] obs_read_data,

  // LAG STORE WRITE PORT
  output logic        lag_write,
  output logic [8:0]  lag_addr,        // chain * 16 + lag
  output logic [63:0] lag_data         // {Im, Re}
);

  localparam int PASSES    = LAGS / 4;
  localparam int STEPS     = CORR_LEN + 3;   // three steps fill the window of four observation samples
  localparam int MAC_STAGE = 6;              // flag stage that goes with the accumulator update

  // STEP FLAGS, LOADED WITH THE READ ADDRESSES AND THEN DELAYED ONE STAGE A CYCLE
  typedef struct packed {
    logic       active;
    logic       mac;
    logic       first;
    logic       last;
    logic [1:0] pass;
    logic       obs_half;
    logic       ref_half;
  } flags_t;

  flags_t                 issue_flags;
  flags_t [MAC_STAGE+1:0] flags;

  // ISSUE
  // Pass p covers lags 4p .. 4p+3. Step s reads observation sample 4p + s and
  // reference sample s - 3, so the window holds obs[n + 4p + j], j = 0..3,
  // for reference sample n. Passes follow one another with no gap, because
  // the last lag write of a pass reads its accumulator in the same cycle that
  // the next pass first loads it.
  logic       busy;
  logic       issuing;
  logic [1:0] pass;
  logic [9:0] step;
  logic [4:0] chain;
  logic [9:0] obs_index;
  logic [9:0] ref_index;

  assign obs_index = {6'd0, pass, 2'b00} + step;
  assign ref_index = step - 10'd3;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      issuing         <= 1'b0;
      pass            <= '0;
      step            <= '0;
      chain           <= '0;
      ref_read_enable <= 1'b0;
      ref_read_buffer <= 1'b0;
      ref_read_addr   <= '0;
      obs_read_enable <= 1'b0;
      obs_read_buffer <= 1'b0;
      obs_read_addr   <= '0;
      issue_flags     <= '0;
    end else begin
      if (start && !busy) begin
        issuing         <= 1'b1;
        pass            <= '0;
        step            <= '0;
        chain           <= start_chain;
        ref_read_buffer <= start_buffer;
        obs_read_buffer <= start_buffer;
      end else if (issuing) begin
        if (step == 10'(STEPS - 1)) begin
          step <= '0;
          pass <= pass + 2'd1;
          if (pass == 2'(PASSES - 1)) begin
            issuing <= 1'b0;
          end
        end else begin
          step <= step + 10'd1;
        end
      end
      ref_read_enable      <= issuing & (step >= 10'd3);
      ref_read_addr        <= ref_index[9:1];
      obs_read_enable      <= issuing;
      obs_read_addr        <= obs_index[9:1];
      issue_flags.active   <= issuing;
      issue_flags.mac      <= issuing & (step >= 10'd3);
      issue_flags.first    <= step == 10'd3;
      issue_flags.last     <= step == 10'(STEPS - 1);
      issue_flags.pass     <= pass;
      issue_flags.obs_half <= obs_index[0];
      issue_flags.ref_half <= ref_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      flags <= '0;
    end else begin
      flags[0] <= issue_flags;
      for (int i = 1; i <= MAC_STAGE + 1; i++) begin
        flags[i] <= flags[i-1];
      end
    end
  end

  // DATAPATH CLOCK
  logic datapath_enable;
  logic gated_clk;

  always_comb begin
    datapath_enable = issuing | issue_flags.active;
    for (int i = 0; i <= MAC_STAGE; i++) begin
      datapath_enable = datapath_enable | flags[i].active;
    end
  end

  clk_gate u_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // SAMPLE WINDOW, LOADED FIVE CYCLES AFTER THE ADDRESS
  // The reference sample is kept as the radix-4 Booth digits of its I and Q,
  // one copy for each lag and product, so that neither the recoding nor its
  // fan-out to sixteen multipliers falls into the product stage.
  typedef struct packed {
    logic neg;
    logic two;
    logic one;
  } digit_t;

  function automatic digit_t booth_digit(input logic high, input logic middle, input logic low);
    digit_t digit;
    digit.one = middle ^ low;
    digit.two = (high & ~middle & ~low) | (~high & middle & low);
    digit.neg = high & ~(middle & low);
    return digit;
  endfunction

  function automatic digit_t [7:0] booth_digits(input logic [15:0] value);
    digit_t [7:0] digits;
    digits[0] = booth_digit(value[1], value[0], 1'b0);
    for (int i = 1; i < 8; i++) begin
      digits[i] = booth_digit(value[2*i+1], value[2*i], value[2*i-1]);
    end
    return digits;
  endfunction

  logic [3:0][31:0]          window;
  logic [31:0]               ref_word;
  digit_t [3:0][3:0][7:0]    ref_digits;     // lag, product, digit

  assign ref_word = flags[3].ref_half ? ref_read_data[63:32] : ref_read_data[31:0];

  always_ff @(posedge gated_clk) begin
    window[3] <= flags[3].obs_half ? obs_read_data[63:32] : obs_read_data[31:0];
    window[2] <= window[3];
    window[1] <= window[2];
    window[0] <= window[1];
    for (int j = 0; j < 4; j++) begin
      ref_digits[j][0] <= booth_digits(ref_word[15:0]);
      ref_digits[j][1] <= booth_digits(ref_word[31:16]);
      ref_digits[j][2] <= booth_digits(ref_word[15:0]);
      ref_digits[j][3] <= booth_digits(ref_word[31:16]);
    end
  end

  // PRODUCTS
  // A 16x16 product is split at the reference's Booth digits 0..3 and 4..7
  // into two 16x8 products, which the next stage adds with a shift of 8.
  function automatic logic [23:0] product_part(input logic [15:0] sample, input digit_t [3:0] digits);
    logic [16:0] magnitude;
    logic [16:0] row;
    logic [23:0] total;
    total = '0;
    for (int k = 0; k < 4; k++) begin
      magnitude = digits[k].one ? {sample[15], sample} : (digits[k].two ? {sample, 1'b0} : 17'd0);
      row       = magnitude ^ {17{digits[k].neg}};
      total     = total + ({{7{row[16]}}, row} << (2 * k)) + (24'(digits[k].neg) << (2 * k));
    end
    return total;
  endfunction

  function automatic logic [32:0] widen(input logic [23:0] value);
    return {{9{value[23]}}, value};
  endfunction

  function automatic logic [32:0] widen_high(input logic [23:0] value);
    return {value[23], value, 8'd0};
  endfunction

  logic [3:0][7:0][23:0] partial;
  logic [3:0][32:0]      product_re;
  logic [3:0][32:0]      product_im;

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 4; j++) begin
      partial[j][0] <= product_part(window[j][15:0],  ref_digits[j][0][7:4]);
      partial[j][1] <= product_part(window[j][15:0],  ref_digits[j][0][3:0]);
      partial[j][2] <= product_part(window[j][31:16], ref_digits[j][1][7:4]);
      partial[j][3] <= product_part(window[j][31:16], ref_digits[j][1][3:0]);
      partial[j][4] <= product_part(window[j][31:16], ref_digits[j][2][7:4]);
      partial[j][5] <= product_part(window[j][31:16], ref_digits[j][2][3:0]);
      partial[j][6] <= product_part(window[j][15:0],  ref_digits[j][3][7:4]);
      partial[j][7] <= product_part(window[j][15:0],  ref_digits[j][3][3:0]);
    end
  end

  // obs * conj(ref): Re = oI rI + oQ rQ, Im = oQ rI - oI rQ
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 4; j++) begin
      product_re[j] <= widen_high(partial[j][0]) + widen(partial[j][1]) + widen_high(partial[j][2]) + widen(partial[j][3]);
      product_im[j] <= widen_high(partial[j][4]) + widen(partial[j][5]) - widen_high(partial[j][6]) - widen(partial[j][7]);
    end
  end

  // ACCUMULATORS
  // 42 bits as two 21-bit halves. The low half's carry is added into the high
  // half one cycle later, and the last pending carry when the lag is read out.
  logic [3:0][1:0][20:0] sum_low;
  logic [3:0][1:0][20:0] sum_high;
  logic [3:0][1:0]       sum_carry;
  logic [3:0][1:0][32:0] addend;
  logic [3:0][1:0][21:0] low_total;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      addend[j][0] = product_re[j];
      addend[j][1] = product_im[j];
      for (int c = 0; c < 2; c++) begin
        low_total[j][c] = {1'b0, sum_low[j][c]} + {1'b0, addend[j][c][20:0]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < 2; c++) begin
        if (flags[MAC_STAGE].mac) begin
          if (flags[MAC_STAGE].first) begin
            sum_low[j][c]   <= addend[j][c][20:0];
            sum_carry[j][c] <= 1'b0;
            sum_high[j][c]  <= {{9{addend[j][c][32]}}, addend[j][c][32:21]};
          end else begin
            sum_low[j][c]   <= low_total[j][c][20:0];
            sum_carry[j][c] <= low_total[j][c][21];
            sum_high[j][c]  <= sum_high[j][c] + {{9{addend[j][c][32]}}, addend[j][c][32:21]} + 21'(sum_carry[j][c]);
          end
        end
      end
    end
  end

  // LAG STORE WRITES, FOUR AFTER EACH PASS
  logic       pass_end;
  logic       writing;
  logic [1:0] write_lag;
  logic [1:0] write_pass;
  logic [1:0] lag_select;
  logic       write_now;
  logic [1:0][20:0] result_high;
  logic [1:0][10:0] result_low;

  assign pass_end   = flags[MAC_STAGE+1].mac & flags[MAC_STAGE+1].last;
  assign lag_select = pass_end ? 2'd0 : write_lag;
  assign write_now  = pass_end | writing;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      result_high[c] = sum_high[lag_select][c] + 21'(sum_carry[lag_select][c]);
      result_low[c]  = sum_low[lag_select][c][20:10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      writing    <= 1'b0;
      write_lag  <= '0;
      write_pass <= '0;
      lag_write  <= 1'b0;
      lag_addr   <= '0;
      done       <= 1'b0;
    end else begin
      lag_write <= write_now;
      done      <= 1'b0;
      if (pass_end) begin
        writing    <= 1'b1;
        write_lag  <= 2'd1;
        write_pass <= flags[MAC_STAGE+1].pass;
        lag_addr   <= {chain, flags[MAC_STAGE+1].pass, 2'd0};
      end else if (writing) begin
        write_lag <= write_lag + 2'd1;
        lag_addr  <= {chain, write_pass, write_lag};
        if (write_lag == 2'd3) begin
          writing <= 1'b0;
          done    <= write_pass == 2'(PASSES - 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      lag_data <= {result_high[1], result_low[1], result_high[0], result_low[0]};
    end
  end

  // BUSY AND CYCLE COUNT
  logic [31:0] cycle_count;

  always_comb begin
    busy = issuing | issue_flags.active | writing;
    for (int i = 0; i <= MAC_STAGE + 1; i++) begin
      busy = busy | flags[i].active;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      cycles      <= '0;
    end else begin
      if (start && !busy) begin
        cycle_count <= 32'd1;
      end else if (busy) begin
        cycle_count <= cycle_count + 32'd1;
      end
      if (writing && write_lag == 2'd3 && write_pass == 2'(PASSES - 1) && !abort) begin
        cycles <= cycle_count + 32'd1;
      end
    end
  end

endmodule
