// Lag results of all chains in two 256x64 SRAMs, written by the correlator and read by the error detector and APB.
module lag_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        link_rst_n,      // APB crossing reset, core side

  // CORRELATOR WRITE PORT, ALWAYS SERVED FIRST
  input  logic        write,
  input  logic [8:0]  write_addr,      // chain * 16 + lag
  input  logic [63:0] write_data,      // {Im, Re}

  // ERROR DETECTOR READ PORT
  input  logic        err_read,
  input  logic [8:0]  err_addr,
  output logic        err_valid,
  output logic [63:0] err_data,

  // APB READ PORT
  input  logic        apb_read,
  input  logic [9:0]  apb_addr,        // {chain, lag, Im}
  output logic        apb_valid,
  output logic [31:0] apb_data
);

  // WRITE STAGE
  // The correlator is far from these macros, so its write is registered once
  // on the way. A read may not go ahead of a write that has reached this
  // port, so both the arriving and the staged write hold reads back.
  logic        staged_write;
  logic [8:0]  staged_addr;
  logic [63:0] staged_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_write <= 1'b0;
    end else begin
      staged_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    staged_addr <= write_addr;
    staged_data <= write_data;
  end

  // PENDING READS
  logic       err_pending;
  logic [8:0] err_addr_held;
  logic       apb_pending;
  logic [9:0] apb_addr_held;
  logic       read_free;
  logic       issue_err;
  logic       issue_apb;

  assign read_free = ~write & ~staged_write;
  assign issue_err = read_free & err_pending;
  assign issue_apb = read_free & ~err_pending & apb_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_pending   <= 1'b0;
      err_addr_held <= '0;
    end else begin
      if (err_read) begin
        err_pending   <= 1'b1;
        err_addr_held <= err_addr;
      end else if (issue_err) begin
        err_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      apb_pending   <= 1'b0;
      apb_addr_held <= '0;
    end else begin
      if (apb_read) begin
        apb_pending   <= 1'b1;
        apb_addr_held <= apb_addr;
      end else if (issue_apb) begin
        apb_pending <= 1'b0;
      end
    end
  end

  // SRAM PINS
  logic [1:0]  pin_ce;
  logic        pin_we;
  logic [7:0]  pin_addr;
  logic [63:0] pin_wdata;
  logic [8:0]  word;

  always_comb begin
    if (staged_write) begin
      word = staged_addr;
    end else if (err_pending) begin
      word = err_addr_held;
    end else begin
      word = apb_addr_held[9:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ce   <= '0;
      pin_we   <= 1'b0;
      pin_addr <= '0;
    end else begin
      pin_ce[0] <= (staged_write | issue_err | issue_apb) & ~word[8];
      pin_ce[1] <= (staged_write | issue_err | issue_apb) & word[8];
      pin_we    <= staged_write;
      pin_addr  <= word[7:0];
    end
  end

  always_ff @(posedge clk) begin
    pin_wdata <= staged_data;
  end

  // SRAMS, MACRO m HOLDS CHAINS 16m .. 16m+15
  logic [1:0][63:0] macro_rdata;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_256x64 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .ce    (pin_ce[m]),
      .we    (pin_we),
      .addr  (pin_addr),
      .wdata (pin_wdata),
      .rdata (macro_rdata[m])
    );
  end

  // READ RETURN, ALIGNED WITH THE WRAPPER'S READ REGISTER
  logic [2:0] track_err;
  logic [2:0] track_apb;
  logic [2:0] track_macro;
  logic [2:0] track_half;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_err <= '0;
      track_apb <= '0;
    end else begin
      track_err <= {track_err[1:0], issue_err};
      track_apb <= {track_apb[1:0], issue_apb};
    end
  end

  always_ff @(posedge clk) begin
    track_macro <= {track_macro[1:0], word[8]};
    track_half  <= {track_half[1:0], apb_addr_held[0]};
  end

  assign read_word = macro_rdata[track_macro[2]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      apb_valid <= 1'b0;
    end else begin
      err_valid <= track_err[2];
      apb_valid <= track_apb[2] & link_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (track_err[2]) begin
      err_data <= read_word;
    end
    if (track_apb[2]) begin
      apb_data <= track_half[2] ? read_word[63:32] : read_word[31:0];
    end
  end

endmodule
