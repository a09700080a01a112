`timescale 1ns/1ps

module counters_tb;

  localparam int FRAME_BEATS = 533;
  localparam int SECTOR_WORDS = 256;
  localparam int STORE_DEPTH = 65536;
  localparam int COUNTERS = 5;
  localparam int SECTOR_TIMEOUT = 20000;
  localparam int ACCESS_TIMEOUT = 400;
  localparam realtime WATCHDOG = 5.0e6;

  localparam logic [5:0] ADDR_SECTORS = 6'h02;

  localparam int SECTORS = 0;
  localparam int DIRTY = 1;
  localparam int ERROR_BITS = 2;
  localparam int UNCORRECTABLE = 3;
  localparam int FRAME_ERRORS = 4;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [15:0] fs_tdata = '0;
  logic fs_tvalid = 1'b0;
  logic fs_tlast = 1'b0;
  logic fs_tready;
  logic fs_verdict_valid;
  logic fs_verdict_dirty;
  logic [31:0] hs_tdata;
  logic hs_tvalid;
  logic hs_tlast;
  logic [5:0] hs_tuser;
  logic hs_tready = 1'b1;
  logic rp_req = 1'b0;
  logic rp_write = 1'b0;
  logic [5:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic rp_ack;
  logic [31:0] rp_rdata;
  logic [7:0] scan_out;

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

  // clocks
  always #3.8 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #12.5 reg_clk = ~reg_clk;
  end

  // results
  int checks = 0;
  int failures = 0;

  function automatic string counter_name(int counter);
    case (counter)
      SECTORS: return "SECTORS";
      DIRTY: return "DIRTY";
      ERROR_BITS: return "ERROR_BITS";
      UNCORRECTABLE: return "UNCORRECTABLE";
      default: return "FRAME_ERRORS";
    endcase
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  function automatic void check(bit passed, string message);
    checks++;
    if (!passed) fail(message);
  endfunction

  task automatic finish_bench();
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0 && checks > 0) $display("COUNTERS PASS");
    else $display("COUNTERS FAIL");
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG);
    fail($sformatf("watchdog at %0.1f ns", $realtime));
    finish_bench();
  end

  // vectors
  typedef struct packed {
    int first;
    int beats;
    logic [5:0] tuser;
    logic [COUNTERS-1:0][31:0] increment;
  } frame_t;

  logic [16:0] beat_store[$];
  frame_t frames[$];
  logic [31:0] file32[0:STORE_DEPTH-1];
  logic [63:0] file64[0:STORE_DEPTH-1];

  function automatic int read_count32(string path);
    for (int i = 0; i < STORE_DEPTH; i++) file32[i] = '0;
    $readmemh(path, file32);
    if (file32[0] == 0 || file32[0] >= STORE_DEPTH) fail({path, " has no entry count"});
    return file32[0] < STORE_DEPTH ? int'(file32[0]) : 0;
  endfunction

  function automatic int read_count64(string path);
    for (int i = 0; i < STORE_DEPTH; i++) file64[i] = '0;
    $readmemh(path, file64);
    if (file64[0] == 0 || file64[0] >= STORE_DEPTH) fail({path, " has no entry count"});
    return file64[0] < STORE_DEPTH ? int'(file64[0]) : 0;
  endfunction

  // fragments are not supported here, so every frame must close with a verdict and a sector
  function automatic void load_case(string name, output int first_frame, output int frame_count);
    string base;
    int beats;
    int verdicts;
    int words;
    int beat_first;
    int length;
    bit dirty[$];
    frame_t frame;

    base = {"tests/cases/", name};
    first_frame = frames.size();
    beat_first = beat_store.size();

    beats = read_count32({base, ".beats.hex"});
    for (int i = 1; i <= beats; i++) beat_store.push_back(file32[i][16:0]);

    verdicts = read_count32({base, ".verdicts.hex"});
    for (int i = 1; i <= verdicts; i++) dirty.push_back(file32[i][0]);

    words = read_count64({base, ".words.hex"});
    if (words != verdicts * SECTOR_WORDS) fail($sformatf("%s: %0d words for %0d verdicts", name, words, verdicts));

    length = 0;
    for (int i = 0; i < beats; i++) begin
      logic tlast;
      tlast = beat_store[beat_first + i][16];
      length++;
      if (!tlast && length < FRAME_BEATS) continue;
      if (frames.size() - first_frame >= verdicts) begin
        fail($sformatf("%s: more frames than verdicts", name));
        break;
      end
      frame = '0;
      frame.first = beat_first + i + 1 - length;
      frame.beats = length;
      frame.tuser = file64[(frames.size() - first_frame + 1) * SECTOR_WORDS][38:33];
      frame.increment[SECTORS] = 1;
      frame.increment[DIRTY] = 32'(dirty[frames.size() - first_frame]);
      frame.increment[ERROR_BITS] = frame.tuser[5] ? 0 : 32'(frame.tuser[4:0]);
      frame.increment[UNCORRECTABLE] = 32'(frame.tuser[5]);
      frame.increment[FRAME_ERRORS] = 32'(length < FRAME_BEATS || !tlast);
      frames.push_back(frame);
      length = 0;
    end
    frame_count = frames.size() - first_frame;
    if (length != 0 || frame_count != verdicts) fail($sformatf("%s: beats close %0d frames for %0d verdicts", name, frame_count, verdicts));
  endfunction

  // flash side
  task automatic send_frame(frame_t frame);
    int i;
    bit accepted;
    @(negedge core_clk);
    i = 0;
    fs_tvalid = 1'b1;
    {fs_tlast, fs_tdata} = beat_store[frame.first];
    while (i < frame.beats) begin
      // fs_tready is a register output, so its value here is the one the next edge sees
      accepted = fs_tready;
      @(negedge core_clk);
      if (accepted) begin
        i++;
        if (i < frame.beats) {fs_tlast, fs_tdata} = beat_store[frame.first + i];
      end
    end
    fs_tvalid = 1'b0;
    fs_tlast = 1'b0;
    fs_tdata = '0;
  endtask

  // host side
  int sectors_out = 0;
  logic [5:0] last_tuser = '0;

  always @(negedge core_clk) begin
    if (hs_tvalid && hs_tready && hs_tlast) begin
      last_tuser = hs_tuser;
      sectors_out++;
    end
  end

  // register port
  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    rp_req = 1'b1;
    rp_write = write;
    rp_addr = addr;
    rp_wdata = wdata;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!rp_ack && waited < ACCESS_TIMEOUT);
    rdata = rp_rdata;
    if (!rp_ack) begin
      fail($sformatf("no rp_ack for register %0h within %0d cycles", addr, ACCESS_TIMEOUT));
      finish_bench();
    end
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
  endtask

  function automatic logic [5:0] counter_addr(int counter);
    return ADDR_SECTORS + 6'(counter);
  endfunction

  task automatic read_counter(int counter, output logic [31:0] value);
    reg_access(1'b0, counter_addr(counter), '0, value);
  endtask

  task automatic clear_counter(int counter);
    logic [31:0] unused;
    reg_access(1'b1, counter_addr(counter), 32'hFFFF_FFFF, unused);
  endtask

  // counter model
  logic [31:0] model[COUNTERS];

  function automatic logic [31:0] saturate(logic [31:0] value, logic [31:0] increment);
    logic [32:0] sum;
    sum = {1'b0, value} + {1'b0, increment};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // This force of a counter's count register is a backdoor of this testbench. It is applied
  // at a falling edge with no event or access in flight, and released after the next rising
  // edge, so the register keeps the value and steps from it.
  logic [31:0] preload_value = '0;

  task automatic preload(int counter, logic [31:0] value);
    @(negedge core_clk);
    preload_value = value;
    case (counter)
      SECTORS: force dut.u_reg_port.sectors_counter.count = preload_value;
      DIRTY: force dut.u_reg_port.dirty_counter.count = preload_value;
      ERROR_BITS: force dut.u_reg_port.error_bits_counter.count = preload_value;
      UNCORRECTABLE: force dut.u_reg_port.uncorrectable_counter.count = preload_value;
      default: force dut.u_reg_port.frame_errors_counter.count = preload_value;
    endcase
    @(negedge core_clk);
    case (counter)
      SECTORS: release dut.u_reg_port.sectors_counter.count;
      DIRTY: release dut.u_reg_port.dirty_counter.count;
      ERROR_BITS: release dut.u_reg_port.error_bits_counter.count;
      UNCORRECTABLE: release dut.u_reg_port.uncorrectable_counter.count;
      default: release dut.u_reg_port.frame_errors_counter.count;
    endcase
    repeat (2) @(negedge core_clk);
  endtask

  function automatic int next_frame(int frame, int first_frame, int frame_count);
    return frame + 1 < first_frame + frame_count ? frame + 1 : first_frame;
  endfunction

  // one preload run
  task automatic run_boundary(int counter, logic [31:0] start, int events, int first_frame, int frame_count);
    logic [31:0] value;
    string label;
    int pick;

    label = $sformatf("%s preload %h", counter_name(counter), start);

    for (int k = 0; k < COUNTERS; k++) begin
      clear_counter(k);
      model[k] = '0;
    end

    preload(counter, start);
    model[counter] = start;
    read_counter(counter, value);
    check(value == start, $sformatf("%s: read %h after the preload", label, value));

    pick = first_frame;
    for (int e = 1; e <= events; e++) begin
      frame_t frame;
      int waited;
      int target;

      // skip frames of the case that do not count on this counter
      while (frames[pick].increment[counter] == 0) pick = next_frame(pick, first_frame, frame_count);
      frame = frames[pick];
      pick = next_frame(pick, first_frame, frame_count);

      target = sectors_out + 1;
      send_frame(frame);
      waited = 0;
      while (sectors_out < target && waited < SECTOR_TIMEOUT) begin
        @(negedge core_clk);
        waited++;
      end
      if (sectors_out < target) begin
        fail($sformatf("%s: sector %0d not sent within %0d cycles", label, e, SECTOR_TIMEOUT));
        finish_bench();
      end
      check(last_tuser == frame.tuser, $sformatf("%s: sector %0d has tuser %h, expected %h", label, e, last_tuser, frame.tuser));

      // ERROR_BITS and UNCORRECTABLE count at the second edge after the last word
      repeat (4) @(negedge core_clk);

      for (int k = 0; k < COUNTERS; k++) model[k] = saturate(model[k], frame.increment[k]);
      read_counter(counter, value);
      check(value == model[counter], $sformatf("%s: read %h after sector %0d, expected %h", label, value, e, model[counter]));
    end

    for (int k = 0; k < COUNTERS; k++) begin
      read_counter(k, value);
      check(value == model[k], $sformatf("%s: %s read %h at the end, expected %h", label, counter_name(k), value, model[k]));
    end
  endtask

  // preloads
  logic [31:0] unit_preloads[4] = '{32'h0000_00FE, 32'h7FFF_FFFE, 32'h001F_FFFE, 32'hFFFF_FFFD};
  int unit_events[4] = '{3, 2, 2, 4};

  // the ERROR_BITS values sit below each boundary by the 23 and 24 bits of the first t24 sectors
  logic [31:0] error_bits_preloads[5] = '{32'h0000_00E8, 32'h7FFF_FFE8, 32'h001F_FFE8, 32'hFFFF_FFD0, 32'hFFFF_FFD8};
  int error_bits_events[5] = '{3, 2, 2, 4, 3};

  string sources[COUNTERS] = '{"clean", "single", "t24", "t25", "framing_short"};
  int source_first[COUNTERS];
  int source_count[COUNTERS];

  initial begin : main
    for (int k = 0; k < COUNTERS; k++) begin
      bit counts;
      load_case(sources[k], source_first[k], source_count[k]);
      counts = 1'b0;
      for (int f = source_first[k]; f < source_first[k] + source_count[k]; f++)
        if (frames[f].increment[k] != 0) counts = 1'b1;
      if (!counts) fail($sformatf("%s: no sector of %s counts on it", counter_name(k), sources[k]));
    end
    if (failures > 0) finish_bench();

    // resets
    #200.0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) @(negedge core_clk);

    for (int k = 0; k < COUNTERS; k++) begin
      if (k == ERROR_BITS) begin
        foreach (error_bits_preloads[i]) run_boundary(k, error_bits_preloads[i], error_bits_events[i], source_first[k], source_count[k]);
      end else begin
        foreach (unit_preloads[i]) run_boundary(k, unit_preloads[i], unit_events[i], source_first[k], source_count[k]);
      end
    end

    finish_bench();
  end

endmodule
