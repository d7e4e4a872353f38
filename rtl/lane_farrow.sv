// Farrow fractional-delay interpolator on the I and Q rails of one lane.
module lane_farrow
  import txcal_pkg::*;
(
  input  logic                           clk,
  input  logic [FARROW_TAPS-1:0][31:0]   window,   // w[0..5], I in 15:0 and Q in 31:16
  input  logic signed [11:0]             v,        // mu - 2048, same cycle as the window
  input  logic signed [12:0]             v2,
  input  logic signed [10:0]             v3,
  output logic [1:0][5:0][15:0]          sample    // seven cycles after the window, six equal copies of I and of Q
);

  // BRANCH TERMS
  // Each coefficient C[b][i] as signed powers of two: +(k+1) stands for +2^k, -(k+1) for -2^k
  localparam int BRANCH_W = 30;
  localparam int TERMS    = 5;
  localparam int COEFFICIENT_TERMS [4][3][TERMS] = '{
    '{'{9, 3, 2, 0, 0},       '{-11, -8, 6, 3, 0},   '{13, 11, -8, -5, -2}},   // C0:  262, -1116,  4974
    '{'{-4, -2, -1, 0, 0},    '{7, 5, 4, 0, 0},      '{-11, -8, -7, -5, -3}},  // C1:  -11,    88, -1236
    '{'{-8, -2, -1, 0, 0},    '{10, 6, 5, -2, 0},    '{-10, 7, 4, 1, 0}},      // C2: -131,   558,  -439
    '{'{6, 4, 3, 0, 0},       '{-9, -7, -6, 0, 0},   '{10, 9, 7, 5, 0}}        // C3:   44,  -352,   848
  };

  function automatic int term_count(input logic [1:0] branch);
    int count;
    count = 0;
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < TERMS; k++) begin
        if (COEFFICIENT_TERMS[branch][i][k] != 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Row r of a branch is its r-th nonzero term, in table order
  function automatic int row_term(input logic [1:0] branch, input int row);
    int index;
    index = 0;
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < TERMS; k++) begin
        if (COEFFICIENT_TERMS[branch][i][k] != 0) begin
          if (index == row) begin
            return COEFFICIENT_TERMS[branch][i][k];
          end
          index++;
        end
      end
    end
    return 0;
  endfunction

  function automatic int row_pair(input logic [1:0] branch, input int row);
    int index;
    index = 0;
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < TERMS; k++) begin
        if (COEFFICIENT_TERMS[branch][i][k] != 0) begin
          if (index == row) begin
            return i;
          end
          index++;
        end
      end
    end
    return 0;
  endfunction

  function automatic int row_shift(input logic [1:0] branch, input int row);
    int term;
    term = row_term(branch, row);
    return (term < 0 ? -term : term) - 1;
  endfunction

  // A pre-added value x (s17) enters as the unsigned {~x[16], x[15:0]} less 2^16, and -x as
  // {x[16], ~x[15:0]} less 2^16 plus one, so that no row carries sign bits. The constants
  // gather in one row.
  function automatic logic [BRANCH_W-1:0] branch_constant(input logic [1:0] branch);
    logic [BRANCH_W-1:0] constant;
    constant = '0;
    for (int row = 0; row < term_count(branch); row++) begin
      constant = constant - (BRANCH_W'(1) << (16 + row_shift(branch, row)));
      if (row_term(branch, row) < 0) begin
        constant = constant + (BRANCH_W'(1) << row_shift(branch, row));
      end
    end
    return constant;
  endfunction

  // Rows left after each level of 3:2 compressors
  function automatic int level_rows(input int rows, input int level);
    int count;
    count = rows;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // RADIX-4 BOOTH DIGITS
  // A digit is {negative, double, single} from the bits {b[2k+1], b[2k], b[2k-1]}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic single;
    logic double;
    logic negative;
    single   = bits[1] ^ bits[0];
    double   = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    negative = bits[2] & !(bits[1] & bits[0]);
    return {negative, double, single};
  endfunction

  // One branch value times one digit, inverted when negative; the one to add goes in elsewhere
  function automatic logic [28:0] booth_row(input logic [27:0] x, input logic [2:0] digit);
    logic [28:0] once;
    logic [28:0] twice;
    once  = digit[0] ? {x[27], x} : 29'd0;
    twice = digit[1] ? {x, 1'b0} : 29'd0;
    return (once | twice) ^ {29{digit[2]}};
  endfunction

  // POWERS, RECODED AND DELAYED TO THE PRODUCT STAGE
  logic signed [11:0] v_f1;
  logic signed [12:0] v2_f1;
  logic signed [10:0] v3_f1;
  logic [5:0][2:0]    v_digit_f2;
  logic [5:0][2:0]    v2_digit_f2;
  logic               v2_top_f2;
  logic [5:0][2:0]    v3_digit_f2;

  always_ff @(posedge clk) begin
    v_f1  <= v;
    v2_f1 <= v2;
    v3_f1 <= v3;
  end

  // V2 is never negative and at most 2048, so its seventh digit is 0 or +1
  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      v_digit_f2[k]  <= booth_digit({v_f1[2*k+1], v_f1[2*k], (k == 0) ? 1'b0 : v_f1[2*k-1]});
      v2_digit_f2[k] <= booth_digit({v2_f1[2*k+1], v2_f1[2*k], (k == 0) ? 1'b0 : v2_f1[2*k-1]});
    end
    for (int k = 0; k < 5; k++) begin
      v3_digit_f2[k] <= booth_digit({v3_f1[2*k+1], v3_f1[2*k], (k == 0) ? 1'b0 : v3_f1[2*k-1]});
    end
    v3_digit_f2[5] <= booth_digit({v3_f1[10], v3_f1[10], v3_f1[9]});
    v2_top_f2      <= v2_f1[11];
  end

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic signed [15:0]  w [FARROW_TAPS];
    logic signed [16:0]  s_f1 [2][3];   // copy 0 for branch 0, copy 1 for branch 2
    logic signed [16:0]  e_f1 [2][3];   // copy 0 for branch 1, copy 1 for branch 3
    logic [BRANCH_W-1:0] sum_f2 [4];
    logic [BRANCH_W-1:0] carry_f2 [4];
    logic signed [29:0]  b0_f3;
    logic signed [27:0]  b1_f3;
    logic signed [27:0]  b2_f3;
    logic signed [27:0]  b3_f3;
    logic [5:0][2:0]     v_digit_f3;
    logic [5:0][2:0]     v2_digit_f3;
    logic                v2_top_f3;
    logic [5:0][2:0]     v3_digit_f3;
    logic [5:0][28:0]    v_row;
    logic [6:0][28:0]    v2_row;
    logic [5:0][28:0]    v3_row;
    logic signed [29:0]  b0_f4;
    logic signed [33:0]  p1_top_f4;
    logic signed [33:0]  p1_middle_f4;
    logic signed [33:0]  p1_low_f4;
    logic signed [33:0]  p2_top_f4;
    logic signed [33:0]  p2_middle_f4;
    logic signed [33:0]  p2_low_f4;
    logic signed [33:0]  p3_top_f4;
    logic signed [33:0]  p3_middle_f4;
    logic signed [33:0]  p3_low_f4;
    logic signed [29:0]  b0_f5;
    logic signed [30:0]  p1_f5;
    logic signed [30:0]  p2_f5;
    logic signed [30:0]  p3_f5;
    logic signed [31:0]  y_sum;
    logic signed [18:0]  y_round_f6;
    logic [5:0][15:0]    y_f7;

    for (genvar i = 0; i < FARROW_TAPS; i++) begin : g_tap
      assign w[i] = window[i][16*rail +: 16];
    end

    // Pre-add and pre-subtract, one copy for each branch to halve the load on the compressor trees
    always_ff @(posedge clk) begin
      for (int copy = 0; copy < 2; copy++) begin
        for (int i = 0; i < 3; i++) begin
          s_f1[copy][i] <= 17'(w[i]) + 17'(w[5-i]);
          e_f1[copy][i] <= 17'(w[i]) - 17'(w[5-i]);
        end
      end
    end

    // Constant branches in carry-save form
    for (genvar branch = 0; branch < 4; branch++) begin : g_branch
      localparam int ROWS   = term_count(branch) + 1;
      localparam int LEVELS = tree_levels(ROWS);

      logic [16:0]         pair [3];
      logic [BRANCH_W-1:0] rows [ROWS];

      // Branches 1 and 3 take w[i] - w[5-i]
      for (genvar i = 0; i < 3; i++) begin : g_pair
        assign pair[i] = branch[0] ? e_f1[branch/2][i] : s_f1[branch/2][i];
      end

      for (genvar row = 0; row < ROWS - 1; row++) begin : g_row
        localparam int PAIR  = row_pair(branch, row);
        localparam int SHIFT = row_shift(branch, row);

        if (row_term(branch, row) < 0) begin : g_negative
          assign rows[row] = BRANCH_W'({pair[PAIR][16], ~pair[PAIR][15:0]}) << SHIFT;
        end else begin : g_positive
          assign rows[row] = BRANCH_W'({~pair[PAIR][16], pair[PAIR][15:0]}) << SHIFT;
        end
      end
      assign rows[ROWS-1] = branch_constant(branch);

      for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int IN     = level_rows(ROWS, level);
        localparam int OUT    = level_rows(ROWS, level + 1);
        localparam int GROUPS = IN / 3;

        logic [BRANCH_W-1:0] previous [IN];
        logic [BRANCH_W-1:0] reduced [OUT];

        if (level == 0) begin : g_first
          assign previous = rows;
        end else begin : g_next
          assign previous = g_level[level-1].reduced;
        end

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [BRANCH_W-1:0] a;
          logic [BRANCH_W-1:0] b;
          logic [BRANCH_W-1:0] c;
          assign a = previous[3*group];
          assign b = previous[3*group+1];
          assign c = previous[3*group+2];
          assign reduced[2*group]   = a ^ b ^ c;
          assign reduced[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
        for (genvar row = 3 * GROUPS; row < IN; row++) begin : g_pass
          assign reduced[row-GROUPS] = previous[row];
        end
      end

      always_ff @(posedge clk) begin
        sum_f2[branch]   <= g_level[LEVELS-1].reduced[0];
        carry_f2[branch] <= g_level[LEVELS-1].reduced[1];
      end
    end

    // Branch values
    always_ff @(posedge clk) begin
      b0_f3 <= sum_f2[0] + carry_f2[0];
      b1_f3 <= 28'(sum_f2[1] + carry_f2[1]);
      b2_f3 <= 28'(sum_f2[2] + carry_f2[2]);
      b3_f3 <= 28'(sum_f2[3] + carry_f2[3]);
    end

    // Each rail has its own copy of the digits, which drive the whole width of the products
    always_ff @(posedge clk) begin
      v_digit_f3  <= v_digit_f2;
      v2_digit_f3 <= v2_digit_f2;
      v2_top_f3   <= v2_top_f2;
      v3_digit_f3 <= v3_digit_f2;
    end

    // Fraction products in three pieces of two digits each (three for V2), weighted 1, 2^4 and 2^8.
    // The one that completes a negative row goes into a free low bit of the next row, and that of
    // a piece's last row into the piece as a lone bit.
    for (genvar k = 0; k < 6; k++) begin : g_digit
      assign v_row[k]  = booth_row(b1_f3, v_digit_f3[k]);
      assign v2_row[k] = booth_row(b2_f3, v2_digit_f3[k]);
      assign v3_row[k] = booth_row(b3_f3, v3_digit_f3[k]);
    end
    assign v2_row[6] = v2_top_f3 ? {b2_f3[27], b2_f3} : 29'd0;

    always_ff @(posedge clk) begin
      b0_f4        <= b0_f3;
      p1_low_f4    <= 34'(signed'(v_row[0])) + ((34'(signed'(v_row[1])) <<< 2) | 34'(v_digit_f3[0][2]))
                    + 34'({v_digit_f3[1][2], 2'b00});
      p1_middle_f4 <= 34'(signed'(v_row[2])) + ((34'(signed'(v_row[3])) <<< 2) | 34'(v_digit_f3[2][2]))
                    + 34'({v_digit_f3[3][2], 2'b00});
      p1_top_f4    <= 34'(signed'(v_row[4])) + ((34'(signed'(v_row[5])) <<< 2) | 34'(v_digit_f3[4][2]))
                    + 34'({v_digit_f3[5][2], 2'b00});
      p2_low_f4    <= 34'(signed'(v2_row[0])) + ((34'(signed'(v2_row[1])) <<< 2) | 34'(v2_digit_f3[0][2]))
                    + 34'({v2_digit_f3[1][2], 2'b00});
      p2_middle_f4 <= 34'(signed'(v2_row[2])) + ((34'(signed'(v2_row[3])) <<< 2) | 34'(v2_digit_f3[2][2]))
                    + 34'({v2_digit_f3[3][2], 2'b00});
      p2_top_f4    <= 34'(signed'(v2_row[4])) + ((34'(signed'(v2_row[5])) <<< 2) | 34'(v2_digit_f3[4][2]))
                    + ((34'(signed'(v2_row[6])) <<< 4) | 34'({v2_digit_f3[5][2], 2'b00}));
      p3_low_f4    <= 34'(signed'(v3_row[0])) + ((34'(signed'(v3_row[1])) <<< 2) | 34'(v3_digit_f3[0][2]))
                    + 34'({v3_digit_f3[1][2], 2'b00});
      p3_middle_f4 <= 34'(signed'(v3_row[2])) + ((34'(signed'(v3_row[3])) <<< 2) | 34'(v3_digit_f3[2][2]))
                    + 34'({v3_digit_f3[3][2], 2'b00});
      p3_top_f4    <= 34'(signed'(v3_row[4])) + ((34'(signed'(v3_row[5])) <<< 2) | 34'(v3_digit_f3[4][2]))
                    + 34'({v3_digit_f3[5][2], 2'b00});
    end

    always_ff @(posedge clk) begin
      b0_f5 <= b0_f4;
      p1_f5 <= 31'(((42'(p1_top_f4) <<< 8) + (42'(p1_middle_f4) <<< 4) + 42'(p1_low_f4)) >>> 9);
      p2_f5 <= 31'(((42'(p2_top_f4) <<< 8) + (42'(p2_middle_f4) <<< 4) + 42'(p2_low_f4)) >>> 10);
      p3_f5 <= 31'(((42'(p3_top_f4) <<< 8) + (42'(p3_middle_f4) <<< 4) + 42'(p3_low_f4)) >>> 10);
    end

    // Branch sum and rounding
    assign y_sum = 32'(b0_f5) + 32'(p1_f5) + 32'(p2_f5) + 32'(p3_f5) + 32'sd4096;

    always_ff @(posedge clk) begin
      y_round_f6 <= 19'(y_sum >>> 13);
    end

    // Saturation, into one copy for each piece of the rotator's products
    always_ff @(posedge clk) begin
      for (int copy = 0; copy < 6; copy++) begin
        if (y_round_f6 > 19'sd32767) begin
          y_f7[copy] <= 16'h7FFF;
        end else if (y_round_f6 < -19'sd32768) begin
          y_f7[copy] <= 16'h8000;
        end else begin
          y_f7[copy] <= y_round_f6[15:0];
        end
      end
    end

    assign sample[rail] = y_f7;
  end

endmodule
