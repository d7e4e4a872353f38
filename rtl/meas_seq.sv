// Measurement sequencer: requests, capture buffers, the capture handshake and the measurement bus.
module meas_seq
  import txcal_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        link_clear,      // capture crossing, core side cleared
  input  logic                        link_run,        // capture crossing, core side running

  // REQUESTS
  input  logic                        start_write,
  input  logic [4:0]                  start_chain,
  input  logic [15:0]                 obs_offset,
  input  logic [CHANS-1:0][CHAINS_PER_CHAN-1:0] chan_pending,
  input  logic [LANES-1:0]            lane_aligned,
  input  logic [CHAINS-1:0]           chain_valid,

  // REFERENCE CAPTURE
  output logic [4:0]                  tap_chain,
  output logic                        ref_start,
  output logic                        ref_buffer,
  output logic                        ref_abort,
  input  logic                        ref_done,
  input  logic [15:0]                 ref_stamp,
  input  logic                        ref_all_valid,
  input  logic [31:0]                 ref_energy,

  // OBSERVATION CAPTURE CROSSING
  output logic                        start_toggle,
  output logic [3:0]                  start_tag,       // buffer, capture number
  output logic [15:0]                 start_offset,
  input  logic                        done_toggle,
  input  logic [3:0]                  done_tag,
  input  logic [15:0]                 done_stamp,
  input  logic                        done_clip,

  // CORRELATOR
  output logic                        corr_start,
  output logic                        corr_buffer,
  output logic [4:0]                  corr_chain,
  output logic                        corr_abort,
  input  logic                        corr_done,

  // ERROR DETECTOR
  output logic                        err_start,
  output logic [4:0]                  err_chain,
  output logic                        err_buffer,
  output logic [15:0]                 err_stamp_diff,
  output logic                        err_all_valid,
  output logic [31:0]                 err_energy,
  output logic                        err_clip,
  output logic                        err_abort,
  input  logic                        err_busy,
  input  logic                        err_result,
  input  logic [3:0]                  err_code,
  input  logic [4:0]                  err_result_chain,
  input  logic                        err_result_buffer,
  input  logic                        err_send,
  input  logic [19:0]                 err_delay,
  input  logic [15:0]                 err_phase,

  // MEASUREMENT BUS, ONE COPY PER PARTITION
  output logic [CHANS-1:0]            meas_valid,
  output logic [CHANS-1:0]            meas_start,
  output logic [CHANS-1:0][4:0]       meas_chain,
  output logic [CHANS-1:0]            meas_buffer,
  output logic [CHANS-1:0][19:0]      meas_delay_err,
  output logic [CHANS-1:0][15:0]      meas_phase_err,

  // STATUS
  output logic                        capture_busy,
  output logic                        correlator_busy,
  output logic [3:0]                  last_code,
  output logic [4:0]                  last_chain,
  output logic [15:0]                 count_refused
);

  typedef enum logic [1:0] {
    FREE,
    CAPTURE,
    FULL,
    CORRELATE
  } buffer_state_t;

  // BUFFERS
  buffer_state_t [1:0] buffer_state;
  logic [1:0][4:0]     buffer_chain;
  logic [1:0][15:0]    buffer_ref_stamp;
  logic [1:0]          buffer_all_valid;
  logic [1:0][31:0]    buffer_energy;
  logic [1:0][15:0]    buffer_obs_stamp;
  logic [1:0]          buffer_clip;
  logic                free_buffer;
  logic                any_free;
  logic                any_full;
  logic                full_buffer;

  assign any_free    = (buffer_state[0] == FREE) | (buffer_state[1] == FREE);
  assign free_buffer = buffer_state[0] != FREE;
  assign any_full    = (buffer_state[0] == FULL) | (buffer_state[1] == FULL);
  assign full_buffer = buffer_state[0] != FULL;

  // PENDING FLAGS FROM THE PARTITIONS
  // Carried back through one transport stage, as the measurement bus goes out
  // through one.
  logic [CHAINS-1:0] pending_back;
  logic [CHAINS-1:0] pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_back <= '0;
      pending      <= '0;
    end else begin
      pending_back <= chan_pending;
      pending      <= pending_back;
    end
  end

  // REQUEST CHECKS
  // The chain's own flags are looked up in the cycle of the write, and the
  // request is decided one cycle later.
  logic       request;
  logic [4:0] request_chain;
  logic       request_pending;
  logic       request_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request         <= 1'b0;
      request_chain   <= '0;
      request_pending <= 1'b0;
      request_invalid <= 1'b0;
    end else begin
      request         <= start_write;
      request_chain   <= start_chain;
      request_pending <= pending[start_chain];
      request_invalid <= ~lane_aligned[start_chain[4:2]] | ~chain_valid[start_chain];
    end
  end

  logic       capturing;
  logic       capture_buffer;
  logic       ref_finished;
  logic       obs_finished;
  logic [2:0] capture_number;
  logic       correlating;
  logic       corr_buffer_held;
  logic [4:0] latest_chain;
  logic       refuse;
  logic [3:0] refuse_code;
  logic       accept;
  logic       in_flight;
  logic       abandon;

  always_comb begin
    refuse      = request;
    refuse_code = CODE_NONE;
    if (request_pending) begin
      refuse_code = CODE_REFUSED_PENDING;
    end else if (request_invalid) begin
      refuse_code = CODE_REFUSED_INVALID;
    end else if (capturing || !any_free || !link_run) begin
      refuse_code = CODE_REFUSED_BUSY;
    end else begin
      refuse = 1'b0;
    end
  end

  assign accept    = request & ~refuse;
  // The error detector's busy rises a cycle after err_start, so err_start fills the gap
  assign in_flight = capturing | any_full | correlating | err_start | err_busy;
  assign abandon   = ~link_run & in_flight;

  // DONE TOGGLE
  logic done_sync;
  logic done_level;
  logic done_seen;
  logic done_event;
  logic done_match;

  cdc_sync u_done_sync (
    .clk      (clk),
    .rst_n    (!link_clear),
    .async_in (done_toggle),
    .sync_out (done_sync)
  );

  assign done_event = link_run & (done_level != done_seen);
  assign done_match = capturing & ~obs_finished & (done_tag == {capture_buffer, capture_number});

  // START TOGGLE AND DONE CAPTURE, REGISTERS OF THE CROSSING
  always_ff @(posedge clk) begin
    if (link_clear) begin
      start_toggle   <= 1'b0;
      start_tag      <= '0;
      start_offset   <= '0;
      capture_number <= '0;
      done_level     <= 1'b0;
      done_seen      <= 1'b0;
    end else if (link_run) begin
      done_level <= done_sync;
      if (done_event) begin
        done_seen <= done_level;
      end
      if (accept) begin
        start_toggle   <= ~start_toggle;
        start_tag      <= {free_buffer, capture_number + 3'd1};
        start_offset   <= obs_offset;
        capture_number <= capture_number + 3'd1;
      end
    end
  end

  // CAPTURE AND CORRELATION SEQUENCE
  logic       corr_go;

  assign corr_go = any_full & ~correlating & ~corr_start & ~err_busy & ~err_start & ~abandon;

  // RESULT RETIREMENT
  // A result passes the partition's loop filter before its drop flag is read, four cycles more than
  // a start on the same bus takes to reach that flag. The buffer is therefore held for RETIRE_CYCLES
  // after the error detector's result, so that a start which takes it again cannot reach the flag
  // first. Results are a correlation apart, so one held buffer index serves.
  localparam int RETIRE_CYCLES = 8;

  logic [RETIRE_CYCLES-1:0] retire_line;
  logic                     retire_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      retire_line <= '0;
    end else begin
      retire_line <= RETIRE_CYCLES'({retire_line, err_result});
    end
  end

  always_ff @(posedge clk) begin
    if (err_result) begin
      retire_buffer <= corr_buffer_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state     <= {FREE, FREE};
      buffer_chain     <= '0;
      capturing        <= 1'b0;
      capture_buffer   <= 1'b0;
      ref_finished     <= 1'b0;
      obs_finished     <= 1'b0;
      correlating      <= 1'b0;
      corr_buffer_held <= 1'b0;
      latest_chain     <= '0;
      tap_chain        <= '0;
      ref_start        <= 1'b0;
      ref_buffer       <= 1'b0;
      ref_abort        <= 1'b0;
      corr_start       <= 1'b0;
      corr_buffer      <= 1'b0;
      corr_chain       <= '0;
      corr_abort       <= 1'b0;
      err_start        <= 1'b0;
      err_abort        <= 1'b0;
    end else begin
      ref_start  <= 1'b0;
      ref_abort  <= 1'b0;
      corr_start <= 1'b0;
      corr_abort <= 1'b0;
      err_start  <= 1'b0;
      err_abort  <= 1'b0;

      if (abandon) begin
        buffer_state <= {FREE, FREE};
        capturing    <= 1'b0;
        correlating  <= 1'b0;
        ref_abort    <= 1'b1;
        corr_abort   <= 1'b1;
        err_abort    <= 1'b1;
      end else begin
        // new capture
        if (accept) begin
          buffer_state[free_buffer] <= CAPTURE;
          buffer_chain[free_buffer] <= request_chain;
          capturing                 <= 1'b1;
          capture_buffer            <= free_buffer;
          ref_finished              <= 1'b0;
          obs_finished              <= 1'b0;
          latest_chain              <= request_chain;
          tap_chain                 <= request_chain;
          ref_start                 <= 1'b1;
          ref_buffer                <= free_buffer;
        end

        // capture results
        if (capturing && ref_done) begin
          ref_finished <= 1'b1;
        end
        if (done_event && done_match) begin
          obs_finished <= 1'b1;
        end
        if (capturing && ref_finished && obs_finished) begin
          buffer_state[capture_buffer] <= FULL;
          capturing                    <= 1'b0;
        end

        // correlation
        if (corr_go) begin
          buffer_state[full_buffer] <= CORRELATE;
          correlating               <= 1'b1;
          corr_buffer_held          <= full_buffer;
          corr_start                <= 1'b1;
          corr_buffer               <= full_buffer;
          corr_chain                <= buffer_chain[full_buffer];
        end
        // The measurement bus tags each start and result with its buffer, so two measurements in
        // flight must never share one. A buffer is free again only once the partition has judged
        // its result against the buffer's drop flag.
        if (correlating && corr_done) begin
          correlating <= 1'b0;
          err_start   <= 1'b1;
        end
        if (retire_line[RETIRE_CYCLES-1]) begin
          buffer_state[retire_buffer] <= FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capturing && ref_done) begin
      buffer_ref_stamp[capture_buffer] <= ref_stamp;
      buffer_all_valid[capture_buffer] <= ref_all_valid;
      buffer_energy[capture_buffer]    <= ref_energy;
    end
    if (done_event && done_match) begin
      buffer_obs_stamp[capture_buffer] <= done_stamp;
      buffer_clip[capture_buffer]      <= done_clip;
    end
  end

  // ERROR DETECTOR DESCRIPTOR, VALID WITH err_start
  always_ff @(posedge clk) begin
    if (correlating && corr_done) begin
      err_chain      <= buffer_chain[corr_buffer_held];
      err_buffer     <= corr_buffer_held;
      err_stamp_diff <= buffer_obs_stamp[corr_buffer_held] - buffer_ref_stamp[corr_buffer_held];
      err_all_valid  <= buffer_all_valid[corr_buffer_held];
      err_energy     <= buffer_energy[corr_buffer_held];
      err_clip       <= buffer_clip[corr_buffer_held];
    end
  end

  // STATUS
  // A refusal in the same cycle as another outcome is recorded last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_code     <= CODE_NONE;
      last_chain    <= '0;
      count_refused <= '0;
    end else begin
      if (err_result) begin
        last_code  <= err_code;
        last_chain <= err_result_chain;
      end
      if (abandon) begin
        last_code  <= CODE_ABANDONED;
        last_chain <= latest_chain;
      end
      if (refuse) begin
        last_code     <= refuse_code;
        last_chain    <= request_chain;
        count_refused <= count_refused + 16'd1;
      end
    end
  end

  assign capture_busy    = capturing;
  // Held through err_start, before the error detector's busy rises, and through err_result, before the
  // last code is written, so that bits 1:0 of MEAS_STATUS never read idle ahead of the result.
  assign correlator_busy = any_full | correlating | err_start | err_busy | err_result;

  // MEASUREMENT BUS
  // A start goes out at once. A result that meets a start waits one cycle.
  logic        result_held;
  logic        bus_valid;
  logic        bus_start;
  logic [4:0]  bus_chain;
  logic        bus_buffer;
  logic [19:0] bus_delay;
  logic [15:0] bus_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_held <= 1'b0;
      bus_valid   <= 1'b0;
      bus_start   <= 1'b0;
      bus_chain   <= '0;
      bus_buffer  <= 1'b0;
      bus_delay   <= '0;
      bus_phase   <= '0;
    end else begin
      bus_valid <= accept | err_send | result_held;
      if (accept) begin
        bus_start   <= 1'b1;
        bus_chain   <= request_chain;
        bus_buffer  <= free_buffer;
        bus_delay   <= '0;
        bus_phase   <= '0;
        result_held <= err_send | result_held;
      end else begin
        bus_start   <= 1'b0;
        bus_chain   <= err_result_chain;
        bus_buffer  <= err_result_buffer;
        bus_delay   <= err_delay;
        bus_phase   <= err_phase;
        result_held <= 1'b0;
      end
    end
  end

  // TRANSPORT STAGE AND PARTITION PIN STAGE
  // One stage half way to each partition and one at its pins. Only valid is
  // reset; the partition reads the rest with it.
  logic [CHANS-1:0]       hop_valid;
  logic [CHANS-1:0]       hop_start;
  logic [CHANS-1:0][4:0]  hop_chain;
  logic [CHANS-1:0]       hop_buffer;
  logic [CHANS-1:0][19:0] hop_delay;
  logic [CHANS-1:0][15:0] hop_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_valid  <= '0;
      meas_valid <= '0;
    end else begin
      for (int p = 0; p < CHANS; p++) begin
        hop_valid[p]  <= bus_valid;
        meas_valid[p] <= hop_valid[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < CHANS; p++) begin
      hop_start[p]      <= bus_start;
      hop_chain[p]      <= bus_chain;
      hop_buffer[p]     <= bus_buffer;
      hop_delay[p]      <= bus_delay;
      hop_phase[p]      <= bus_phase;
      meas_start[p]     <= hop_start[p];
      meas_chain[p]     <= hop_chain[p];
      meas_buffer[p]    <= hop_buffer[p];
      meas_delay_err[p] <= hop_delay[p];
      meas_phase_err[p] <= hop_phase[p];
    end
  end

endmodule
