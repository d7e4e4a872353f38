// Complex phase rotator with rounding and saturation to 16 bits.
module lane_rotator (
  input  logic                    clk,
  input  logic [3:0][2:0][15:0]   sample,      // operand of each product, one copy for each piece
  input  logic [3:0][7:0][2:0]    angle_digit, // radix-4 digits 0 to 7 of each product's cosine or sine
  input  logic [3:0]              angle_top,   // digit 8, which is 0 or +1
  output logic [31:0]             rotated      // from the second cycle's registers, for the output register
);

  // Products, in this order: I cos, Q sin, I sin, Q cos
  logic [3:0][8:0][16:0] row;

  logic signed [21:0] top_r1 [4];
  logic signed [21:0] middle_r1 [4];
  logic signed [21:0] low_r1 [4];
  logic [1:0]         negative_r1 [4];
  logic signed [32:0] product_r2 [4];

  logic signed [33:0] i_sum;
  logic signed [33:0] q_sum;
  logic signed [33:0] i_round;
  logic signed [33:0] q_round;

  // BOOTH ROWS
  // Digit d of a product is taken against the copy of piece d / 3. A row is inverted when its digit
  // is negative, and the one that completes it is added with the next row.
  for (genvar k = 0; k < 4; k++) begin : g_product
    for (genvar d = 0; d < 8; d++) begin : g_digit
      logic [15:0] operand;
      logic [16:0] once;
      logic [16:0] twice;

      assign operand  = sample[k][d/3];
      assign once     = angle_digit[k][d][0] ? {operand[15], operand} : 17'd0;
      assign twice    = angle_digit[k][d][1] ? {operand, 1'b0} : 17'd0;
      assign row[k][d] = (once | twice) ^ {17{angle_digit[k][d][2]}};
    end
    assign row[k][8] = angle_top[k] ? {sample[k][2][15], sample[k][2]} : 17'd0;
  end

  // Three digits to a piece, weighted 1, 2^6 and 2^12. The one of a piece's last digit is carried
  // to the next cycle, where the next piece has a free bit at its weight.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      low_r1[k]      <= 22'(signed'(row[k][0])) + ((22'(signed'(row[k][1])) <<< 2) | 22'(angle_digit[k][0][2]))
                      + ((22'(signed'(row[k][2])) <<< 4) | 22'({angle_digit[k][1][2], 2'b00}));
      middle_r1[k]   <= 22'(signed'(row[k][3])) + ((22'(signed'(row[k][4])) <<< 2) | 22'(angle_digit[k][3][2]))
                      + ((22'(signed'(row[k][5])) <<< 4) | 22'({angle_digit[k][4][2], 2'b00}));
      top_r1[k]      <= 22'(signed'(row[k][6])) + ((22'(signed'(row[k][7])) <<< 2) | 22'(angle_digit[k][6][2]))
                      + ((22'(signed'(row[k][8])) <<< 4) | 22'({angle_digit[k][7][2], 2'b00}));
      negative_r1[k] <= {angle_digit[k][5][2], angle_digit[k][2][2]};
    end
  end

  // Whole products
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product_r2[k] <= ((33'(top_r1[k]) <<< 12) | 33'({negative_r1[k][1], 10'd0}))
                     + ((33'(middle_r1[k]) <<< 6) | 33'({negative_r1[k][0], 4'd0}))
                     + 33'(low_r1[k]);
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
