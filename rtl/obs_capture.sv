// Observation capture into a double buffer of two-clock 128x64 register files.
module obs_capture
  import txcal_pkg::*;
(
  // OBSERVATION DOMAIN
  input  logic        obs_clk,
  input  logic        obs_rst_n,       // observation reset, synchronized
  input  logic        link_clear,      // capture crossing, observation side cleared
  input  logic        link_run,        // capture crossing, observation side running
  input  logic        test_enable,
  input  logic [31:0] obs_data,
  input  logic        obs_valid,

  // START FROM THE CORE, HELD STABLE BETWEEN TOGGLES
  input  logic        start_toggle,
  input  logic [3:0]  start_tag,       // buffer, capture number
  input  logic [15:0] start_offset,

  // DONE TO THE CORE, HELD STABLE BETWEEN TOGGLES
  output logic        done_toggle,
  output logic [3:0]  done_tag,
  output logic [15:0] done_stamp,      // sample count of the first observation sample
  output logic        done_clip,

  // CORE DOMAIN READ PORT
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic        read_buffer,
  input  logic [8:0]  read_addr,
  output logic [63:0] read_data
);

  // INPUT REGISTERS
  logic [31:0] in_data;
  logic        in_valid;
  logic [31:0] sample;
  logic        sample_clips;

  always_ff @(posedge obs_clk) begin
    in_data  <= obs_data;
    in_valid <= obs_valid;
  end

  assign sample       = in_valid ? in_data : '0;
  assign sample_clips = (sample[15:0] == 16'h8000) | (sample[15:0] == 16'h7FFF) | (sample[31:16] == 16'h8000) | (sample[31:16] == 16'h7FFF);

  // FREE-RUNNING SAMPLE COUNT
  logic [15:0] sample_count;

  always_ff @(posedge obs_clk) begin
    if (!obs_rst_n) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 16'd1;
    end
  end

  // START TOGGLE
  logic start_sync;
  logic start_level;
  logic start_seen;
  logic start_event;

  cdc_sync u_start_sync (
    .clk      (obs_clk),
    .rst_n    (!link_clear),
    .async_in (start_toggle),
    .sync_out (start_sync)
  );

  assign start_event = link_run & (start_level != start_seen);

  // SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  state_t      state;
  logic [15:0] wait_count;
  logic [3:0]  tag;
  logic [9:0]  index;
  logic        take;
  logic        take_last;
  logic        clip;
  logic [15:0] first_stamp;

  assign take      = link_run & ((state == RUN) | ((state == WAIT) & (wait_count == 16'd0)));
  assign take_last = take & (index == 10'(CAPTURE_LEN - 1));

  // Frozen, with no sample written, while the observation side's own reset
  // request waits for the core side
  always_ff @(posedge obs_clk) begin
    if (link_clear) begin
      start_level <= 1'b0;
      start_seen  <= 1'b0;
      state       <= IDLE;
      wait_count  <= '0;
      tag         <= '0;
      index       <= '0;
      clip        <= 1'b0;
      first_stamp <= '0;
      done_toggle <= 1'b0;
      done_tag    <= '0;
      done_stamp  <= '0;
      done_clip   <= 1'b0;
    end else if (link_run) begin
      start_level <= start_sync;
      if (start_event) begin
        start_seen <= start_level;
        state      <= WAIT;
        wait_count <= start_offset;
        tag        <= start_tag;
        index      <= '0;
      end else begin
        if (state == WAIT && wait_count != 16'd0) begin
          wait_count <= wait_count - 16'd1;
        end
        if (take) begin
          state <= RUN;
          index <= index + 10'd1;
          clip  <= (clip & (index != 10'd0)) | sample_clips;
        end
        if (take && index == 10'd0) begin
          first_stamp <= sample_count;
        end
        if (take_last) begin
          state       <= IDLE;
          done_toggle <= ~done_toggle;
          done_tag    <= tag;
          done_stamp  <= first_stamp;
          done_clip   <= clip | sample_clips;
        end
      end
    end
  end

  // DATAPATH CLOCK
  logic gated_obs_clk;

  clk_gate u_gate (
    .clk         (obs_clk),
    .enable      (state != IDLE),
    .test_enable (test_enable),
    .gated_clk   (gated_obs_clk)
  );

  // WRITE PINS, TWO SAMPLES A WORD
  logic [31:0]      even_sample;
  logic [63:0]      pin_wdata;
  logic [6:0]       pin_waddr;
  logic [1:0][3:0]  pin_wen;
  logic [8:0]       write_word;

  assign write_word = index[9:1];

  always_ff @(posedge gated_obs_clk) begin
    if (take && !index[0]) begin
      even_sample <= sample;
    end
    if (take && index[0]) begin
      pin_wdata <= {sample, even_sample};
      pin_waddr <= write_word[6:0];
    end
  end

  always_ff @(posedge obs_clk) begin
    if (!link_run) begin
      pin_wen <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int m = 0; m < 4; m++) begin
          pin_wen[b][m] <= take & index[0] & ~start_event & (tag[3] == b[0]) & (write_word[8:7] == m[1:0]);
        end
      end
    end
  end

  // READ PINS
  logic [1:0][6:0] pin_raddr;
  logic [1:0][3:0] pin_ren;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_raddr <= '0;
      pin_ren   <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        pin_raddr[b] <= read_addr[6:0];
        for (int m = 0; m < 4; m++) begin
          pin_ren[b][m] <= read_enable & (read_buffer == b[0]) & (read_addr[8:7] == m[1:0]);
        end
      end
    end
  end

  // REGISTER FILES, BUFFER b MACRO m HOLDS WORDS 128m .. 128m+127
  logic [1:0][3:0][63:0] macro_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar m = 0; m < 4; m++) begin : g_macro
      regfile_128x64 u_regfile (
        .test_enable (test_enable),
        .wclk  (obs_clk),
        .wen   (pin_wen[b][m]),
        .waddr (pin_waddr),
        .wdata (pin_wdata),
        .rclk  (clk),
        .ren   (pin_ren[b][m]),
        .raddr (pin_raddr[b]),
        .rdata (macro_rdata[b][m])
      );
    end
  end

  // READ SELECT, ALIGNED WITH THE WRAPPER'S READ REGISTER
  logic [2:0][2:0] read_select;

  always_ff @(posedge clk) begin
    read_select[0] <= {read_buffer, read_addr[8:7]};
    read_select[1] <= read_select[0];
    read_select[2] <= read_select[1];
  end

  // The eight macros span about 110 um, so the selected word is registered
  // once more before it travels to the correlator.
  always_ff @(posedge clk) begin
    read_data <= macro_rdata[read_select[2][2]][read_select[2][1:0]];
  end

endmodule
