// Shadow settings, set points, loop controls and flags of the partition's chains.
module chan_settings
  import txcal_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_enable,

  // SOFTWARE WRITES
  input  logic                                        write_valid,
  input  logic [2:0]                                  write_chain,
  input  logic [2:0]                                  write_reg,
  input  logic [31:0]                                 write_data,

  // LOOP RESULTS
  input  logic                                        loop_valid,
  input  logic [2:0]                                  loop_chain,
  input  logic                                        loop_buffer,
  input  logic                                        loop_delay_enable,
  input  logic                                        loop_phase_enable,
  input  logic                                        loop_freq_enable,
  input  logic [DELAY_W-1:0]                          loop_delay,
  input  logic [PHASE_W-1:0]                          loop_phase,
  input  logic [FREQ_W-1:0]                           loop_freq,

  // MEASUREMENT STARTS
  input  logic                                        start_valid,
  input  logic [2:0]                                  start_chain,
  input  logic                                        start_buffer,

  // SNAPSHOT EVENTS OF THE LANES
  input  logic [LANES_PER_CHAN-1:0]                   take_valid,
  input  logic [LANES_PER_CHAN-1:0][1:0]              take_chain,
  input  logic [LANES_PER_CHAN-1:0]                   activate_valid,
  input  logic [LANES_PER_CHAN-1:0][1:0]              activate_chain,
  input  logic [LANES_PER_CHAN-1:0]                   activate_differs,

  // REGISTERS
  output logic [CHAINS_PER_CHAN-1:0][DELAY_W-1:0]      shadow_delay,
  output logic [CHAINS_PER_CHAN-1:0][PHASE_W-1:0]      shadow_phase,
  output logic [CHAINS_PER_CHAN-1:0][FREQ_W-1:0]       shadow_freq,
  output logic [CHAINS_PER_CHAN-1:0][MEAS_DELAY_W-1:0] set_delay,
  output logic [CHAINS_PER_CHAN-1:0][PHASE_W-1:0]      set_phase,
  output logic [CHAINS_PER_CHAN-1:0][14:0]             loop_control,
  output logic [CHAINS_PER_CHAN-1:0]                   pending,
  output logic [CHAINS_PER_CHAN-1:0]                   changed,
  output logic [CHAINS_PER_CHAN-1:0]                   dropped,
  output logic [CHAINS_PER_CHAN-1:0][7:0]              update_count
);

  for (genvar chain = 0; chain < CHAINS_PER_CHAN; chain++) begin : g_chain
    localparam int LANE  = chain / CHAINS_PER_LANE;
    localparam int INDEX = chain % CHAINS_PER_LANE;

    logic        software_write;
    logic        write_delay;
    logic        write_phase;
    logic        write_freq;
    logic        write_shadow;
    logic        write_set_delay;
    logic        write_set_phase;
    logic        write_loop;
    logic        loop_hit;
    logic        loop_apply;
    logic        take;
    logic        activate;
    logic        start;
    logic [1:0]  disturbed;      // per capture buffer
    logic        update_new;
    logic        update_taken;
    logic        change_new;
    logic        change_taken;
    logic        software_new;
    logic        software_taken;

    logic        delay_clk;
    logic        phase_clk;
    logic        freq_clk;
    logic        set_delay_clk;
    logic        set_phase_clk;
    logic        loop_clk;
    logic [DELAY_W-1:0]      delay_reg;
    logic [PHASE_W-1:0]      phase_reg;
    logic [FREQ_W-1:0]       freq_reg;
    logic [MEAS_DELAY_W-1:0] set_delay_reg;
    logic [PHASE_W-1:0]      set_phase_reg;
    logic [14:0]             loop_reg;
    logic                    dropped_reg;
    logic [7:0]              count_reg;

    // DECODE
    assign software_write  = write_valid && write_chain == 3'(chain);
    assign write_delay     = software_write && write_reg == REG_DELAY;
    assign write_phase     = software_write && write_reg == REG_PHASE;
    assign write_freq      = software_write && write_reg == REG_FREQ;
    assign write_set_delay = software_write && write_reg == REG_SET_DELAY;
    assign write_set_phase = software_write && write_reg == REG_SET_PHASE;
    assign write_loop      = software_write && write_reg == REG_LOOP;
    assign write_shadow    = write_delay || write_phase || write_freq;

    // Software wins over a loop result in the same cycle
    assign loop_hit   = loop_valid && loop_chain == 3'(chain);
    assign loop_apply = loop_hit && !disturbed[loop_buffer] && !write_shadow;

    assign take     = take_valid[LANE] && take_chain[LANE] == 2'(INDEX);
    assign activate = activate_valid[LANE] && activate_chain[LANE] == 2'(INDEX);
    assign start    = start_valid && start_chain == 3'(chain);

    // SHADOW COPY
    // Every bank is gated; its gate opens in reset so that it clears
    clk_gate u_delay_gate (
      .clk         (clk),
      .enable      (!rst_n || write_delay || (loop_apply && loop_delay_enable)),
      .test_enable (test_enable),
      .gated_clk   (delay_clk)
    );

    clk_gate u_phase_gate (
      .clk         (clk),
      .enable      (!rst_n || write_phase || (loop_apply && loop_phase_enable)),
      .test_enable (test_enable),
      .gated_clk   (phase_clk)
    );

    clk_gate u_freq_gate (
      .clk         (clk),
      .enable      (!rst_n || write_freq || (loop_apply && loop_freq_enable)),
      .test_enable (test_enable),
      .gated_clk   (freq_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (!rst_n) begin
        delay_reg <= '0;
      end else if (write_delay) begin
        delay_reg <= write_data[DELAY_W-1:0];
      end else begin
        delay_reg <= loop_delay;
      end
    end

    always_ff @(posedge phase_clk) begin
      if (!rst_n) begin
        phase_reg <= '0;
      end else if (write_phase) begin
        phase_reg <= write_data[PHASE_W-1:0];
      end else begin
        phase_reg <= loop_phase;
      end
    end

    always_ff @(posedge freq_clk) begin
      if (!rst_n) begin
        freq_reg <= '0;
      end else if (write_freq) begin
        freq_reg <= write_data;
      end else begin
        freq_reg <= loop_freq;
      end
    end

    // SET POINTS AND LOOP CONTROL
    clk_gate u_set_delay_gate (
      .clk         (clk),
      .enable      (!rst_n || write_set_delay),
      .test_enable (test_enable),
      .gated_clk   (set_delay_clk)
    );

    clk_gate u_set_phase_gate (
      .clk         (clk),
      .enable      (!rst_n || write_set_phase),
      .test_enable (test_enable),
      .gated_clk   (set_phase_clk)
    );

    clk_gate u_loop_gate (
      .clk         (clk),
      .enable      (!rst_n || write_loop),
      .test_enable (test_enable),
      .gated_clk   (loop_clk)
    );

    always_ff @(posedge set_delay_clk) begin
      if (!rst_n) begin
        set_delay_reg <= '0;
      end else begin
        set_delay_reg <= write_data[MEAS_DELAY_W-1:0];
      end
    end

    always_ff @(posedge set_phase_clk) begin
      if (!rst_n) begin
        set_phase_reg <= '0;
      end else begin
        set_phase_reg <= write_data[PHASE_W-1:0];
      end
    end

    always_ff @(posedge loop_clk) begin
      if (!rst_n) begin
        loop_reg <= '0;
      end else begin
        loop_reg <= write_data[14:0];
      end
    end

    // FLAGS
    // A snapshot holds every write made before it, so the flags of a write made in the
    // same cycle as the copy stay with the shadow copy.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_new   <= 1'b0;
        update_taken <= 1'b0;
        change_new   <= 1'b0;
        change_taken <= 1'b0;
      end else begin
        if (loop_apply) begin
          update_new <= 1'b1;
        end else if (take) begin
          update_new <= 1'b0;
        end

        if (write_shadow || loop_apply) begin
          change_new <= 1'b1;
        end else if (take) begin
          change_new <= 1'b0;
        end

        if (take) begin
          update_taken <= update_taken || update_new;
          change_taken <= change_taken || change_new;
        end else if (activate) begin
          update_taken <= 1'b0;
          change_taken <= 1'b0;
        end
      end
    end

    // SOFTWARE WRITE NOT YET ACTIVE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        software_new   <= 1'b0;
        software_taken <= 1'b0;
      end else begin
        if (write_shadow) begin
          software_new <= 1'b1;
        end else if (take) begin
          software_new <= 1'b0;
        end

        if (take) begin
          software_taken <= software_taken || software_new;
        end else if (activate) begin
          software_taken <= 1'b0;
        end
      end
    end

    // DROP FLAGS
    // Each measurement in flight has a capture buffer of its own, so a flag per buffer judges it alone.
    // A start clears its flag only if the shadow copy holds no software write that is still to go active.
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          disturbed[buffer] <= 1'b1;
        end else if (write_shadow || (activate && activate_differs[LANE])) begin
          disturbed[buffer] <= 1'b1;
        end else if (start && start_buffer == 1'(buffer)) begin
          disturbed[buffer] <= software_new || software_taken;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dropped_reg <= 1'b0;
        count_reg   <= '0;
      end else if (loop_apply) begin
        dropped_reg <= 1'b0;
        count_reg   <= count_reg + 8'd1;
      end else if (loop_hit) begin
        dropped_reg <= 1'b1;
      end
    end

    assign shadow_delay[chain] = delay_reg;
    assign shadow_phase[chain] = phase_reg;
    assign shadow_freq[chain]  = freq_reg;
    assign set_delay[chain]    = set_delay_reg;
    assign set_phase[chain]    = set_phase_reg;
    assign loop_control[chain] = loop_reg;
    assign pending[chain]      = update_new || update_taken;
    assign changed[chain]      = change_new || change_taken;
    assign dropped[chain]      = dropped_reg;
    assign update_count[chain] = count_reg;
  end

endmodule
