// Sizes, formats and register offsets shared by every TXCAL unit.
package txcal_pkg;

  // SIZES
  localparam int LANES_PER_CHAN   = 2;                      // lanes in one channel partition
  localparam int CHANS            = 4;                      // channel partitions
  localparam int LANES            = CHANS * LANES_PER_CHAN; // lanes in the block
  localparam int CHAINS_PER_LANE  = 4;
  localparam int CHAINS           = LANES * CHAINS_PER_LANE;
  localparam int CHAINS_PER_CHAN  = LANES_PER_CHAN * CHAINS_PER_LANE;
  localparam int SCAN_CHAINS_CHAN = 4;
  localparam int SCAN_CHAINS_TOP  = 4 + CHANS * SCAN_CHAINS_CHAN;

  // SAMPLE AND SETTING FORMATS
  localparam int SAMPLE_W     = 16;   // I or Q, s1.15
  localparam int DELAY_W      = 16;   // u4.12
  localparam int DELAY_FRAC_W = 12;
  localparam int PHASE_W      = 16;   // u0.16 of a turn
  localparam int FREQ_W       = 32;   // u0.32 of a turn per chain sample
  localparam int MEAS_DELAY_W = 20;   // s8.12
  localparam int MEAS_PHASE_W = 16;   // s0.16
  localparam int MAX_DELAY    = 15;   // chain samples
  localparam int FARROW_TAPS  = 6;

  // CAPTURE AND CORRELATION
  localparam int CAPTURE_LEN  = 1024;
  localparam int LAGS         = 16;
  localparam int CORR_LEN     = CAPTURE_LEN - LAGS + 1;   // 1,009 products a lag
  localparam int LAG_SHIFT    = 10;                       // lag sums are scaled by 2^-10 into s32

  // CONFIGURATION BUS
  localparam int CFG_ADDR_W   = 10;   // word address, apb_addr[11:2]
  localparam int CFG_LATENCY  = 4;    // partition read answer, cycles after cfg_valid

  // CHAIN REGISTER OFFSETS (word)
  localparam logic [2:0] REG_DELAY       = 3'd0;
  localparam logic [2:0] REG_PHASE       = 3'd1;
  localparam logic [2:0] REG_FREQ        = 3'd2;
  localparam logic [2:0] REG_ACTIVE      = 3'd3;
  localparam logic [2:0] REG_ACTIVE_FREQ = 3'd4;
  localparam logic [2:0] REG_SET_DELAY   = 3'd5;
  localparam logic [2:0] REG_SET_PHASE   = 3'd6;
  localparam logic [2:0] REG_LOOP        = 3'd7;

  // LANE REGISTER OFFSETS (word)
  localparam logic [2:0] REG_LANE_CTRL   = 3'd0;
  localparam logic [2:0] REG_LANE_STATUS = 3'd1;

  // TRAINING
  localparam logic [31:0] TRAIN_WORD     = 32'h8000_7FFF;

  // MEASUREMENT CODES
  typedef enum logic [3:0] {
    CODE_NONE            = 4'd0,
    CODE_SENT            = 4'd1,
    CODE_OFFSET_SET      = 4'd2,
    CODE_REFUSED_PENDING = 4'd3,
    CODE_REFUSED_INVALID = 4'd4,
    CODE_REFUSED_BUSY    = 4'd5,
    CODE_FAIL_REF_INVALID= 4'd6,
    CODE_FAIL_REF_ENERGY = 4'd7,
    CODE_FAIL_PEAK       = 4'd8,
    CODE_FAIL_CLIP       = 4'd9,
    CODE_FAIL_EDGE       = 4'd10,
    CODE_FAIL_DENOM      = 4'd11,
    CODE_FAIL_RANGE      = 4'd12,
    CODE_ABANDONED       = 4'd13
  } meas_code_t;

endpackage
