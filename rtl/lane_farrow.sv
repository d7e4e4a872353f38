// Farrow fractional-delay interpolator on the I and Q rails of one lane.
module lane_farrow
  import txcal_pkg::*;
(
  input  logic                           clk,
  input  logic [FARROW_TAPS-1:0][31:0]   window,   // w[0..5], I in 15:0 and Q in 31:16
  input  logic signed [11:0]             v,        // mu - 2048, same cycle as the window
  input  logic signed [12:0]             v2,
  input  logic signed [10:0]             v3,
  output logic [1:0][31:0]               sample    // six cycles after the window, in two equal copies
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

  // POWERS, DELAYED TO THE PRODUCT STAGE
  logic signed [11:0] v_f1;
  logic signed [12:0] v2_f1;
  logic signed [10:0] v3_f1;
  logic signed [11:0] v_f2;
  logic signed [12:0] v2_f2;
  logic signed [10:0] v3_f2;

  always_ff @(posedge clk) begin
    v_f1  <= v;
    v2_f1 <= v2;
    v3_f1 <= v3;
    v_f2  <= v_f1;
    v2_f2 <= v2_f1;
    v3_f2 <= v3_f1;
  end

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic signed [15:0]  w [FARROW_TAPS];
    logic signed [16:0]  s_f1 [3];
    logic signed [16:0]  e_f1 [3];
    logic [BRANCH_W-1:0] sum_f2 [4];
    logic [BRANCH_W-1:0] carry_f2 [4];
    logic signed [29:0]  b0_f3;
    logic signed [27:0]  b1_f3;
    logic signed [27:0]  b2_f3;
    logic signed [27:0]  b3_f3;
    logic signed [11:0]  v_f3;
    logic signed [12:0]  v2_f3;
    logic signed [10:0]  v3_f3;
    logic signed [29:0]  b0_f4;
    logic signed [31:0]  p1_top_f4;
    logic signed [32:0]  p1_middle_f4;
    logic signed [32:0]  p1_low_f4;
    logic signed [32:0]  p2_top_f4;
    logic signed [32:0]  p2_middle_f4;
    logic signed [32:0]  p2_low_f4;
    logic signed [30:0]  p3_top_f4;
    logic signed [32:0]  p3_middle_f4;
    logic signed [32:0]  p3_low_f4;
    logic signed [29:0]  b0_f5;
    logic signed [30:0]  p1_f5;
    logic signed [30:0]  p2_f5;
    logic signed [30:0]  p3_f5;
    logic signed [31:0]  y_sum;
    logic signed [31:0]  y_round;
    logic [1:0][15:0]    y_f6;

    for (genvar i = 0; i < FARROW_TAPS; i++) begin : g_tap
      assign w[i] = window[i][16*rail +: 16];
    end

    // Pre-add and pre-subtract
    always_ff @(posedge clk) begin
      for (int i = 0; i < 3; i++) begin
        s_f1[i] <= 17'(w[i]) + 17'(w[5-i]);
        e_f1[i] <= 17'(w[i]) - 17'(w[5-i]);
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
        assign pair[i] = branch[0] ? e_f1[i] : s_f1[i];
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

    // Each rail has its own copy of the powers, which drive the whole width of the products
    always_ff @(posedge clk) begin
      v_f3  <= v_f2;
      v2_f3 <= v2_f2;
      v3_f3 <= v3_f2;
    end

    // Fraction products, each split on its power into a signed top and two unsigned four-bit pieces
    always_ff @(posedge clk) begin
      b0_f4        <= b0_f3;
      p1_top_f4    <= 32'(signed'(v_f3[11:8])) * 32'(b1_f3);
      p1_middle_f4 <= 33'({1'b0, v_f3[7:4]}) * 33'(b1_f3);
      p1_low_f4    <= 33'({1'b0, v_f3[3:0]}) * 33'(b1_f3);
      p2_top_f4    <= 33'(signed'(v2_f3[12:8])) * 33'(b2_f3);
      p2_middle_f4 <= 33'({1'b0, v2_f3[7:4]}) * 33'(b2_f3);
      p2_low_f4    <= 33'({1'b0, v2_f3[3:0]}) * 33'(b2_f3);
      p3_top_f4    <= 31'(signed'(v3_f3[10:8])) * 31'(b3_f3);
      p3_middle_f4 <= 33'({1'b0, v3_f3[7:4]}) * 33'(b3_f3);
      p3_low_f4    <= 33'({1'b0, v3_f3[3:0]}) * 33'(b3_f3);
    end

    always_ff @(posedge clk) begin
      b0_f5 <= b0_f4;
      p1_f5 <= 31'(((41'(p1_top_f4) <<< 8) + (41'(p1_middle_f4) <<< 4) + 41'(p1_low_f4)) >>> 9);
      p2_f5 <= 31'(((42'(p2_top_f4) <<< 8) + (42'(p2_middle_f4) <<< 4) + 42'(p2_low_f4)) >>> 10);
      p3_f5 <= 31'(((40'(p3_top_f4) <<< 8) + (40'(p3_middle_f4) <<< 4) + 40'(p3_low_f4)) >>> 10);
    end

    // Branch sum, rounding and saturation
    assign y_sum   = 32'(b0_f5) + 32'(p1_f5) + 32'(p2_f5) + 32'(p3_f5) + 32'sd4096;
    assign y_round = y_sum >>> 13;

    // Two copies of the result share the load of the rotator's products
    always_ff @(posedge clk) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (y_round > 32'sd32767) begin
          y_f6[copy] <= 16'h7FFF;
        end else if (y_round < -32'sd32768) begin
          y_f6[copy] <= 16'h8000;
        end else begin
          y_f6[copy] <= y_round[15:0];
        end
      end
    end

    assign sample[0][16*rail +: 16] = y_f6[0];
    assign sample[1][16*rail +: 16] = y_f6[1];
  end

endmodule
