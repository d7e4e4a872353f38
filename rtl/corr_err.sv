// Error detector: peak lag, fraction, phase and checks of one correlation, and the common offset.
module corr_err
  import txcal_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  // MEASUREMENT TO EVALUATE
  input  logic        start,
  input  logic [4:0]  start_chain,
  input  logic        start_buffer,
  input  logic [15:0] stamp_diff,      // T_obs - T_ref
  input  logic        ref_all_valid,
  input  logic [31:0] ref_energy,      // energy >> 10
  input  logic        obs_clip,
  output logic        busy,

  // LAG STORE READ PORT
  output logic        read,
  output logic [8:0]  read_addr,
  input  logic        read_valid,
  input  logic [63:0] read_data,

  // THRESHOLDS AND OFFSET CONTROL
  input  logic [31:0] ref_energy_min,
  input  logic [31:0] peak_min,
  input  logic        offset_clear,    // COMMON_OFFSET[31] written with 1
  input  logic        obs_down,        // observation domain in reset

  // OUTCOME
  output logic        result,          // pulse
  output logic [3:0]  result_code,
  output logic [4:0]  result_chain,
  output logic        result_buffer,
  output logic        send,            // pulse, a result for the partitions
  output logic [19:0] send_delay,
  output logic [15:0] send_phase,

  // REGISTERS
  output logic [15:0] offset,
  output logic        offset_valid,
  output logic [19:0] meas_delay,
  output logic [15:0] meas_phase,
  output logic [31:0] last_energy,
  output logic [31:0] peak_power,
  output logic [15:0] count_sent,
  output logic [15:0] count_failed
);

  typedef enum logic [3:0] {
    IDLE,
    READ,
    WAIT,
    SQUARE,
    SUM,
    COMPARE,
    PEAK,
    SIDES,
    DENOM,
    ITERATE,
    FINISH
  } state_t;

  state_t      state;
  logic [4:0]  chain;
  logic        buffer;
  logic [15:0] stamps;
  logic        all_valid;
  logic [31:0] energy;
  logic        clip;
  logic [3:0]  lag;
  logic [4:0]  count;

  // DATAPATH STEPS, DECODED ONE CYCLE AHEAD
  // The error detector sits between the lag store and the register port, so
  // its controls are registered beside the datapath rather than decoded from
  // the state where they are used.
  logic        peak_step;
  logic        denom_step;
  logic        shift_step;
  logic        add_step;

  // CORDIC ANGLES, round(2^16 atan(2^-i) / (2 pi))
  function automatic logic [15:0] cordic_angle(input logic [3:0] i);
    case (i)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      4'd13:   return 16'd1;
      4'd14:   return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // LAG POWER, TWO SHIFT-ADD SQUARERS
  logic [31:0] lag_re;
  logic [31:0] lag_im;
  logic [31:0] magnitude_re;
  logic [31:0] magnitude_im;
  logic [31:0] square_re_high;
  logic [31:0] square_re_low;
  logic [31:0] square_im_high;
  logic [31:0] square_im_low;
  logic [32:0] step_re;
  logic [32:0] step_im;
  logic [63:0] power;

  assign step_re = {1'b0, square_re_high} + (square_re_low[0] ? {1'b0, magnitude_re} : 33'd0);
  assign step_im = {1'b0, square_im_high} + (square_im_low[0] ? {1'b0, magnitude_im} : 33'd0);

  // PEAK
  logic [63:0] best_power;
  logic [63:0] left_power;
  logic [63:0] right_power;
  logic [63:0] previous_power;
  logic        power_greater;    // lag 0, or above the best so far
  logic        power_adjacent;   // the lag after the best so far
  logic [3:0]  best_lag;
  logic [31:0] best_re;
  logic [31:0] best_im;

  // INTERPOLATION, D = 2 P[k*] - P[k*-1] - P[k*+1], N = P[k*+1] - P[k*-1]
  logic [64:0] side_sum;
  logic [64:0] numerator;
  logic [65:0] denominator;
  logic [64:0] numerator_magnitude;
  logic [65:0] remainder;
  logic [11:0] quotient;
  logic [66:0] trial;

  assign trial = {1'b0, remainder} - {1'b0, denominator};

  // PHASE
  // Each CORDIC iteration takes two cycles, the shift by i and then the sums,
  // and so does each step of the division beside it.
  logic [33:0] cordic_x;
  logic [33:0] cordic_y;
  logic [15:0] cordic_z;
  logic [33:0] shifted_x;
  logic [33:0] shifted_y;
  logic [15:0] angle;
  logic [3:0]  iteration;        // CORDIC and division step, counted beside the datapath

  // OUTCOME
  logic [15:0] stamp_term;
  logic [16:0] lag_total;
  logic [12:0] fraction;
  logic        denominator_positive;
  logic        in_range;
  logic [3:0]  code;

  assign stamp_term           = stamps - offset;
  assign lag_total            = {13'd0, best_lag} + {stamp_term[15], stamp_term};
  assign fraction             = numerator[64] ? -{1'b0, quotient} : {1'b0, quotient};
  assign denominator_positive = ~denominator[65] & (denominator != '0);
  assign in_range             = ($signed(lag_total) >= -17'sd120) & ($signed(lag_total) <= 17'sd120);

  always_comb begin
    if (!offset_valid) begin
      code = CODE_OFFSET_SET;
    end else if (!all_valid) begin
      code = CODE_FAIL_REF_INVALID;
    end else if (energy < ref_energy_min) begin
      code = CODE_FAIL_REF_ENERGY;
    end else if (best_power[63:32] < peak_min) begin
      code = CODE_FAIL_PEAK;
    end else if (clip) begin
      code = CODE_FAIL_CLIP;
    end else if (best_lag == 4'd0 || best_lag == 4'(LAGS - 1)) begin
      code = CODE_FAIL_EDGE;
    end else if (!denominator_positive) begin
      code = CODE_FAIL_DENOM;
    end else if (!in_range) begin
      code = CODE_FAIL_RANGE;
    end else begin
      code = CODE_SENT;
    end
  end

  // SEQUENCE
  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state     <= IDLE;
      chain     <= '0;
      buffer    <= 1'b0;
      stamps    <= '0;
      all_valid <= 1'b0;
      energy    <= '0;
      clip      <= 1'b0;
      lag       <= '0;
      count     <= '0;
      read      <= 1'b0;
      peak_step     <= 1'b0;
      denom_step    <= 1'b0;
      shift_step    <= 1'b0;
      add_step      <= 1'b0;
      read_addr     <= '0;
      result        <= 1'b0;
      result_code   <= '0;
      result_chain  <= '0;
      result_buffer <= 1'b0;
      send          <= 1'b0;
    end else begin
      read   <= 1'b0;
      result <= 1'b0;
      send   <= 1'b0;

      peak_step  <= state == COMPARE;
      denom_step <= state == SIDES;
      shift_step <= (state == DENOM) | ((state == ITERATE) & count[0] & (count != 5'd31));
      add_step   <= (state == ITERATE) & ~count[0];

      case (state)
        IDLE: begin
          if (start) begin
            state     <= READ;
            chain     <= start_chain;
            buffer    <= start_buffer;
            stamps    <= stamp_diff;
            all_valid <= ref_all_valid;
            energy    <= ref_energy;
            clip      <= obs_clip;
            lag       <= '0;
          end
        end
        READ: begin
          state     <= WAIT;
          read      <= 1'b1;
          read_addr <= {chain, lag};
        end
        WAIT: begin
          if (read_valid) begin
            state <= SQUARE;
            count <= '0;
          end
        end
        SQUARE: begin
          count <= count + 5'd1;
          if (count == 5'd31) begin
            state <= SUM;
          end
        end
        SUM: begin
          state <= COMPARE;
        end
        COMPARE: begin
          state <= PEAK;
        end
        PEAK: begin
          lag <= lag + 4'd1;
          if (lag == 4'(LAGS - 1)) begin
            state <= SIDES;
          end else begin
            state <= READ;
          end
        end
        SIDES: begin
          state <= DENOM;
        end
        DENOM: begin
          state <= ITERATE;
          count <= '0;
        end
        ITERATE: begin
          count <= count + 5'd1;
          if (count == 5'd31) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state         <= IDLE;
          result        <= 1'b1;
          result_code   <= code;
          result_chain  <= chain;
          result_buffer <= buffer;
          send          <= code == CODE_SENT;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    case (state)
      WAIT: begin
        lag_re         <= read_data[31:0];
        lag_im         <= read_data[63:32];
        magnitude_re   <= read_data[31] ? -read_data[31:0] : read_data[31:0];
        magnitude_im   <= read_data[63] ? -read_data[63:32] : read_data[63:32];
        square_re_high <= '0;
        square_im_high <= '0;
        square_re_low  <= read_data[31] ? -read_data[31:0] : read_data[31:0];
        square_im_low  <= read_data[63] ? -read_data[63:32] : read_data[63:32];
      end
      SQUARE: begin
        square_re_high <= step_re[32:1];
        square_re_low  <= {step_re[0], square_re_low[31:1]};
        square_im_high <= step_im[32:1];
        square_im_low  <= {step_im[0], square_im_low[31:1]};
      end
      SUM: begin
        power <= {square_re_high, square_re_low} + {square_im_high, square_im_low};
      end
      COMPARE: begin
        power_greater  <= (lag == 4'd0) | (power > best_power);
        power_adjacent <= lag == best_lag + 4'd1;
      end
      default: begin
      end
    endcase

    if (peak_step) begin
      previous_power <= power;
      if (power_greater) begin
        best_power  <= power;
        best_lag    <= lag;
        best_re     <= lag_re;
        best_im     <= lag_im;
        left_power  <= (lag == 4'd0) ? 64'd0 : previous_power;
        right_power <= '0;
      end else if (power_adjacent) begin
        right_power <= power;
      end
    end

    if (state == SIDES) begin
      side_sum  <= {1'b0, left_power} + {1'b0, right_power};
      numerator <= {1'b0, right_power} - {1'b0, left_power};
    end

    if (denom_step) begin
      denominator         <= {1'b0, best_power, 1'b0} - {1'b0, side_sum};
      numerator_magnitude <= numerator[64] ? -numerator : numerator;
      remainder           <= '0;
      quotient            <= '0;
      cordic_x            <= best_re[31] ? -{{2{best_re[31]}}, best_re} : {{2{best_re[31]}}, best_re};
      cordic_y            <= best_re[31] ? -{{2{best_im[31]}}, best_im} : {{2{best_im[31]}}, best_im};
      cordic_z            <= best_re[31] ? 16'h8000 : 16'h0000;
      iteration           <= '0;
    end

    if (shift_step) begin
      shifted_x <= $signed(cordic_x) >>> iteration;
      shifted_y <= $signed(cordic_y) >>> iteration;
      angle     <= cordic_angle(iteration);
      if (iteration == 4'd0) begin
        remainder <= {1'b0, numerator_magnitude};
      end
    end

    if (add_step) begin
      iteration <= iteration + 4'd1;
      if (!cordic_y[33]) begin
        cordic_x <= cordic_x + shifted_y;
        cordic_y <= cordic_y - shifted_x;
        cordic_z <= cordic_z + angle;
      end else begin
        cordic_x <= cordic_x - shifted_y;
        cordic_y <= cordic_y + shifted_x;
        cordic_z <= cordic_z - angle;
      end
      if (iteration >= 4'd1 && iteration <= 4'd12) begin
        quotient <= {quotient[10:0], ~trial[66]};
        if (!trial[66]) begin
          remainder <= {trial[64:0], 1'b0};
        end else begin
          remainder <= {remainder[64:0], 1'b0};
        end
      end
    end
  end

  // RECORDS AND THE COMMON OFFSET
  // A clear in the cycle that a measurement would set the offset wins, so the
  // offset stays invalid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset       <= '0;
      offset_valid <= 1'b0;
      meas_delay   <= '0;
      meas_phase   <= '0;
      last_energy  <= '0;
      peak_power   <= '0;
      count_sent   <= '0;
      count_failed <= '0;
      send_delay   <= '0;
      send_phase   <= '0;
    end else begin
      if (state == FINISH && !abort) begin
        last_energy <= energy;
        peak_power  <= best_power[63:32];
        if (code == CODE_OFFSET_SET) begin
          offset       <= stamps;
          offset_valid <= 1'b1;
        end
        if (code == CODE_SENT) begin
          meas_delay <= {lag_total[7:0], 12'd0} + {{7{fraction[12]}}, fraction};
          meas_phase <= cordic_z;
          send_delay <= {lag_total[7:0], 12'd0} + {{7{fraction[12]}}, fraction};
          send_phase <= cordic_z;
          count_sent <= count_sent + 16'd1;
        end
        if (code >= CODE_FAIL_REF_INVALID && code <= CODE_FAIL_RANGE) begin
          count_failed <= count_failed + 16'd1;
        end
      end
      if (offset_clear || obs_down) begin
        offset_valid <= 1'b0;
      end
    end
  end

endmodule
