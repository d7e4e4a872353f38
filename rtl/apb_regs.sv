// APB3 slave, its request and acknowledge crossing to the core clock, and the top registers.
module apb_regs
  import txcal_pkg::*;
(
  // APB DOMAIN
  input  logic        pclk,
  input  logic        apb_rst_n,           // APB reset, synchronized
  input  logic        apb_link_clear,      // register crossing, APB side cleared
  input  logic        apb_link_run,        // register crossing, APB side running
  input  logic        core_reset_apb,      // core side's reset request, seen in pclk
  input  logic        core_up_apb,         // core out of reset, seen in pclk
  input  logic        obs_up_apb,          // observation domain out of reset, seen in pclk
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [12:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_link_clear,     // register crossing, core side cleared
  input  logic        core_link_run,       // register crossing, core side running

  // TOP REGISTERS
  output logic [15:0] obs_offset,
  output logic [31:0] ref_energy_min,
  output logic [31:0] peak_min,
  output logic        meas_start_write,
  output logic [4:0]  meas_start_chain,
  output logic        offset_clear,
  input  logic        capture_busy,
  input  logic        correlator_busy,
  input  logic        offset_valid,
  input  logic [15:0] offset,
  input  logic [3:0]  last_code,
  input  logic [4:0]  last_chain,
  input  logic [19:0] meas_delay,
  input  logic [15:0] meas_phase,
  input  logic [31:0] corr_cycles,
  input  logic [15:0] count_sent,
  input  logic [15:0] count_failed,
  input  logic [15:0] count_refused,
  input  logic [31:0] ref_energy,
  input  logic [31:0] peak_power,

  // PARTITION REGISTERS
  output logic        cfg_request,
  output logic        cfg_write,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata,

  // LAG STORE
  output logic        lag_read,
  output logic [9:0]  lag_addr,
  input  logic        lag_valid,
  input  logic [31:0] lag_rdata
);

  // ---------------------------------------------------------------------------
  // APB DOMAIN

  // REQUEST, ACKNOWLEDGE AND COMMIT TOGGLES
  // A write to the core domain is acknowledged at once and applied only when
  // its commit toggle arrives, which is sent as the transfer completes. A
  // write cut by an APB reset is never committed and so has no effect. The
  // APB reset freezes the toggles and only the reset handshake clears them,
  // so a commit sent just before the reset is still taken by the core.
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_sync;
  logic        ack_level;
  logic        ack_seen;
  logic        ack_event;
  logic        req_toggle;
  logic [10:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        commit_toggle;
  logic        commit_due;

  cdc_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (!apb_link_clear),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  assign ack_event = apb_link_run & (ack_level != ack_seen);

  // TRANSFER
  logic setup;
  logic block_status;
  logic core_ready;
  logic busy;
  logic pending;
  logic send;
  logic complete;

  // A transfer starts at its setup phase, or at its access phase when the
  // setup phase fell in the last cycle of an APB reset
  assign setup        = apb_sel & ~busy;
  assign block_status = apb_addr[12:2] == 11'd0;
  assign core_ready   = core_up_apb & ~core_reset_apb;
  assign complete     = busy & apb_ready & apb_sel & apb_enable;

  // An access that finds the crossing restarting after an APB reset is sent once it runs
  assign send = apb_link_run & ((setup & ~block_status & core_ready) | pending);

  always_ff @(posedge pclk) begin
    if (apb_link_clear) begin
      req_toggle    <= 1'b0;
      ack_level     <= 1'b0;
      ack_seen      <= 1'b0;
      commit_toggle <= 1'b0;
      commit_due    <= 1'b0;
    end else if (apb_link_run) begin
      ack_level <= ack_sync;
      if (ack_event) begin
        ack_seen   <= ack_level;
        commit_due <= req_write;
      end
      if (send) begin
        req_toggle <= ~req_toggle;
      end
      if (complete && commit_due) begin
        commit_toggle <= ~commit_toggle;
        commit_due    <= 1'b0;
      end
    end
  end

  // Held from the setup phase until the next one, while the core may read them
  always_ff @(posedge pclk) begin
    if (apb_rst_n && setup && !block_status) begin
      req_addr  <= apb_addr[12:2];
      req_write <= apb_write;
      req_wdata <= apb_wdata;
    end
  end

  // An access while the core is down, or cut by a core reset, ends with an error
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      busy       <= 1'b0;
      pending    <= 1'b0;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
    end else begin
      if (setup) begin
        busy <= 1'b1;
        if (block_status) begin
          apb_ready  <= 1'b1;
          apb_slverr <= 1'b0;
          apb_rdata  <= {30'd0, obs_up_apb, core_up_apb};
        end else if (!core_ready) begin
          apb_ready  <= 1'b1;
          apb_slverr <= 1'b1;
          apb_rdata  <= '0;
        end else begin
          pending <= !apb_link_run;
        end
      end else if (busy && !apb_ready) begin
        if (core_reset_apb) begin
          apb_ready  <= 1'b1;
          apb_slverr <= 1'b1;
          apb_rdata  <= '0;
          pending    <= 1'b0;
        end else if (ack_event) begin
          apb_ready  <= 1'b1;
          apb_slverr <= 1'b0;
          apb_rdata  <= ack_rdata;
        end else if (apb_link_run) begin
          pending <= 1'b0;
        end
      end else if (complete) begin
        busy       <= 1'b0;
        apb_ready  <= 1'b0;
        apb_slverr <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // CORE DOMAIN

  // REQUEST AND COMMIT TOGGLES
  logic req_sync;
  logic req_level;
  logic req_seen;
  logic req_event;
  logic commit_sync;
  logic commit_level;
  logic commit_seen;
  logic commit_event;

  cdc_sync u_req_sync (
    .clk      (clk),
    .rst_n    (!core_link_clear),
    .async_in (req_toggle),
    .sync_out (req_sync)
  );

  cdc_sync u_commit_sync (
    .clk      (clk),
    .rst_n    (!core_link_clear),
    .async_in (commit_toggle),
    .sync_out (commit_sync)
  );

  assign req_event    = req_level != req_seen;
  assign commit_event = commit_level != commit_seen;

  // ACCESS SEQUENCE
  // A commit is taken before a request. The next request leaves the APB side
  // at least one pclk cycle after the commit, so it can never overtake it.
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    HELD,
    APPLY,
    WAIT_CFG,
    WAIT_LAG
  } state_t;

  state_t      state;
  logic [10:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        top_block;
  logic        chan_block;
  logic        lag_block;
  logic [31:0] top_rdata;
  logic        respond;
  logic [31:0] response;

  assign top_block  = access_addr[10:8] == 3'b000;
  assign chan_block = (access_addr[10:8] == 3'b001) | (access_addr[10:6] == 5'b01000);
  assign lag_block  = access_addr[10];

  always_comb begin
    respond  = 1'b0;
    response = '0;
    case (state)
      DECODE: begin
        if (access_write || top_block) begin
          respond  = 1'b1;
          response = access_write ? 32'd0 : top_rdata;
        end else if (!chan_block && !lag_block) begin
          respond = 1'b1;
        end
      end
      WAIT_CFG: begin
        respond  = cfg_done;
        response = cfg_rdata;
      end
      WAIT_LAG: begin
        respond  = lag_valid;
        response = lag_rdata;
      end
      default: begin
      end
    endcase
  end

  // Frozen, with nothing sent to the partitions, while the core's own reset
  // request waits for the APB side
  always_ff @(posedge clk) begin
    if (core_link_clear) begin
      req_level    <= 1'b0;
      req_seen     <= 1'b0;
      commit_level <= 1'b0;
      commit_seen  <= 1'b0;
      state        <= IDLE;
      access_addr  <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
      ack_toggle   <= 1'b0;
      ack_rdata    <= '0;
      cfg_request  <= 1'b0;
      lag_read     <= 1'b0;
    end else if (core_link_run) begin
      req_level    <= req_sync;
      commit_level <= commit_sync;
      cfg_request  <= 1'b0;
      lag_read     <= 1'b0;
      case (state)
        IDLE: begin
          if (req_event) begin
            req_seen     <= req_level;
            access_addr  <= req_addr;
            access_write <= req_write;
            access_wdata <= req_wdata;
            state        <= DECODE;
          end
        end
        DECODE: begin
          if (access_write) begin
            state <= HELD;
          end else if (chan_block) begin
            cfg_request <= 1'b1;
            state       <= WAIT_CFG;
          end else if (lag_block) begin
            lag_read <= 1'b1;
            state    <= WAIT_LAG;
          end else begin
            state <= IDLE;
          end
        end
        HELD: begin
          if (commit_event) begin
            commit_seen <= commit_level;
            state       <= APPLY;
          end
        end
        APPLY: begin
          cfg_request <= chan_block;
          state       <= IDLE;
        end
        WAIT_CFG: begin
          if (cfg_done) begin
            state <= IDLE;
          end
        end
        WAIT_LAG: begin
          if (lag_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (respond) begin
        ack_toggle <= ~ack_toggle;
        ack_rdata  <= response;
      end
    end else begin
      cfg_request <= 1'b0;
      lag_read    <= 1'b0;
    end
  end

  assign cfg_write = access_write;
  assign cfg_addr  = access_addr[9:0];
  assign cfg_wdata = access_wdata;
  assign lag_addr  = access_addr[9:0];

  // TOP REGISTERS
  logic top_write;

  assign top_write = (state == APPLY) & top_block & core_link_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_offset       <= '0;
      ref_energy_min   <= 32'h0000_1000;
      peak_min         <= 32'h0000_0001;
      meas_start_write <= 1'b0;
      meas_start_chain <= '0;
      offset_clear     <= 1'b0;
    end else begin
      meas_start_write <= 1'b0;
      offset_clear     <= 1'b0;
      if (top_write) begin
        case (access_addr[7:0])
          8'h04: begin
            meas_start_write <= 1'b1;
            meas_start_chain <= access_wdata[4:0];
          end
          8'h08: begin
            obs_offset <= access_wdata[15:0];
          end
          8'h09: begin
            ref_energy_min <= access_wdata;
          end
          8'h0A: begin
            peak_min <= access_wdata;
          end
          8'h0B: begin
            offset_clear <= access_wdata[31];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Word addresses: byte offset / 4
  always_comb begin
    case (access_addr[7:0])
      8'h05:   top_rdata = {11'd0, last_chain, 4'd0, last_code, 5'd0, offset_valid, correlator_busy, capture_busy};
      8'h06:   top_rdata = {12'd0, meas_delay};
      8'h07:   top_rdata = {16'd0, meas_phase};
      8'h08:   top_rdata = {16'd0, obs_offset};
      8'h09:   top_rdata = ref_energy_min;
      8'h0A:   top_rdata = peak_min;
      8'h0B:   top_rdata = {15'd0, offset_valid, offset};
      8'h0C:   top_rdata = corr_cycles;
      8'h0D:   top_rdata = {16'd0, count_sent};
      8'h0E:   top_rdata = {16'd0, count_failed};
      8'h0F:   top_rdata = {16'd0, count_refused};
      8'h10:   top_rdata = ref_energy;
      8'h11:   top_rdata = peak_power;
      default: top_rdata = '0;
    endcase
  end

endmodule
