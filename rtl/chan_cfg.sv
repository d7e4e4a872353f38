// Configuration bus slave for the partition's chain and lane registers.
module chan_cfg
  import txcal_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [1:0]                                  chan_id,

  // REQUESTS, FROM THE PARTITION'S INPUT REGISTERS
  input  logic                                        req_valid,
  input  logic                                        req_write,
  input  logic [CFG_ADDR_W-1:0]                       req_addr,
  input  logic [31:0]                                 req_wdata,

  // CHAIN REGISTER WRITES
  output logic                                        write_valid,
  output logic [2:0]                                  write_chain,
  output logic [2:0]                                  write_reg,
  output logic [31:0]                                 write_data,

  // CHAIN REGISTERS
  input  logic [CHAINS_PER_CHAN-1:0][DELAY_W-1:0]      shadow_delay,
  input  logic [CHAINS_PER_CHAN-1:0][PHASE_W-1:0]      shadow_phase,
  input  logic [CHAINS_PER_CHAN-1:0][FREQ_W-1:0]       shadow_freq,
  input  logic [CHAINS_PER_CHAN-1:0][DELAY_W-1:0]      active_delay,
  input  logic [CHAINS_PER_CHAN-1:0][PHASE_W-1:0]      active_phase,
  input  logic [CHAINS_PER_CHAN-1:0][FREQ_W-1:0]       active_freq,
  input  logic [CHAINS_PER_CHAN-1:0][MEAS_DELAY_W-1:0] set_delay,
  input  logic [CHAINS_PER_CHAN-1:0][PHASE_W-1:0]      set_phase,
  input  logic [CHAINS_PER_CHAN-1:0][14:0]             loop_control,
  input  logic [CHAINS_PER_CHAN-1:0]                   pending,
  input  logic [CHAINS_PER_CHAN-1:0]                   changed,
  input  logic [CHAINS_PER_CHAN-1:0]                   dropped,
  input  logic [CHAINS_PER_CHAN-1:0][7:0]              update_count,

  // LANE REGISTERS
  output logic [LANES_PER_CHAN-1:0]                   train,
  input  logic [LANES_PER_CHAN-1:0]                   aligned,
  input  logic [LANES_PER_CHAN-1:0][7:0]              misaligned_count,

  // READ ANSWER
  output logic [31:0]                                 cfg_rdata,
  output logic                                        cfg_rvalid
);

  logic        chain_hit;
  logic        lane_hit;
  logic        lane_write_valid;
  logic        lane_write_index;
  logic        lane_write_ctrl;
  logic        read_valid;
  logic        read_lane;
  logic             read_lane_index;
  logic [2:0]       read_reg;
  logic [7:0]       read_chain_select;   // one-hot chain index
  logic [7:0]       read_reg_select;     // one-hot register offset
  logic [7:0][31:0] register_word;
  logic [31:0]      chain_word;
  logic [31:0]      lane_word;
  logic             answer_valid;
  logic [31:0]      answer_word;

  // DECODE
  assign chain_hit = req_addr[9:8] == 2'b01 && req_addr[7:6] == chan_id;
  assign lane_hit  = req_addr[9:6] == 4'b1000 && req_addr[5:4] == chan_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid      <= 1'b0;
      lane_write_valid <= 1'b0;
      read_valid       <= 1'b0;
    end else begin
      write_valid      <= req_valid && req_write && chain_hit;
      lane_write_valid <= req_valid && req_write && lane_hit;
      read_valid       <= req_valid && !req_write && (chain_hit || lane_hit);
    end
  end

  always_ff @(posedge clk) begin
    write_chain       <= req_addr[5:3];
    write_reg         <= req_addr[2:0];
    write_data        <= req_wdata;
    lane_write_index  <= req_addr[3];
    lane_write_ctrl   <= req_addr[2:0] == REG_LANE_CTRL;
    read_lane         <= lane_hit;
    read_lane_index   <= req_addr[3];
    read_reg          <= req_addr[2:0];
    read_chain_select <= 8'd1 << req_addr[5:3];
    read_reg_select   <= 8'd1 << req_addr[2:0];
  end

  // LANE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train <= '0;
    end else if (lane_write_valid && lane_write_ctrl) begin
      train[lane_write_index] <= write_data[0];
    end
  end

  // READ WORD
  // The selects are decoded a cycle early, so the word is a plain AND-OR of the chain registers.
  always_comb begin
    register_word = '0;
    for (int chain = 0; chain < CHAINS_PER_CHAN; chain++) begin
      if (read_chain_select[chain]) begin
        register_word[REG_DELAY]       = register_word[REG_DELAY] | 32'(shadow_delay[chain]);
        register_word[REG_PHASE]       = register_word[REG_PHASE] | 32'(shadow_phase[chain]);
        register_word[REG_FREQ]        = register_word[REG_FREQ] | shadow_freq[chain];
        register_word[REG_ACTIVE]      = register_word[REG_ACTIVE] | {active_phase[chain], active_delay[chain]};
        register_word[REG_ACTIVE_FREQ] = register_word[REG_ACTIVE_FREQ] | active_freq[chain];
        register_word[REG_SET_DELAY]   = register_word[REG_SET_DELAY] | 32'(set_delay[chain]);
        register_word[REG_SET_PHASE]   = register_word[REG_SET_PHASE] | 32'(set_phase[chain]);
        register_word[REG_LOOP]        = register_word[REG_LOOP] | {update_count[chain], 5'd0, dropped[chain], changed[chain], pending[chain], 1'b0, loop_control[chain]};
      end
    end
  end

  always_comb begin
    chain_word = '0;
    for (int index = 0; index < 8; index++) begin
      if (read_reg_select[index]) begin
        chain_word = chain_word | register_word[index];
      end
    end
  end

  always_comb begin
    case (read_reg)
      REG_LANE_CTRL:   lane_word = {31'd0, train[read_lane_index]};
      REG_LANE_STATUS: lane_word = {16'd0, misaligned_count[read_lane_index], 7'd0, aligned[read_lane_index]};
      default:         lane_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_word  <= '0;
    end else begin
      answer_valid <= read_valid;
      answer_word  <= !read_valid ? 32'd0 : read_lane ? lane_word : chain_word;
    end
  end

  // ANSWER, FOUR CYCLES AFTER THE REQUEST AT THE PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= answer_valid;
      cfg_rdata  <= answer_word;
    end
  end

endmodule
