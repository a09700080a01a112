`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam int EXTRA_BITS = 256;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // functional inputs held idle, resets released
  jinsha_bch dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .fs_tdata(16'h0),
    .fs_tvalid(1'b0),
    .fs_tlast(1'b0),
    .fs_tready(),
    .fs_verdict_valid(),
    .fs_verdict_dirty(),
    .hs_tdata(),
    .hs_tvalid(),
    .hs_tlast(),
    .hs_tuser(),
    .hs_tready(1'b0),
    .rp_req(1'b0),
    .rp_write(1'b0),
    .rp_addr(6'h0),
    .rp_wdata(32'h0),
    .rp_ack(),
    .rp_rdata(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chains 0 to 6 on core_clk and chain 7 on reg_clk, in phase
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2) reg_clk = ~reg_clk;

  int expected [CHAINS];
  bit inverted [CHAINS];
  int flops;
  int measured [CHAINS];
  int wrong [CHAINS];
  int compared [CHAINS];
  bit applied [CHAINS][$];

  initial begin
    int longest;
    int flush;
    int marker;
    int cycles;
    int failures;
    int total;
    int value;
    bit [31:0] random;

    // expectation from the database
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("ERROR no +flops given");
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("ERROR no +length%0d given", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("ERROR no +inverted%0d given", chain);
        $fatal(1);
      end
      inverted[chain] = value[0];
      if (expected[chain] > longest) longest = expected[chain];
    end

    // A cut chain has no expected length, so every chain is then given room for all flip-flops.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected[chain] < 1) longest = flops;
    end
    flush = longest + 16;
    marker = flush;
    cycles = flush + longest + EXTRA_BITS;
    random = 32'h5eed_0001;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      wrong[chain] = 0;
      compared[chain] = 0;
    end

    // zeros, one marker, then a random pattern
    // scan_out is read at the falling edge, before the next bit is applied, so the bit applied
    // at cycle t leaves a chain of n flip-flops at cycle t + n.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit seen;
        seen = scan_out[chain] ^ inverted[chain];
        if (cycle > marker && measured[chain] < 0 && seen) measured[chain] = cycle - marker;
        if (expected[chain] > 0 && cycle >= expected[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain]) || seen != applied[chain][cycle - expected[chain]]) wrong[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit bit_in;
        if (cycle < marker) bit_in = 1'b0;
        else if (cycle == marker) bit_in = 1'b1;
        else begin
          random = random ^ (random << 13);
          random = random ^ (random >> 17);
          random = random ^ (random << 5);
          bit_in = random[0];
        end
        applied[chain].push_back(bit_in);
        scan_in[chain] = bit_in;
      end
    end

    // results per chain
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = expected[chain] > 0 && measured[chain] == expected[chain] && wrong[chain] == 0;
      if (!pass) failures++;
      if (measured[chain] > 0) total += measured[chain];
      $display("%s chain %0d: %0d flip-flops traced, marker out after %0d cycles, %0d of %0d bits wrong",
               pass ? "PASS" : "FAIL", chain, expected[chain], measured[chain], wrong[chain], compared[chain]);
    end
    if (total != flops) begin
      failures++;
      $display("FAIL %0d flip-flops shifted, %0d scan flip-flops in the netlist", total, flops);
    end
    if (failures) begin
      $display("scan shift: FAIL, %0d problems", failures);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains return the pattern, %0d flip-flops", CHAINS, total);
    $finish;
  end

endmodule
