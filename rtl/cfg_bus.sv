// Configuration bus to the four channel partitions, carried by register stages to each partition's pins.
module cfg_bus
  import txcal_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              link_rst_n,   // register crossing reset, core side

  // ACCESS FROM THE REGISTER CROSSING
  input  logic                              request,
  input  logic                              write,
  input  logic [CFG_ADDR_W-1:0]             addr,
  input  logic [31:0]                       wdata,
  output logic                              done,         // read data valid
  output logic [31:0]                       rdata,

  // PARTITION PORTS
  output logic [CHANS-1:0]                  cfg_valid,
  output logic [CHANS-1:0]                  cfg_write,
  output logic [CHANS-1:0][CFG_ADDR_W-1:0]  cfg_addr,
  output logic [CHANS-1:0][31:0]            cfg_wdata,
  input  logic [CHANS-1:0][31:0]            cfg_rdata,
  input  logic [CHANS-1:0]                  cfg_rvalid
);

  // Transport stages each way between the register port at the west edge
  // and the stage at a partition's pins. The far partition is about 400 um
  // away, more than one core cycle of buffered wire.
  localparam int HOPS = 2;

  // A read that no partition answers ends with zero after this many cycles
  localparam int TIMEOUT = CFG_LATENCY + 2 * HOPS + 9;

  // SHARED STAGE AT THE REGISTER PORT
  logic                  port_valid;
  logic                  port_write;
  logic [CFG_ADDR_W-1:0] port_addr;
  logic [31:0]           port_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= request;
    end
  end

  always_ff @(posedge clk) begin
    port_write <= write;
    port_addr  <= addr;
    port_wdata <= wdata;
  end

  // OUTBOUND STAGES, ONE CHAIN PER PARTITION
  logic [CHANS-1:0][HOPS-1:0]                 out_valid;
  logic [CHANS-1:0][HOPS-1:0]                 out_write;
  logic [CHANS-1:0][HOPS-1:0][CFG_ADDR_W-1:0] out_addr;
  logic [CHANS-1:0][HOPS-1:0][31:0]           out_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      cfg_valid <= '0;
    end else begin
      for (int p = 0; p < CHANS; p++) begin
        out_valid[p][0] <= port_valid;
        for (int h = 1; h < HOPS; h++) begin
          out_valid[p][h] <= out_valid[p][h-1];
        end
        cfg_valid[p] <= out_valid[p][HOPS-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < CHANS; p++) begin
      out_write[p][0] <= port_write;
      out_addr[p][0]  <= port_addr;
      out_wdata[p][0] <= port_wdata;
      for (int h = 1; h < HOPS; h++) begin
        out_write[p][h] <= out_write[p][h-1];
        out_addr[p][h]  <= out_addr[p][h-1];
        out_wdata[p][h] <= out_wdata[p][h-1];
      end
      cfg_write[p] <= out_write[p][HOPS-1];
      cfg_addr[p]  <= out_addr[p][HOPS-1];
      cfg_wdata[p] <= out_wdata[p][HOPS-1];
    end
  end

  // ANSWERS, REGISTERED AT EACH PARTITION, CARRIED BACK AND COMBINED
  logic [CHANS-1:0][31:0]           answer_data;
  logic [CHANS-1:0]                 answer_valid;
  logic [CHANS-1:0][HOPS-1:0][31:0] back_data;
  logic [CHANS-1:0][HOPS-1:0]       back_valid;
  logic [31:0]                      answer_any;
  logic                             answer_seen;
  logic [31:0]                      combined_data;
  logic                             combined_valid;

  always_comb begin
    answer_any  = '0;
    answer_seen = 1'b0;
    for (int p = 0; p < CHANS; p++) begin
      answer_any  = answer_any | back_data[p][HOPS-1];
      answer_seen = answer_seen | back_valid[p][HOPS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid   <= '0;
      answer_data    <= '0;
      back_valid     <= '0;
      back_data      <= '0;
      combined_valid <= 1'b0;
      combined_data  <= '0;
    end else begin
      for (int p = 0; p < CHANS; p++) begin
        answer_valid[p]  <= cfg_rvalid[p];
        answer_data[p]   <= cfg_rvalid[p] ? cfg_rdata[p] : 32'd0;
        back_valid[p][0] <= answer_valid[p];
        back_data[p][0]  <= answer_data[p];
        for (int h = 1; h < HOPS; h++) begin
          back_valid[p][h] <= back_valid[p][h-1];
          back_data[p][h]  <= back_data[p][h-1];
        end
      end
      combined_valid <= answer_seen;
      combined_data  <= answer_any;
    end
  end

  // COMPLETION
  logic       reading;
  logic [4:0] wait_count;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      reading    <= 1'b0;
      wait_count <= '0;
      done       <= 1'b0;
      rdata      <= '0;
    end else begin
      done <= 1'b0;
      if (request && !write) begin
        reading    <= 1'b1;
        wait_count <= '0;
      end else if (reading) begin
        wait_count <= wait_count + 5'd1;
        if (combined_valid || wait_count == 5'(TIMEOUT)) begin
          reading <= 1'b0;
          done    <= 1'b1;
          rdata   <= combined_valid ? combined_data : 32'd0;
        end
      end
    end
  end

endmodule
