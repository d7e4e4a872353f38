// Reference capture of one chain into a double buffer of 256x64 SRAMs, with its energy and time stamp.
module ref_capture
  import txcal_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // CONTROL
  input  logic        start,
  input  logic        start_buffer,
  input  logic        abort,
  output logic        done,           // pulse; the results below hold until the next start
  output logic [15:0] stamp,          // chain-sample count of the first sample
  output logic        all_valid,
  output logic [31:0] energy,         // sum of I^2 + Q^2 over the capture, >> 10

  // REFERENCE TAP
  input  logic [31:0] tap_sample,
  input  logic        tap_valid,
  input  logic        tap_hit,
  input  logic        tap_chain0,

  // CORRELATOR READ PORT
  input  logic        read_enable,
  input  logic        read_buffer,
  input  logic [8:0]  read_addr,
  output logic [63:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    FLUSH,
    ARM,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  wait_count;
  logic [9:0]  index;
  logic        buffer;
  logic [17:0] core_count;
  logic        take;
  logic        take_last;
  logic        busy;

  // FREE-RUNNING CHAIN-SAMPLE COUNT
  // Bits 17:2 step once every four core cycles, so one sample index of a lane
  // gets one count when it is latched at the lane's chain 0 slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_count <= '0;
    end else begin
      core_count <= core_count + 18'd1;
    end
  end

  // SEQUENCE
  assign take      = tap_hit & ((state == RUN) | ((state == ARM) & tap_chain0));
  assign take_last = take & (index == 10'(CAPTURE_LEN - 1));
  assign busy      = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      index      <= '0;
      buffer     <= 1'b0;
      done       <= 1'b0;
      stamp      <= '0;
      all_valid  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state      <= FLUSH;
              wait_count <= 3'd2;
              buffer     <= start_buffer;
              index      <= '0;
              all_valid  <= 1'b1;
            end
          end
          FLUSH: begin
            wait_count <= wait_count - 3'd1;
            if (wait_count == 3'd0) begin
              state <= ARM;
            end
          end
          ARM: begin
            if (tap_chain0) begin
              state <= RUN;
              stamp <= core_count[17:2];
            end
          end
          RUN: begin
            if (take_last) begin
              state      <= DRAIN;
              wait_count <= 3'd5;
            end
          end
          DRAIN: begin
            wait_count <= wait_count - 3'd1;
            if (wait_count == 3'd0) begin
              state <= IDLE;
              done  <= 1'b1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
        if (take) begin
          index     <= index + 10'd1;
          all_valid <= all_valid & tap_valid;
        end
      end
    end
  end

  // DATAPATH CLOCK
  logic gated_clk;

  clk_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ENERGY
  // One squarer is shared by I and Q. The 16x16 square is built from four
  // 16x4 products, joined in pairs into two 16x8 products and then into the
  // square, and the 42-bit sum is kept as two 21-bit halves whose carry is
  // added one cycle later.
  logic signed [15:0] square_in;
  logic signed [15:0] q_hold;
  logic               square_in_valid;
  logic               q_pending;
  logic signed [19:0] quarter_3;
  logic signed [20:0] quarter_2;
  logic signed [20:0] quarter_1;
  logic signed [20:0] quarter_0;
  logic               quarter_valid;
  logic signed [23:0] product_high;
  logic signed [24:0] product_low;
  logic               product_valid;
  logic [31:0]        square;
  logic               square_valid;
  logic [20:0]        sum_low;
  logic [20:0]        sum_high;
  logic               sum_carry;
  logic [41:0]        addend;
  logic [21:0]        low_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_in_valid <= 1'b0;
      q_pending       <= 1'b0;
      quarter_valid   <= 1'b0;
      product_valid   <= 1'b0;
      square_valid    <= 1'b0;
    end else begin
      square_in_valid <= take | q_pending;
      q_pending       <= take;
      quarter_valid   <= square_in_valid;
      product_valid   <= quarter_valid;
      square_valid    <= product_valid;
    end
  end

  assign addend    = square_valid ? {10'd0, square} : 42'd0;
  assign low_total = {1'b0, sum_low} + {1'b0, addend[20:0]};

  always_ff @(posedge gated_clk) begin
    if (take) begin
      square_in <= tap_sample[15:0];
      q_hold    <= tap_sample[31:16];
    end else begin
      square_in <= q_hold;
    end
    quarter_3    <= square_in * $signed(square_in[15:12]);
    quarter_2    <= square_in * $signed({1'b0, square_in[11:8]});
    quarter_1    <= square_in * $signed({1'b0, square_in[7:4]});
    quarter_0    <= square_in * $signed({1'b0, square_in[3:0]});
    product_high <= {quarter_3, 4'd0} + {{3{quarter_2[20]}}, quarter_2};
    product_low  <= {quarter_1, 4'd0} + {{4{quarter_0[20]}}, quarter_0};
    square       <= {product_high, 8'd0} + {{7{product_low[24]}}, product_low};
    if (state == FLUSH) begin
      sum_low   <= '0;
      sum_high  <= '0;
      sum_carry <= 1'b0;
    end else begin
      sum_low   <= low_total[20:0];
      sum_carry <= low_total[21];
      sum_high  <= sum_high + addend[41:21] + 21'(sum_carry);
    end
  end

  assign energy = {sum_high, sum_low[20:10]};

  // SRAM PINS
  // Capture writes one word of two samples every eight cycles into its own
  // buffer, while the correlator may read the other buffer. The write is
  // registered once before the pin registers, which stand at the macros,
  // away from the sequence logic.
  logic        write_now;
  logic [8:0]  write_word;
  logic [31:0] even_sample;
  logic        staged_write;
  logic        staged_buffer;
  logic [8:0]  staged_word;
  logic [63:0] staged_data;
  logic [1:0][7:0]  pin_addr;
  logic [1:0][1:0]  pin_ce;
  logic [1:0][1:0]  pin_we;
  logic [63:0]      pin_wdata;

  assign write_now  = take & index[0];
  assign write_word = index[9:1];

  always_ff @(posedge gated_clk) begin
    if (take && !index[0]) begin
      even_sample <= tap_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_write <= 1'b0;
    end else begin
      staged_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      staged_buffer <= buffer;
      staged_word   <= write_word;
      staged_data   <= {tap_sample, even_sample};
    end
  end

  always_ff @(posedge clk) begin
    if (staged_write) begin
      pin_wdata <= staged_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ce   <= '0;
      pin_we   <= '0;
      pin_addr <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (staged_write && staged_buffer == b[0]) begin
          pin_addr[b] <= staged_word[7:0];
          for (int m = 0; m < 2; m++) begin
            pin_ce[b][m] <= staged_word[8] == m[0];
            pin_we[b][m] <= staged_word[8] == m[0];
          end
        end else begin
          pin_addr[b] <= read_addr[7:0];
          for (int m = 0; m < 2; m++) begin
            pin_ce[b][m] <= read_enable & (read_buffer == b[0]) & (read_addr[8] == m[0]);
            pin_we[b][m] <= 1'b0;
          end
        end
      end
    end
  end

  // SRAMS, BUFFER b MACRO m HOLDS WORDS 256m .. 256m+255
  logic [1:0][1:0][63:0] macro_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar m = 0; m < 2; m++) begin : g_macro
      sram_256x64 u_sram (
        .clk         (clk),
        .test_enable (test_enable),
        .ce    (pin_ce[b][m]),
        .we    (pin_we[b][m]),
        .addr  (pin_addr[b]),
        .wdata (pin_wdata),
        .rdata (macro_rdata[b][m])
      );
    end
  end

  // READ SELECT, ALIGNED WITH THE WRAPPER'S READ REGISTER
  logic [2:0][1:0] read_select;

  always_ff @(posedge clk) begin
    read_select[0] <= {read_buffer, read_addr[8]};
    read_select[1] <= read_select[0];
    read_select[2] <= read_select[1];
  end

  always_ff @(posedge clk) begin
    read_data <= macro_rdata[read_select[2][1]][read_select[2][0]];
  end

endmodule
