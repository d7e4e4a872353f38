// Complex phase rotator with rounding and saturation to 16 bits.
module lane_rotator (
  input  logic                    clk,
  input  logic [1:0][31:0]        sample,   // I in 15:0, Q in 31:16; copy 0 for the cosine, 1 for the sine
  input  logic signed [1:0][16:0] cosine,   // same cycle as the sample, copy 0 for I and 1 for Q
  input  logic signed [1:0][16:0] sine,
  output logic [31:0]             rotated   // from the second cycle's registers, for the output register
);

  // Operands of the four products: I cos, Q sin, I sin, Q cos
  logic signed [15:0] sample_operand [4];
  logic signed [16:0] angle_operand [4];

  logic signed [20:0] top_r1 [4];
  logic signed [21:0] middle_r1 [4];
  logic signed [21:0] low_r1 [4];
  logic signed [32:0] product_r2 [4];

  logic signed [33:0] i_sum;
  logic signed [33:0] q_sum;
  logic signed [33:0] i_round;
  logic signed [33:0] q_round;

  assign sample_operand[0] = sample[0][15:0];
  assign sample_operand[1] = sample[1][31:16];
  assign sample_operand[2] = sample[1][15:0];
  assign sample_operand[3] = sample[0][31:16];
  assign angle_operand[0]  = cosine[0];
  assign angle_operand[1]  = sine[1];
  assign angle_operand[2]  = sine[0];
  assign angle_operand[3]  = cosine[1];

  // Partial products on a signed top piece and two unsigned six-bit pieces of the cosine or sine
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      top_r1[k]    <= 21'(sample_operand[k]) * 21'(signed'(angle_operand[k][16:12]));
      middle_r1[k] <= 22'(sample_operand[k]) * 22'({1'b0, angle_operand[k][11:6]});
      low_r1[k]    <= 22'(sample_operand[k]) * 22'({1'b0, angle_operand[k][5:0]});
    end
  end

  // Whole products
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product_r2[k] <= (33'(top_r1[k]) <<< 12) + (33'(middle_r1[k]) <<< 6) + 33'(low_r1[k]);
    end
  end

  // Sum, rounding and saturation
  // This step has no register of its own: the lane's output register takes it, which keeps the
  // partition within its latency.
  assign i_sum   = 34'(product_r2[0]) - 34'(product_r2[1]) + 34'sd16384;
  assign q_sum   = 34'(product_r2[2]) + 34'(product_r2[3]) + 34'sd16384;
  assign i_round = i_sum >>> 15;
  assign q_round = q_sum >>> 15;

  always_comb begin
    if (i_round > 34'sd32767) begin
      rotated[15:0] = 16'h7FFF;
    end else if (i_round < -34'sd32768) begin
      rotated[15:0] = 16'h8000;
    end else begin
      rotated[15:0] = i_round[15:0];
    end

    if (q_round > 34'sd32767) begin
      rotated[31:16] = 16'h7FFF;
    end else if (q_round < -34'sd32768) begin
      rotated[31:16] = 16'h8000;
    end else begin
      rotated[31:16] = q_round[15:0];
    end
  end

endmodule
