// Lane output registers, forwarded clock divider and training pattern.
module lane_tx
  import txcal_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] sample,
  input  logic        slot,
  input  logic [1:0]  chain,
  input  logic        train,
  output logic [31:0] tx_data,
  output logic        tx_slot,
  output logic        tx_clk
);

  logic        running;
  logic        marker_seen;   // a marker reached the output since alignment
  logic        first;
  logic        sending;
  logic [14:0] prbs;
  logic [14:0] prbs_next;
  logic [31:0] prbs_word;

  // The lane starts on a rising edge with the first chain 0 output at or after the first marker
  // of any chain. Chain 0 may be muted, so its own marker may never come. Markers of the other
  // chains before the start are not sent, so that the clock never starts on another chain.
  assign first   = (slot | marker_seen) & (chain == 2'd0);
  assign sending = running | first;

  // PRBS-15, 32 bits a word, most significant bit first
  always_comb begin
    prbs_next = prbs;
    for (int position = 31; position >= 0; position--) begin
      prbs_word[position] = prbs_next[14] ^ prbs_next[13];
      prbs_next = {prbs_next[13:0], prbs_word[position]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !train) begin
      prbs <= '1;
    end else if (sending && chain != 2'd0) begin
      prbs <= prbs_next;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      marker_seen <= 1'b0;
      tx_clk      <= 1'b0;
      tx_data     <= '0;
      tx_slot     <= 1'b0;
    end else begin
      running     <= sending;
      if (slot) begin
        marker_seen <= 1'b1;
      end
      tx_clk      <= running ? !tx_clk : first;

      if (!sending) begin
        tx_data <= '0;
        tx_slot <= 1'b0;
      end else if (train) begin
        tx_data <= (chain == 2'd0) ? TRAIN_WORD : prbs_word;
        tx_slot <= (chain == 2'd0);
      end else begin
        tx_data <= sample;
        tx_slot <= slot;
      end
    end
  end

endmodule
