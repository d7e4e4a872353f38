// Phase accumulators of the four chains and the cosine and sine of each output's angle.
module lane_nco
  import txcal_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [1:0]                              chain,    // chain of this cycle's output
  input  logic [CHAINS_PER_LANE-1:0][PHASE_W-1:0] phase,    // active phase offsets
  input  logic [CHAINS_PER_LANE-1:0][FREQ_W-1:0]  freq,     // active frequency words
  output logic signed [1:0][16:0]                 cosine,   // six cycles later, in two equal copies
  output logic signed [1:0][16:0]                 sine
);

  logic [CHAINS_PER_LANE-1:0][FREQ_W-1:0] accumulator;
  logic [15:0] accumulator_high;
  logic [15:0] angle;   // T[31:16]
  logic [11:0] angle_n1;
  logic [11:0] angle_n2;
  logic [1:0]  quadrant_n3;
  logic [1:0]  quadrant_n4;
  logic [15:0] table_sine;
  logic [15:0] table_cosine;
  logic [1:0]  quadrant_n5;
  logic [15:0] cosine_magnitude_n5;
  logic [15:0] sine_magnitude_n5;

  // ANGLE
  // The phase offset lands on bits 31:16, so the low half of T is the accumulator's and carries nothing
  assign accumulator_high = accumulator[chain][31:16];
  assign angle = accumulator_high + phase[chain];

  // The accumulator advances after the output, so this output sees the sum of the words before it.
  // Each chain has its own adder to keep the chain select off the carry path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      for (int index = 0; index < CHAINS_PER_LANE; index++) begin
        if (chain == 2'(index)) begin
          accumulator[index] <= accumulator[index] + freq[index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    angle_n1    <= angle[15:4];
    angle_n2    <= angle_n1;
    quadrant_n3 <= angle_n2[11:10];
    quadrant_n4 <= quadrant_n3;
  end

  // QUARTER-WAVE TABLE, TWO CYCLES
  lane_sine_rom u_rom (
    .clk    (clk),
    .index  (angle_n2[9:0]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  // Odd quadrants swap the two table values
  always_ff @(posedge clk) begin
    quadrant_n5 <= quadrant_n4;
    if (quadrant_n4[0]) begin
      cosine_magnitude_n5 <= table_sine;
      sine_magnitude_n5   <= table_cosine;
    end else begin
      cosine_magnitude_n5 <= table_cosine;
      sine_magnitude_n5   <= table_sine;
    end
  end

  // Signs: cosine is negative in quadrants 1 and 2, sine in 2 and 3. Two copies of each share the
  // load of the rotator's products.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      if (quadrant_n5[1] ^ quadrant_n5[0]) begin
        cosine[copy] <= -17'(cosine_magnitude_n5);
      end else begin
        cosine[copy] <= 17'(cosine_magnitude_n5);
      end

      if (quadrant_n5[1]) begin
        sine[copy] <= -17'(sine_magnitude_n5);
      end else begin
        sine[copy] <= 17'(sine_magnitude_n5);
      end
    end
  end

endmodule
