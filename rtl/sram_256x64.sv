// Single-port 256x64 SRAM with its read data registered beside the macro.
module sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        macro_clk;
  logic        read_done;
  logic        rdata_clk;

  // CLOCK GATES
  // The macro draws its clock energy on every edge, whatever its enable, so it is clocked only in
  // the cycles that access it. Its read data holds between reads, and the register beside it loads
  // only in the cycle after a read.
  clk_gate u_macro_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  always_ff @(posedge clk) begin
    read_done <= ce & ~we;
  end

  clk_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= macro_rdata;
  end

endmodule
