// Sample input registers, transport to the channel partitions and the reference tap.
module smp_in
  import txcal_pkg::*;
(
  input  logic                   clk,
  input  logic [CHANS-1:0]       lane_rst_n,     // copies of the core reset, one per partition
  input  logic                   tap_rst_n,

  // SOUTH PINS
  input  logic [LANES-1:0][31:0] smp_data,
  input  logic [LANES-1:0]       smp_valid,
  input  logic [LANES-1:0]       smp_slot,

  // PARTITION PORTS
  output logic [LANES-1:0][31:0] lane_data,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0]       lane_slot,

  // LANE STATE
  output logic [LANES-1:0]       lane_aligned,
  output logic [CHAINS-1:0]      chain_valid,    // last sample of the chain had valid high

  // REFERENCE TAP
  input  logic [4:0]             tap_chain,
  output logic [31:0]            tap_sample,     // zero when not valid
  output logic                   tap_valid,
  output logic                   tap_hit,        // sample of tap_chain
  output logic                   tap_chain0      // chain 0 slot of the lane of tap_chain
);

  logic [LANES-1:0][31:0] in_data;
  logic [LANES-1:0]       in_valid;
  logic [LANES-1:0]       in_slot;
  logic [LANES-1:0]       mark_valid;    // copies for the chain counters and the tap
  logic [LANES-1:0]       mark_slot;
  logic [LANES-1:0][1:0]  run_length;    // marked samples before this one, up to three
  logic [LANES-1:0]       after_third;   // previous sample was the third of a run
  logic [LANES-1:0]       fourth_now;
  logic [LANES-1:0][1:0]  chain_now;
  logic [LANES-1:0][1:0]  chain_next;

  // INPUT AND TRANSPORT REGISTERS
  // Valid and slot are taken twice at the pins, so that the transport
  // registers under the partition do not share a wire with the counters.
  always_ff @(posedge clk) begin
    in_data    <= smp_data;
    in_valid   <= smp_valid;
    in_slot    <= smp_slot;
    mark_valid <= smp_valid;
    mark_slot  <= smp_slot;
    lane_data  <= in_data;
    lane_valid <= in_valid;
    lane_slot  <= in_slot;
  end

  // CHAIN COUNTERS
  // The same count as in the lanes. The fourth sample of a marker run is chain 3 and aligns the lane.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fourth_now[l] = mark_valid[l] & mark_slot[l] & after_third[l];
      chain_now[l]  = fourth_now[l] ? 2'd3 : chain_next[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!lane_rst_n[l / LANES_PER_CHAN]) begin
        run_length[l]   <= 2'd0;
        after_third[l]  <= 1'b0;
        chain_next[l]   <= '0;
        lane_aligned[l] <= 1'b0;
        for (int c = 0; c < CHAINS_PER_LANE; c++) begin
          chain_valid[l * CHAINS_PER_LANE + c] <= 1'b0;
        end
      end else begin
        if (!(mark_valid[l] & mark_slot[l])) begin
          run_length[l] <= 2'd0;
        end else if (run_length[l] != 2'd3) begin
          run_length[l] <= run_length[l] + 2'd1;
        end
        after_third[l]  <= mark_valid[l] & mark_slot[l] & (run_length[l] == 2'd2);
        chain_next[l]   <= chain_now[l] + 2'd1;
        lane_aligned[l] <= lane_aligned[l] | fourth_now[l];
        chain_valid[l * CHAINS_PER_LANE + int'(chain_now[l])] <= mark_valid[l];
      end
    end
  end

  // REFERENCE TAP, LANE SELECT AT EACH PARTITION
  // Chain c is on lane c[4:2], which is lane c[2] of partition c[4:3].
  logic [CHANS-1:0][31:0] part_sample;
  logic [CHANS-1:0]       part_valid;
  logic [CHANS-1:0]       part_hit;
  logic [CHANS-1:0]       part_chain0;
  logic [CHANS-1:0][2:0]  tap_lane;

  always_comb begin
    for (int p = 0; p < CHANS; p++) begin
      tap_lane[p] = {2'(p), tap_chain[2]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < CHANS; p++) begin
      part_sample[p] <= mark_valid[tap_lane[p]] ? in_data[tap_lane[p]] : '0;
      part_valid[p]  <= mark_valid[tap_lane[p]];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < CHANS; p++) begin
      if (!lane_rst_n[p]) begin
        part_hit[p]    <= 1'b0;
        part_chain0[p] <= 1'b0;
      end else begin
        part_hit[p]    <= lane_aligned[tap_lane[p]] & (chain_now[tap_lane[p]] == tap_chain[1:0]);
        part_chain0[p] <= lane_aligned[tap_lane[p]] & (chain_now[tap_lane[p]] == 2'd0);
      end
    end
  end

  // REFERENCE TAP, PARTITION SELECT
  always_ff @(posedge clk) begin
    tap_sample <= part_sample[tap_chain[4:3]];
    tap_valid  <= part_valid[tap_chain[4:3]];
  end

  always_ff @(posedge clk) begin
    if (!tap_rst_n) begin
      tap_hit    <= 1'b0;
      tap_chain0 <= 1'b0;
    end else begin
      tap_hit    <= part_hit[tap_chain[4:3]];
      tap_chain0 <= part_chain0[tap_chain[4:3]];
    end
  end

endmodule
