// Two-clock 128x64 register file, whole-word writes, read data registered beside the macro.
module regfile_128x64 (
  input  logic        test_enable,
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        macro_wclk;
  logic        macro_rclk;

  // CLOCK GATES
  // The macro draws its clock energy on every edge of each port, whatever the port's enable, so
  // each port is clocked only in the cycles that use it.
  clk_gate u_write_gate (
    .clk         (wclk),
    .enable      (wen),
    .test_enable (test_enable),
    .gated_clk   (macro_wclk)
  );

  clk_gate u_read_gate (
    .clk         (rclk),
    .enable      (ren),
    .test_enable (test_enable),
    .gated_clk   (macro_rclk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (macro_wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata)
  );

  always_ff @(posedge rclk) begin
    rdata <= macro_rdata;
  end

endmodule
