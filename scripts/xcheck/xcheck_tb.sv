`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 7.6;
  localparam realtime REG_PERIOD = 25.0;
  localparam int RESET_REG_CYCLES = 10;
  localparam int IDLE_CYCLES = 300;
  localparam int FRAME_BEATS = 16;
  localparam int SECTOR_WORDS = 256;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam logic [5:0] ADDR_SECTORS = 6'h02;
  localparam logic [5:0] ADDR_ID = 6'h07;
  localparam logic [23:0] ID_PREFIX = 24'h424318;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [15:0] fs_tdata = '0;
  logic fs_tvalid = 1'b0;
  logic fs_tlast = 1'b0;
  logic hs_tready = 1'b1;
  logic rp_req = 1'b0;
  logic rp_write = 1'b0;
  logic [5:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;

  wire fs_tready;
  wire fs_verdict_valid;
  wire fs_verdict_dirty;
  wire [31:0] hs_tdata;
  wire hs_tvalid;
  wire hs_tlast;
  wire [5:0] hs_tuser;
  wire rp_ack;
  wire [31:0] rp_rdata;
  wire [7:0] scan_out;

  jinsha_bch dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .fs_tdata(fs_tdata),
    .fs_tvalid(fs_tvalid),
    .fs_tlast(fs_tlast),
    .fs_tready(fs_tready),
    .fs_verdict_valid(fs_verdict_valid),
    .fs_verdict_dirty(fs_verdict_dirty),
    .hs_tdata(hs_tdata),
    .hs_tvalid(hs_tvalid),
    .hs_tlast(hs_tlast),
    .hs_tuser(hs_tuser),
    .hs_tready(hs_tready),
    .rp_req(rp_req),
    .rp_write(rp_write),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // unknown outputs, sampled mid-cycle once the resets are released
  bit checking = 1'b0;
  int control_unknown = 0;
  int data_unknown = 0;
  int samples = 0;

  task automatic report_unknown(input string name, input string value);
    if (control_unknown < 10) $display("UNKNOWN %s = %s at %0t ps", name, value, $time);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(fs_tready)) begin control_unknown++; report_unknown("fs_tready", $sformatf("%b", fs_tready)); end
      if ($isunknown(fs_verdict_valid)) begin control_unknown++; report_unknown("fs_verdict_valid", $sformatf("%b", fs_verdict_valid)); end
      if ($isunknown(fs_verdict_dirty)) begin control_unknown++; report_unknown("fs_verdict_dirty", $sformatf("%b", fs_verdict_dirty)); end
      if ($isunknown(hs_tvalid)) begin control_unknown++; report_unknown("hs_tvalid", $sformatf("%b", hs_tvalid)); end
      if ($isunknown(hs_tlast)) begin control_unknown++; report_unknown("hs_tlast", $sformatf("%b", hs_tlast)); end
      if ($isunknown(hs_tuser)) begin control_unknown++; report_unknown("hs_tuser", $sformatf("%b", hs_tuser)); end
      if ($isunknown(hs_tdata)) data_unknown++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(rp_ack)) begin control_unknown++; report_unknown("rp_ack", $sformatf("%b", rp_ack)); end
      if ($isunknown(rp_rdata)) data_unknown++;
    end
  end

  // events that the test must see, so that quiet outputs cannot pass it
  int verdicts = 0;
  int dirty = 0;
  int flagged = 0;
  int words = 0;
  int lasts = 0;
  int acks = 0;

  always @(posedge core_clk) begin
    if (checking && fs_verdict_valid === 1'b1) begin
      verdicts++;
      if (fs_verdict_dirty === 1'b1) dirty++;
    end
    if (checking && hs_tvalid === 1'b1 && hs_tready === 1'b1) begin
      words++;
      if (hs_tuser[5] === 1'b1) flagged++;
      if (hs_tlast === 1'b1) lasts++;
    end
  end

  logic [31:0] read_data [2];

  always @(posedge reg_clk) begin
    if (checking && rp_ack === 1'b1) begin
      if (acks < 2) read_data[acks] = rp_rdata;
      acks++;
    end
  end

  task automatic register_read(input logic [5:0] addr);
    int waited;
    @(negedge reg_clk);
    rp_req = 1'b1;
    rp_write = 1'b0;
    rp_addr = addr;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (rp_ack !== 1'b1 && waited < TIMEOUT_CYCLES);
    @(negedge reg_clk);
    rp_req = 1'b0;
  endtask

  initial begin
    int waited;
    int failures;

    // A short frame is a framing error, so its verdict is dirty and every word carries the
    // uncorrectable flag. These and the two reads show that the netlist ran as intended.

    // both resets at the same time, longer than the minimum
    repeat (RESET_REG_CYCLES) @(negedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(negedge core_clk);
    register_read(ADDR_ID);

    // one short frame, closed by fs_tlast
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      @(negedge core_clk);
      fs_tvalid = 1'b1;
      fs_tdata = 16'(beat * 16'h1357 + 16'h00a5);
      fs_tlast = beat == FRAME_BEATS - 1;
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (fs_tready !== 1'b1 && waited < TIMEOUT_CYCLES);
    end
    @(negedge core_clk);
    fs_tvalid = 1'b0;
    fs_tlast = 1'b0;

    waited = 0;
    while (lasts == 0 && waited < TIMEOUT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    register_read(ADDR_SECTORS);
    repeat (IDLE_CYCLES) @(negedge core_clk);
    checking = 1'b0;

    failures = 0;
    if (control_unknown) begin
      $display("FAIL %0d samples of a control output unknown", control_unknown);
      failures++;
    end
    if (verdicts != 1 || dirty != 1) begin
      $display("FAIL %0d verdicts, %0d dirty, for one short frame", verdicts, dirty);
      failures++;
    end
    if (words != SECTOR_WORDS || lasts != 1 || flagged != SECTOR_WORDS) begin
      $display("FAIL %0d words, %0d flagged uncorrectable, and %0d hs_tlast for one sector", words, flagged, lasts);
      failures++;
    end
    if (acks != 2) begin
      $display("FAIL %0d register acknowledges for two reads", acks);
      failures++;
    end else if (read_data[0] >> 8 !== ID_PREFIX || read_data[1] !== 32'd1) begin
      $display("FAIL read ID as %h and SECTORS as %h", read_data[0], read_data[1]);
      failures++;
    end
    $display("INFO %0d samples, %0d of them with hs_tdata or rp_rdata unknown", samples, data_unknown);
    if (failures) begin
      $display("xcheck: FAIL, %0d problems", failures);
      $fatal(1);
    end
    $display("xcheck: PASS, no control output unknown in %0d samples after reset", samples);
    $finish;
  end

endmodule
