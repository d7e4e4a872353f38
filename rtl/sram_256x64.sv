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

  // CLOCK GATES
  // The macro draws its clock energy on every edge, whatever its enable, so it is clocked only in
  // the cycles that access it. The read data register stays on the free clock: in the lag store
  // it is a port register of the APB read path, and behind a gate it was clocked 37 ps late.
  clk_gate u_macro_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
