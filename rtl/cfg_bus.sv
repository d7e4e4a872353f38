// Configuration bus to the four channel partitions, with a register stage at each partition.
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

  // A read that no partition answers ends with zero after this many cycles
  localparam int TIMEOUT = CFG_LATENCY + 8;

  // BROADCAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_write <= '0;
    end else begin
      for (int p = 0; p < CHANS; p++) begin
        cfg_valid[p] <= request;
        cfg_write[p] <= write;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < CHANS; p++) begin
      cfg_addr[p]  <= addr;
      cfg_wdata[p] <= wdata;
    end
  end

  // ANSWERS, REGISTERED AT EACH PARTITION AND THEN COMBINED
  logic [CHANS-1:0][31:0] answer_data;
  logic [CHANS-1:0]       answer_valid;
  logic [31:0]            answer_any;
  logic [31:0]            combined_data;
  logic                   combined_valid;

  always_comb begin
    answer_any = '0;
    for (int p = 0; p < CHANS; p++) begin
      answer_any = answer_any | answer_data[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid   <= '0;
      answer_data    <= '0;
      combined_valid <= 1'b0;
      combined_data  <= '0;
    end else begin
      for (int p = 0; p < CHANS; p++) begin
        answer_valid[p] <= cfg_rvalid[p];
        answer_data[p]  <= cfg_rvalid[p] ? cfg_rdata[p] : 32'd0;
      end
      combined_valid <= |answer_valid;
      combined_data  <= answer_any;
    end
  end

  // COMPLETION
  logic       reading;
  logic [3:0] wait_count;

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
        wait_count <= wait_count + 4'd1;
        if (combined_valid || wait_count == 4'(TIMEOUT)) begin
          reading <= 1'b0;
          done    <= 1'b1;
          rdata   <= combined_valid ? combined_data : 32'd0;
        end
      end
    end
  end

endmodule
