`timescale 1ns/1ps

module xcheck_tb;

  logic        clk = 1'b0;
  logic        obs_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        obs_rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [31:0] smp_data  [8];
  logic        smp_valid [8];
  logic        smp_slot  [8];
  logic [31:0] tx_data   [8];
  logic        tx_slot   [8];
  logic        tx_clk    [8];
  logic [31:0] obs_data = '0;
  logic        obs_valid = 1'b0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [12:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [19:0] scan_out;
  int          unknowns = 0;
  int          checked = 0;
  int          clock_high = 0;
  int          cycle = 0;
  bit          checking = 1'b0;

  txcal dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp0_data  (smp_data[0]), .smp0_valid (smp_valid[0]), .smp0_slot (smp_slot[0]),
    .smp1_data  (smp_data[1]), .smp1_valid (smp_valid[1]), .smp1_slot (smp_slot[1]),
    .smp2_data  (smp_data[2]), .smp2_valid (smp_valid[2]), .smp2_slot (smp_slot[2]),
    .smp3_data  (smp_data[3]), .smp3_valid (smp_valid[3]), .smp3_slot (smp_slot[3]),
    .smp4_data  (smp_data[4]), .smp4_valid (smp_valid[4]), .smp4_slot (smp_slot[4]),
    .smp5_data  (smp_data[5]), .smp5_valid (smp_valid[5]), .smp5_slot (smp_slot[5]),
    .smp6_data  (smp_data[6]), .smp6_valid (smp_valid[6]), .smp6_slot (smp_slot[6]),
    .smp7_data  (smp_data[7]), .smp7_valid (smp_valid[7]), .smp7_slot (smp_slot[7]),
    .tx0_data   (tx_data[0]), .tx0_slot (tx_slot[0]), .tx0_clk (tx_clk[0]),
    .tx1_data   (tx_data[1]), .tx1_slot (tx_slot[1]), .tx1_clk (tx_clk[1]),
    .tx2_data   (tx_data[2]), .tx2_slot (tx_slot[2]), .tx2_clk (tx_clk[2]),
    .tx3_data   (tx_data[3]), .tx3_slot (tx_slot[3]), .tx3_clk (tx_clk[3]),
    .tx4_data   (tx_data[4]), .tx4_slot (tx_slot[4]), .tx4_clk (tx_clk[4]),
    .tx5_data   (tx_data[5]), .tx5_slot (tx_slot[5]), .tx5_clk (tx_clk[5]),
    .tx6_data   (tx_data[6]), .tx6_slot (tx_slot[6]), .tx6_clk (tx_clk[6]),
    .tx7_data   (tx_data[7]), .tx7_slot (tx_slot[7]), .tx7_clk (tx_clk[7]),
    .obs_clk    (obs_clk),
    .obs_rst_n  (obs_rst_n),
    .obs_data   (obs_data),
    .obs_valid  (obs_valid),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (20'h0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #0.339 clk = ~clk;
  always #1.356 obs_clk = ~obs_clk;
  always #5.0 pclk = ~pclk;

  // SAMPLE TRAFFIC, ONE MARKER RUN EVERY 64 FRAMES
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 8; lane++) begin
      smp_data[lane]  <= {16'(cycle * 7 + lane), 16'(cycle * 13 - lane)};
      smp_valid[lane] <= 1'b1;
      smp_slot[lane]  <= (cycle / 4) % 64 == 0;
    end
  end

  always @(posedge obs_clk)
    obs_data <= obs_data + 32'h0003_0005;

  // CONTROL OUTPUTS, EVERY CORE CYCLE ONCE THE RESETS HAVE ACTED
  always @(negedge clk)
    if (checking) begin
      checked++;
      clock_high += tx_clk[0] === 1'b1;
      for (int lane = 0; lane < 8; lane++)
        if ($isunknown(tx_slot[lane]) || $isunknown(tx_clk[lane])) begin
          unknowns++;
          if (unknowns <= 10)
            $display("lane %0d: tx_slot %b tx_clk %b at %0t", lane, tx_slot[lane], tx_clk[lane], $time);
        end
      if ($isunknown(apb_ready) || $isunknown(apb_slverr) || $isunknown(scan_out)) begin
        unknowns++;
        if (unknowns <= 10)
          $display("apb_ready %b apb_slverr %b scan_out %b at %0t", apb_ready, apb_slverr, scan_out, $time);
      end
    end

  task automatic apb_read(input logic [12:0] addr);
    int waited;
    @(posedge pclk);
    apb_sel    <= 1'b1;
    apb_enable <= 1'b0;
    apb_write  <= 1'b0;
    apb_addr   <= addr;
    @(posedge pclk);
    apb_enable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < 100);
    if (apb_ready !== 1'b1 || $isunknown(apb_rdata) || $isunknown(apb_slverr)) begin
      unknowns++;
      $display("read of 0x%h: ready %b slverr %b rdata %h", addr, apb_ready, apb_slverr, apb_rdata);
    end
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      smp_data[lane]  = '0;
      smp_valid[lane] = 1'b0;
      smp_slot[lane]  = 1'b0;
    end

    // every domain in reset for several periods of its clock
    #(60.0);
    checking = 1'b1;
    #(40.0);
    rst_n = 1'b1;
    obs_rst_n = 1'b1;
    presetn = 1'b1;

    // lanes align on the next marker run; registers read back over APB
    #(400.0);
    apb_read(13'h000);
    apb_read(13'h014);
    apb_read(13'h020);
    apb_read(13'h030);
    apb_read(13'h400);
    apb_read(13'h4BC);
    apb_read(13'h804);
    apb_read(13'h0FC);
    #(200.0);

    if (unknowns == 0) begin
      $display("XCHECK PASS: no unknown control output in %0d core cycles after reset (lane 0 clock high in %0d)", checked,
               clock_high);
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs after reset", unknowns);
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
