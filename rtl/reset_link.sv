// One side of a crossing's reset handshake, so that each side's reset of the crossing lasts until the other side has seen it.
module reset_link #(
  parameter int STAGES = 1                // registers after the synchronizer of the other side's request
) (
  input  logic clk,
  input  logic rst_n,                     // own domain's reset, synchronized
  input  logic peer_request_in,           // from the other side
  input  logic peer_acknowledge_in,       // from the other side
  output logic request,                   // to the other side
  output logic acknowledge,               // to the other side
  output logic peer_reset,                // other side's request, seen here
  output logic clear,                     // clear this side's crossing registers
  output logic run,                       // this side's crossing registers run
  output logic up                         // own reset seen by both sides
);

  // OTHER SIDE'S REQUEST
  // Not seen while this domain is in reset, so the crossing restarts only
  // once both domains are out of reset.
  logic              peer_request_sync;
  logic [STAGES-1:0] request_line;

  cdc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (peer_request_in),
    .sync_out (peer_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_line <= '0;
    end else begin
      request_line <= STAGES'({request_line, peer_request_sync});
    end
  end

  assign peer_reset = request_line[STAGES-1];

  // OTHER SIDE'S ACKNOWLEDGE
  logic peer_acknowledge_seen;

  cdc_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (peer_acknowledge_in),
    .sync_out (peer_acknowledge_seen)
  );

  // OWN REQUEST
  // A request is raised only while no acknowledge is seen, so every
  // acknowledge answers the request that is up. A reset during the release
  // is kept and raises the request once the old acknowledge has fallen.
  logic again;

  always_ff @(posedge clk) begin
    if (!peer_acknowledge_seen) begin
      request <= request | !rst_n | again;
      again   <= 1'b0;
    end else begin
      request <= request & !rst_n;
      again   <= !request & (again | !rst_n);
    end
  end

  // OWN ACKNOWLEDGE, TAKEN WITH THE CLEAR
  always_ff @(posedge clk) begin
    acknowledge <= peer_reset;
  end

  // CROSSING STATE
  // Cleared only while the other side is held, frozen while the own request
  // waits for its acknowledge, and running otherwise. A kept reset freezes it
  // too, or the crossing would run for the one cycle before its request rises
  // and send an access that the new handshake then clears.
  assign clear = peer_reset | peer_acknowledge_seen;
  assign run   = rst_n & !request & !again & !clear;

  always_ff @(posedge clk) begin
    up <= rst_n & !request & !again & !peer_acknowledge_seen;
  end

endmodule
