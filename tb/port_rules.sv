`timescale 1ns/1ps

module port_rules (
  input logic enable,
  input logic core_rst_n,
  input logic reg_rst_n,
  input logic fs_tready,
  input logic fs_verdict_valid,
  input logic fs_verdict_dirty,
  input logic [31:0] hs_tdata,
  input logic hs_tvalid,
  input logic hs_tlast,
  input logic [5:0] hs_tuser,
  input logic hs_tready,
  input logic rp_ack,
  input logic [31:0] rp_rdata,
  output int violations
);

  // the top triggers these just before every rising edge of each clock
  event core_strobe;
  event reg_strobe;

  int core_since_release = 0;
  int reg_since_release = 0;
  logic word_waiting = 1'b0;
  logic [38:0] waiting_word = '0;
  logic last_ack = 1'b0;

  initial violations = 0;

  function automatic void report(string message);
    violations++;
    if (violations <= 20) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // core side
  always @(core_strobe) begin
    if (!core_rst_n) core_since_release = 0;
    else if (core_since_release < 16) core_since_release++;

    if (enable) begin
      if (!hs_tvalid && (hs_tdata != '0 || hs_tlast || hs_tuser != '0))
        report($sformatf("hs_tdata %h, hs_tlast %b, hs_tuser %h while hs_tvalid is 0", hs_tdata, hs_tlast, hs_tuser));
      if (!fs_verdict_valid && fs_verdict_dirty)
        report("fs_verdict_dirty is 1 while fs_verdict_valid is 0");

      // a two-stage synchronizer keeps the core in reset for the first two edges after release
      if (core_since_release <= 3 && (fs_tready || hs_tvalid || fs_verdict_valid))
        report($sformatf("core in reset (%0d edges after release): fs_tready %b, hs_tvalid %b, fs_verdict_valid %b",
                         core_since_release, fs_tready, hs_tvalid, fs_verdict_valid));

      if (word_waiting && core_rst_n && (!hs_tvalid || {hs_tuser, hs_tlast, hs_tdata} != waiting_word))
        report($sformatf("offered word %h changed to valid %b word %h before it was taken",
                         waiting_word, hs_tvalid, {hs_tuser, hs_tlast, hs_tdata}));
    end

    word_waiting = hs_tvalid && !hs_tready && core_rst_n;
    waiting_word = {hs_tuser, hs_tlast, hs_tdata};
  end

  // register side
  always @(reg_strobe) begin
    if (!reg_rst_n) reg_since_release = 0;
    else if (reg_since_release < 16) reg_since_release++;

    if (enable) begin
      if (!rp_ack && rp_rdata != '0)
        report($sformatf("rp_rdata %h while rp_ack is 0", rp_rdata));
      if (reg_since_release <= 3 && rp_ack)
        report($sformatf("rp_ack in register reset (%0d edges after release)", reg_since_release));
      if (rp_ack && last_ack)
        report("rp_ack high for two cycles");
    end

    last_ack = rp_ack;
  end

endmodule
