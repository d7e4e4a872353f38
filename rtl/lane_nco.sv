// Phase accumulators of the four chains and the cosine and sine of each output's angle.
module lane_nco
  import txcal_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [1:0]                              chain,    // chain of this cycle's output
  input  logic [CHAINS_PER_LANE-1:0][PHASE_W-1:0] phase,    // active phase offsets
  input  logic [CHAINS_PER_LANE-1:0][FREQ_W-1:0]  freq,     // active frequency words
  output logic [3:0][7:0][2:0]                    digit,    // seven cycles later, for the rotator's products
  output logic [3:0]                              digit_top
);

  logic [CHAINS_PER_LANE-1:0][FREQ_W-1:0] accumulator;
  logic [15:0]             accumulator_high;
  logic [15:0]             angle;   // T[31:16]
  logic [11:0]             angle_n1;
  logic [11:0]             angle_n2;
  logic [1:0]              quadrant_n3;
  logic [1:0]              quadrant_n4;
  logic [15:0]             table_sine;
  logic [15:0]             table_cosine;
  logic [1:0]              quadrant_n5;
  logic [15:0]             cosine_magnitude_n5;
  logic [15:0]             sine_magnitude_n5;
  logic signed [16:0]      cosine_n6;
  logic signed [16:0]      sine_n6;
  logic signed [3:0][16:0] product_angle;   // in the rotator's product order

  // Radix-4 Booth digit {negative, double, single} from the bits {b[2k+1], b[2k], b[2k-1]}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic single;
    logic double;
    logic negative;
    single   = bits[1] ^ bits[0];
    double   = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    negative = bits[2] & !(bits[1] & bits[0]);
    return {negative, double, single};
  endfunction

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

  // Signs: cosine is negative in quadrants 1 and 2, sine in 2 and 3
  always_ff @(posedge clk) begin
    if (quadrant_n5[1] ^ quadrant_n5[0]) begin
      cosine_n6 <= -17'(cosine_magnitude_n5);
    end else begin
      cosine_n6 <= 17'(cosine_magnitude_n5);
    end

    if (quadrant_n5[1]) begin
      sine_n6 <= -17'(sine_magnitude_n5);
    end else begin
      sine_n6 <= 17'(sine_magnitude_n5);
    end
  end

  // BOOTH DIGITS, ONE SET FOR EACH PRODUCT
  // The rotator multiplies I cos, Q sin, I sin and Q cos. Each angle lies within +-32768, so its
  // ninth digit is 0 or +1 and needs only the single bit.
  assign product_angle = {cosine_n6, sine_n6, sine_n6, cosine_n6};

  always_ff @(posedge clk) begin
    for (int product = 0; product < 4; product++) begin
      for (int k = 0; k < 8; k++) begin
        digit[product][k] <= booth_digit({product_angle[product][2*k+1], product_angle[product][2*k],
                                          (k == 0) ? 1'b0 : product_angle[product][2*k-1]});
      end
      digit_top[product] <= product_angle[product][16] ^ product_angle[product][15];
    end
  end

endmodule
