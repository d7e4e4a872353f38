// Delay and phase tracking loop filter shared by the partition's chains.
module chan_track
  import txcal_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [1:0]                                  chan_id,

  // MEASUREMENT BUS, FROM THE PARTITION'S INPUT REGISTERS
  input  logic                                        meas_valid,
  input  logic                                        meas_start,
  input  logic [4:0]                                  meas_chain,
  input  logic                                        meas_buffer,
  input  logic [MEAS_DELAY_W-1:0]                     meas_delay_err,
  input  logic [MEAS_PHASE_W-1:0]                     meas_phase_err,

  // CHAIN REGISTERS
  input  logic [CHAINS_PER_CHAN-1:0][MEAS_DELAY_W-1:0] set_delay,
  input  logic [CHAINS_PER_CHAN-1:0][PHASE_W-1:0]      set_phase,
  input  logic [CHAINS_PER_CHAN-1:0][14:0]             loop_control,
  input  logic [CHAINS_PER_CHAN-1:0][DELAY_W-1:0]      active_delay,
  input  logic [CHAINS_PER_CHAN-1:0][PHASE_W-1:0]      active_phase,
  input  logic [CHAINS_PER_CHAN-1:0][FREQ_W-1:0]       active_freq,

  // TO THE CHAIN SETTINGS
  output logic                                        start_valid,
  output logic [2:0]                                  start_chain,
  output logic                                        start_buffer,
  output logic                                        loop_valid,
  output logic [2:0]                                  loop_chain,
  output logic                                        loop_buffer,
  output logic                                        loop_delay_enable,
  output logic                                        loop_phase_enable,
  output logic                                        loop_freq_enable,
  output logic [DELAY_W-1:0]                          loop_delay,
  output logic [PHASE_W-1:0]                          loop_phase,
  output logic [FREQ_W-1:0]                           loop_freq
);

  logic                           ours;
  logic                           valid_k1;
  logic [2:0]                     chain_k1;
  logic                           buffer_k1;
  logic [MEAS_DELAY_W-1:0]        delay_err_k1;
  logic [MEAS_PHASE_W-1:0]        phase_err_k1;

  logic [14:0]                    control;
  logic                           valid_k2;
  logic [2:0]                     chain_k2;
  logic                           buffer_k2;
  logic [2:0]                     enable_k2;
  logic [11:0]                    shift_k2;
  logic signed [20:0]             error_delay_k2;
  logic signed [15:0]             error_phase_k2;

  logic signed [31:0]             error_freq;
  logic                           valid_k3;
  logic [2:0]                     chain_k3;
  logic                           buffer_k3;
  logic [2:0]                     enable_k3;
  logic signed [20:0]             step_delay_k3;
  logic signed [15:0]             step_phase_k3;
  logic signed [31:0]             step_freq_k3;
  logic [DELAY_W-1:0]             active_delay_k3;
  logic [PHASE_W-1:0]             active_phase_k3;
  logic [FREQ_W-1:0]              active_freq_k3;

  logic signed [21:0]             new_delay;

  assign ours = meas_valid && meas_chain[4:3] == chan_id;

  // Starts go straight to the chain's drop flags
  assign start_valid  = ours && meas_start;
  assign start_chain  = meas_chain[2:0];
  assign start_buffer = meas_buffer;

  // TAKE THE RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_k1 <= 1'b0;
    end else begin
      valid_k1 <= ours && !meas_start;
    end
  end

  always_ff @(posedge clk) begin
    chain_k1     <= meas_chain[2:0];
    buffer_k1    <= meas_buffer;
    delay_err_k1 <= meas_delay_err;
    phase_err_k1 <= meas_phase_err;
  end

  // ERRORS AGAINST THE SET POINTS
  // A result with every part of the loop off still counts, sets the pending flag and writes nothing
  assign control = loop_control[chain_k1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_k2 <= 1'b0;
    end else begin
      valid_k2 <= valid_k1;
    end
  end

  always_ff @(posedge clk) begin
    chain_k2       <= chain_k1;
    buffer_k2      <= buffer_k1;
    enable_k2      <= control[14:12];
    shift_k2       <= control[11:0];
    error_delay_k2 <= 21'(signed'(delay_err_k1)) - 21'(signed'(set_delay[chain_k1]));
    error_phase_k2 <= phase_err_k1 - set_phase[chain_k1];
  end

  // GAINS
  assign error_freq = 32'(error_phase_k2) <<< 8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_k3 <= 1'b0;
    end else begin
      valid_k3 <= valid_k2;
    end
  end

  always_ff @(posedge clk) begin
    chain_k3      <= chain_k2;
    buffer_k3     <= buffer_k2;
    enable_k3     <= enable_k2;
    step_delay_k3 <= error_delay_k2 >>> shift_k2[3:0];
    step_phase_k3 <= error_phase_k2 >>> shift_k2[7:4];
    step_freq_k3  <= error_freq >>> shift_k2[11:8];
  end

  // NEW SETTINGS FROM THE ACTIVE COPY
  always_ff @(posedge clk) begin
    active_delay_k3 <= active_delay[chain_k2];
    active_phase_k3 <= active_phase[chain_k2];
    active_freq_k3  <= active_freq[chain_k2];
  end

  assign new_delay = 22'(active_delay_k3) - 22'(step_delay_k3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= valid_k3;
    end
  end

  always_ff @(posedge clk) begin
    loop_chain        <= chain_k3;
    loop_buffer       <= buffer_k3;
    loop_delay_enable <= enable_k3[0];
    loop_phase_enable <= enable_k3[1];
    loop_freq_enable  <= enable_k3[2];
    if (new_delay < 22'sd0) begin
      loop_delay <= '0;
    end else if (new_delay > 22'sd65535) begin
      loop_delay <= 16'hFFFF;
    end else begin
      loop_delay <= new_delay[DELAY_W-1:0];
    end
    loop_phase <= active_phase_k3 - step_phase_k3;
    loop_freq  <= active_freq_k3 - step_freq_k3;
  end

endmodule
