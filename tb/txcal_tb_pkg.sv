package txcal_tb_pkg;

  // REGISTER MAP
  localparam logic [12:0] A_BLOCK_STATUS   = 13'h000;
  localparam logic [12:0] A_MEAS_START     = 13'h010;
  localparam logic [12:0] A_MEAS_STATUS    = 13'h014;
  localparam logic [12:0] A_MEAS_DELAY     = 13'h018;
  localparam logic [12:0] A_MEAS_PHASE     = 13'h01C;
  localparam logic [12:0] A_OBS_OFFSET     = 13'h020;
  localparam logic [12:0] A_REF_ENERGY_MIN = 13'h024;
  localparam logic [12:0] A_PEAK_MIN       = 13'h028;
  localparam logic [12:0] A_COMMON_OFFSET  = 13'h02C;
  localparam logic [12:0] A_CORR_CYCLES    = 13'h030;
  localparam logic [12:0] A_COUNT_SENT     = 13'h034;
  localparam logic [12:0] A_COUNT_FAILED   = 13'h038;
  localparam logic [12:0] A_COUNT_REFUSED  = 13'h03C;
  localparam logic [12:0] A_REF_ENERGY     = 13'h040;
  localparam logic [12:0] A_PEAK_POWER     = 13'h044;

  localparam int R_DELAY       = 'h00;
  localparam int R_PHASE       = 'h04;
  localparam int R_FREQ        = 'h08;
  localparam int R_ACTIVE      = 'h0C;
  localparam int R_ACTIVE_FREQ = 'h10;
  localparam int R_SET_DELAY   = 'h14;
  localparam int R_SET_PHASE   = 'h18;
  localparam int R_LOOP        = 'h1C;
  localparam int R_LANE_CTRL   = 'h00;
  localparam int R_LANE_STATUS = 'h04;

  function automatic logic [12:0] chain_addr(int chain, int offset);
    return 13'(32'h400 + 32 * chain + offset);
  endfunction

  function automatic logic [12:0] lane_addr(int lane, int offset);
    return 13'(32'h800 + 32 * lane + offset);
  endfunction

  function automatic logic [12:0] lag_addr(int chain, int lag, int imag);
    return 13'(32'h1000 + 128 * chain + 8 * lag + 4 * imag);
  endfunction

  // MEASUREMENT CODES
  localparam int C_NONE            = 0;
  localparam int C_SENT            = 1;
  localparam int C_OFFSET_SET      = 2;
  localparam int C_REFUSED_PENDING = 3;
  localparam int C_REFUSED_INVALID = 4;
  localparam int C_REFUSED_BUSY    = 5;
  localparam int C_REF_INVALID     = 6;
  localparam int C_REF_ENERGY      = 7;
  localparam int C_PEAK            = 8;
  localparam int C_CLIP            = 9;
  localparam int C_EDGE            = 10;
  localparam int C_DENOM           = 11;
  localparam int C_RANGE           = 12;
  localparam int C_ABANDONED       = 13;

  // CHAIN SETTING
  typedef struct packed {
    logic [15:0] delay;   // u4.12
    logic [15:0] phase;   // u0.16
    logic [31:0] freq;    // u0.32
  } setting_t;

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int rail_i(logic [31:0] sample);
    return int'(signed'(sample[15:0]));
  endfunction

  function automatic int rail_q(logic [31:0] sample);
    return int'(signed'(sample[31:16]));
  endfunction

  function automatic logic [31:0] pack(int i, int q);
    logic [15:0] pi;
    logic [15:0] pq;
    pi = 16'(i);
    pq = 16'(q);
    return {pq, pi};
  endfunction

  // FARROW INTERPOLATOR, ONE RAIL
  function automatic int farrow_rail(int w0, int w1, int w2, int w3, int w4, int w5, int mu);
    longint v, v2, v3;
    longint s0, s1, s2, e0, e1, e2;
    longint b0, b1, b2, b3, y;
    v  = longint'(mu) - 2048;
    v2 = (v * v) >>> 11;
    v3 = (v2 * v) >>> 12;
    s0 = w0 + w5;
    s1 = w1 + w4;
    s2 = w2 + w3;
    e0 = w0 - w5;
    e1 = w1 - w4;
    e2 = w2 - w3;
    b0 = 262 * s0 - 1116 * s1 + 4974 * s2;
    b1 = -11 * e0 + 88 * e1 - 1236 * e2;
    b2 = -131 * s0 + 558 * s1 - 439 * s2;
    b3 = 44 * e0 - 352 * e1 + 848 * e2;
    y  = b0 + ((v * b1) >>> 9) + ((v2 * b2) >>> 10) + ((v3 * b3) >>> 10);
    return sat16((y + 4096) >>> 13);
  endfunction

  // PHASE ROTATION
  int sine_table [0:1024];
  bit sine_ready = 1'b0;

  function automatic int sine_entry(int index);
    if (!sine_ready) begin
      for (int n = 0; n <= 1024; n++)
        sine_table[n] = int'($floor(32768.0 * $sin(3.14159265358979323846 * real'(n) / 2048.0) + 0.5));
      sine_ready = 1'b1;
    end
    return sine_table[index];
  endfunction

  function automatic logic [31:0] rotate(logic [31:0] sample, logic [31:0] angle);
    int q, i, s_low, s_high;
    longint cosine, sine, x, y;
    q = int'(angle[31:30]);
    i = int'(angle[29:20]);
    s_low  = sine_entry(i);
    s_high = sine_entry(1024 - i);
    case (q)
      0: begin cosine = s_high;  sine = s_low;   end
      1: begin cosine = -s_low;  sine = s_high;  end
      2: begin cosine = -s_high; sine = -s_low;  end
      default: begin cosine = s_low; sine = -s_high; end
    endcase
    x = rail_i(sample);
    y = rail_q(sample);
    return pack(sat16((x * cosine - y * sine + 16384) >>> 15), sat16((x * sine + y * cosine + 16384) >>> 15));
  endfunction

  // TRAINING PATTERN
  function automatic logic [31:0] prbs_word(ref logic [14:0] state);
    logic [31:0] word;
    logic bit_value;
    for (int b = 31; b >= 0; b--) begin
      bit_value = state[14] ^ state[13];
      state = {state[13:0], bit_value};
      word[b] = bit_value;
    end
    return word;
  endfunction

  // CORDIC ANGLE OF A LAG
  function automatic logic [15:0] cordic_phase(longint re, longint im);
    longint x, y, next_x;
    int z, step;
    x = re;
    y = im;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 'h8000;
    end
    for (int i = 0; i < 16; i++) begin
      step = int'($floor(65536.0 * $atan(1.0 / real'(longint'(1) << i)) / (2.0 * 3.14159265358979323846) + 0.5));
      if (y >= 0) begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        z = z + step;
      end else begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        z = z - step;
      end
      x = next_x;
    end
    return z[15:0];
  endfunction

  // PEAK SEARCH AND FRACTION
  typedef struct {
    int          peak;        // k*, the lowest lag of the largest power
    logic [63:0] peak_power;  // P[k*]
    bit          below_min;        // P[k*] >> 32 below the threshold
    bit          at_edge;      // k* is 0 or 15
    bit          flat;        // denominator not positive
    int          fraction;    // s.12
  } peak_t;

  function automatic peak_t find_peak(longint re[16], longint im[16], logic [31:0] peak_min);
    peak_t result;
    logic [63:0] power [16];
    logic signed [79:0] numerator, denominator, quotient, magnitude;
    for (int k = 0; k < 16; k++)
      power[k] = 64'(re[k] * re[k]) + 64'(im[k] * im[k]);
    result.peak = 0;
    for (int k = 1; k < 16; k++)
      if (power[k] > power[result.peak])
        result.peak = k;
    result.peak_power = power[result.peak];
    result.below_min = (power[result.peak] >> 32) < 64'(peak_min);
    result.at_edge = result.peak < 1 || result.peak > 14;
    result.flat = 0;
    result.fraction = 0;
    if (!result.at_edge) begin
      numerator   = 80'(power[result.peak + 1]) - 80'(power[result.peak - 1]);
      denominator = 80'(power[result.peak]) + 80'(power[result.peak]) - 80'(power[result.peak - 1]) - 80'(power[result.peak + 1]);
      if (denominator <= 0) begin
        result.flat = 1;
      end else begin
        magnitude = numerator < 0 ? -numerator : numerator;
        quotient = (magnitude << 11) / denominator;
        result.fraction = numerator < 0 ? -int'(quotient) : int'(quotient);
      end
    end
    return result;
  endfunction

endpackage
