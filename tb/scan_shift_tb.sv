`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int    DOMAINS = 3;      // clk, obs_clk, pclk
  localparam int    EXTRA   = 256;    // pattern bits beyond the longest chain of a domain
  localparam real   PERIOD  = 10.0;   // shift at 100 MHz

  logic [DOMAINS-1:0] clocks = '0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  int          length    [CHAINS];
  bit          sent      [CHAINS][$];
  logic        held      [CHAINS];
  int          compared  [CHAINS];
  int          wrong     [CHAINS];
  int          moved     [CHAINS];
  int          first_bad [CHAINS];
  int unsigned state     [CHAINS];
  int          seed = 1;
  int          failures = 0;

  // DEVICE
  // Only the clocks and the test ports are driven. Every other input floats, which the scan
  // flops ignore while scan_en is high.
`ifdef SCAN_TOP
  txcal dut (
    .clk       (clocks[0]),
    .rst_n     (1'b1),
    .obs_clk   (clocks[1]),
    .obs_rst_n (1'b1),
    .pclk      (clocks[2]),
    .presetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  txcal_chan dut (
    .clk       (clocks[0]),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Clock domain of each chain at the top: 2 on obs_clk, 3 on pclk, the rest on clk.
  function automatic int domain_of(int chain);
`ifdef SCAN_TOP
    if (chain == 2) begin
      return 1;
    end
    if (chain == 3) begin
      return 2;
    end
`endif
    return 0;
  endfunction

  function automatic string domain_name(int domain);
    case (domain)
      0: return "clk";
      1: return "obs_clk";
      default: return "pclk";
    endcase
  endfunction

  // Xorshift pattern, one stream a chain.
  function automatic bit next_bit(int chain);
    int unsigned x;
    x = state[chain];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    state[chain] = x;
    return x[31];
  endfunction

  // SHIFT ONE DOMAIN
  // Before each rising edge the output of a chain of L flops shows the bit that entered L edges
  // earlier, inverted when L is odd, because every SDFH stage shifts from its QN. Chains of the
  // other domains must hold still.
  task automatic shift_domain(int domain);
    int cycles;
    int longest;
    bit expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain_of(chain) == domain && length[chain] > longest) begin
        longest = length[chain];
      end
      held[chain] = scan_out[chain];
    end
    if (longest == 0) begin
      return;
    end
    cycles = longest + EXTRA;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain_of(chain) == domain) begin
          scan_in[chain] = next_bit(chain);
          sent[chain].push_back(scan_in[chain]);
        end
      end
      #(PERIOD / 2);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (domain_of(chain) != domain) begin
          if (scan_out[chain] !== held[chain]) begin
            moved[chain]++;
          end
          continue;
        end
        if (cycle < length[chain]) begin
          continue;
        end
        expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (first_bad[chain] < 0) begin
            first_bad[chain] = cycle;
          end
        end
      end

      clocks[domain] = 1'b1;
      #(PERIOD / 2);
      clocks[domain] = 1'b0;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      compared[chain] = 0;
      wrong[chain] = 0;
      moved[chain] = 0;
      first_bad[chain] = -1;
      state[chain] = 32'h9E37_79B9 * (chain + 1) + seed;
    end

    #(PERIOD);
    for (int domain = 0; domain < DOMAINS; domain++) begin
      shift_domain(domain);
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %2d FAIL: no length given", chain);
        failures++;
      end else if (moved[chain] != 0) begin
        $display("chain %2d FAIL: %s, output moved in %0d cycles while another clock shifted",
                 chain, domain_name(domain_of(chain)), moved[chain]);
        failures++;
      end else if (wrong[chain] != 0 || compared[chain] < EXTRA) begin
        $display("chain %2d FAIL: %s, %0d flops, %0d of %0d bits wrong, first at cycle %0d of its shift",
                 chain, domain_name(domain_of(chain)), length[chain], wrong[chain], compared[chain],
                 first_bad[chain]);
        failures++;
      end else begin
        $display("chain %2d PASS: %s, %0d flops, %s, %0d bits out as sent",
                 chain, domain_name(domain_of(chain)), length[chain],
                 length[chain][0] ? "inverting" : "not inverting", compared[chain]);
      end
    end
    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
