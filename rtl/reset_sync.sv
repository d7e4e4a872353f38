// Reset synchronizer: asserts at once, releases two clock edges after the input.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Test mode holds the reset released, so scan shift is not cut by it
  assign sync_rst_n = held | test_mode;

endmodule
