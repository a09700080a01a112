`timescale 1ns/1ps

module list_collision_tb;

  localparam int FRAME_BEATS = 533;
  localparam int SECTOR_WORDS = 256;
  localparam realtime REG_PERIOD = 25.0;
  localparam realtime RESET_TIME = 200.0;
  localparam int STORE_DEPTH = 65536;
  localparam int STALL_LIMIT = 5000;
  localparam int SECTOR_BUDGET = 2000;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int ERROR_LIMIT = 20;

  // The search of a sector follows its closing beat by at least the verdict's 3 and the
  // solver's 188 edges. Closing it 60 edges after the first word of the sector ahead starts
  // the search near edge 255 of that sector, the first at which its last word can be taken,
  // so releases from then on reach the first search cycles.
  localparam int LATE_HOLD = 60;

  localparam logic [5:0] ADDR_SECTORS = 6'h02;
  localparam int COUNTERS = 4;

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
  realtime core_period = 7.6;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period) != 0) core_period = period;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  int edge_count = 0;

  always @(posedge core_clk) edge_count++;

  // results
  int checks = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %s", message);
  endfunction

  task automatic finish_bench();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : error_limit
    wait (errors >= ERROR_LIMIT);
    finish_bench();
  end

  // vectors of one sector
  logic [31:0] file32[0:STORE_DEPTH-1];
  logic [63:0] file64[0:STORE_DEPTH-1];
  logic [16:0] beats[FRAME_BEATS];
  logic [38:0] words[SECTOR_WORDS];
  logic dirty;

  function automatic bit load_sector(string name, int sector);
    string base;
    int count;
    int first;
    int length;
    int frame;

    base = {"tests/cases/", name};
    for (int i = 0; i < STORE_DEPTH; i++) file32[i] = '0;
    $readmemh({base, ".beats.hex"}, file32);
    count = int'(file32[0]);
    if (count == 0 || count >= STORE_DEPTH) begin
      fail({base, ".beats.hex has no entry count"});
      return 1'b0;
    end

    // frames close at tlast or at the 533rd beat
    first = -1;
    length = 0;
    frame = 0;
    for (int i = 1; i <= count; i++) begin
      length++;
      if (!file32[i][16] && length < FRAME_BEATS) continue;
      if (frame == sector) begin
        if (length != FRAME_BEATS || !file32[i][16]) begin
          fail($sformatf("%s sector %0d is not a normal frame", name, sector));
          return 1'b0;
        end
        first = i + 1 - length;
      end
      frame++;
      length = 0;
    end
    if (first < 0) begin
      fail($sformatf("%s has no sector %0d", name, sector));
      return 1'b0;
    end
    for (int i = 0; i < FRAME_BEATS; i++) beats[i] = file32[first + i][16:0];

    for (int i = 0; i < STORE_DEPTH; i++) file32[i] = '0;
    $readmemh({base, ".verdicts.hex"}, file32);
    if (int'(file32[0]) <= sector) begin
      fail($sformatf("%s.verdicts.hex has no sector %0d", name, sector));
      return 1'b0;
    end
    dirty = file32[1 + sector][0];

    for (int i = 0; i < STORE_DEPTH; i++) file64[i] = '0;
    $readmemh({base, ".words.hex"}, file64);
    if (int'(file64[0]) < (sector + 1) * SECTOR_WORDS) begin
      fail($sformatf("%s.words.hex has no sector %0d", name, sector));
      return 1'b0;
    end
    for (int w = 0; w < SECTOR_WORDS; w++) words[w] = file64[1 + sector * SECTOR_WORDS + w][38:0];
    return 1'b1;
  endfunction

  // The last word of sector j is taken release_offset[j] edges after its first word was first
  // valid. With hold[j] at -1 the flash side runs ahead, so the search of sector j+1 starts
  // about when sector j starts to leave. Otherwise the closing beat of sector j+1 waits until
  // hold[j] edges after that first word, and its search follows that beat by about 190 edges.
  int hold[$];
  int release_offset[$];
  int sectors;

  int anchor[];
  bit anchored[];

  // host side
  bit running = 1'b0;
  int out_sector = 0;
  int out_word = 0;
  int idle_cycles = 0;
  bit held = 1'b0;
  logic [38:0] held_word;

  task automatic host_step(int next_edge);
    logic [38:0] seen;
    bit ready;

    seen = {hs_tuser, hs_tlast, hs_tdata};
    if (!hs_tvalid && seen != '0) fail($sformatf("edge %0d: hs_tvalid is 0 with word %h", next_edge, seen));
    if (held && (!hs_tvalid || seen != held_word))
      fail($sformatf("edge %0d: held word %h changed to valid %b, %h", next_edge, held_word, hs_tvalid, seen));

    if (hs_tvalid && out_sector >= sectors) begin
      fail($sformatf("edge %0d: word %h after the last sector", next_edge, seen));
      finish_bench();
    end

    if (hs_tvalid && out_word == 0 && !anchored[out_sector]) begin
      anchor[out_sector] = next_edge;
      anchored[out_sector] = 1'b1;
    end

    ready = !(hs_tvalid && hs_tlast && next_edge < anchor[out_sector] + release_offset[out_sector]);
    hs_tready = ready;
    held = hs_tvalid && !ready;
    held_word = seen;

    if (hs_tvalid && ready) begin
      checks++;
      if (seen != words[out_word])
        fail($sformatf("sector %0d after a release at %0d (hold %0d): word %0d is tuser %h tlast %b data %h, expected tuser %h tlast %b data %h",
                       out_sector, release_offset[out_sector > 0 ? out_sector - 1 : 0], hold[out_sector > 0 ? out_sector - 1 : 0], out_word,
                       seen[38:33], seen[32], seen[31:0], words[out_word][38:33], words[out_word][32], words[out_word][31:0]));
      idle_cycles = 0;
      out_word++;
      if (out_word == SECTOR_WORDS) begin
        out_word = 0;
        out_sector++;
      end
    end else if (out_sector < sectors) begin
      idle_cycles++;
      if (idle_cycles > STALL_LIMIT) begin
        fail($sformatf("no word of sector %0d for %0d cycles", out_sector, STALL_LIMIT));
        finish_bench();
      end
    end
  endtask

  // flash side
  int send_sector = 0;
  int send_beat = 0;
  bit pending = 1'b0;

  function automatic bit gate_open(int sector, int next_edge);
    if (sector == 0 || hold[sector - 1] < 0) return 1'b1;
    return anchored[sector - 1] && next_edge >= anchor[sector - 1] + hold[sector - 1];
  endfunction

  task automatic flash_step(int next_edge);
    bit closing;

    if (send_sector >= sectors) begin
      fs_tvalid = 1'b0;
      fs_tlast = 1'b0;
      fs_tdata = '0;
      return;
    end

    // fs_tready is a register output, so its value now is the one the next edge sees
    closing = send_beat == FRAME_BEATS - 1;
    if (!pending && closing && !gate_open(send_sector, next_edge)) begin
      fs_tvalid = 1'b0;
      fs_tlast = 1'b0;
      fs_tdata = '0;
      return;
    end

    fs_tvalid = 1'b1;
    {fs_tlast, fs_tdata} = beats[send_beat];
    pending = !fs_tready;
    if (fs_tready) begin
      if (closing) begin
        send_sector++;
        send_beat = 0;
      end else begin
        send_beat++;
      end
    end
  endtask

  // verdicts
  int verdicts = 0;

  task automatic verdict_step(int next_edge);
    if (!fs_verdict_valid) begin
      if (fs_verdict_dirty) fail($sformatf("edge %0d: fs_verdict_dirty without fs_verdict_valid", next_edge));
      return;
    end
    checks++;
    if (verdicts >= sectors) fail($sformatf("edge %0d: verdict after the last sector", next_edge));
    else if (fs_verdict_dirty != dirty) fail($sformatf("sector %0d: verdict dirty %b, expected %b", verdicts, fs_verdict_dirty, dirty));
    verdicts++;
  endtask

  // The host is evaluated first, so the flash gate sees an anchor in the cycle it is set.
  always @(negedge core_clk) begin
    if (running) begin
      host_step(edge_count + 1);
      flash_step(edge_count + 1);
      verdict_step(edge_count + 1);
    end
  end

  // register port
  task automatic reg_read(logic [5:0] addr, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    rp_req = 1'b1;
    rp_write = 1'b0;
    rp_addr = addr;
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
    rp_addr = '0;
  endtask

  // schedule
  function automatic void add_trials(int first, int last, int trial_hold);
    for (int offset = first; offset <= last; offset++) begin
      hold.push_back(trial_hold);
      release_offset.push_back(offset);
    end
  endfunction

  initial begin : main
    string case_name;
    int sector;
    int first;
    int last;
    int late_hold;
    int late_count;
    logic [31:0] value;
    logic [31:0] expected[COUNTERS];

    if ($value$plusargs("case=%s", case_name) == 0) case_name = "t24";
    if ($value$plusargs("sector=%d", sector) == 0) sector = 3;
    if ($value$plusargs("hold=%d", late_hold) == 0) late_hold = LATE_HOLD;
    if (!load_sector(case_name, sector)) finish_bench();

    // the sector ahead of the first trial only fills the pipeline
    add_trials(0, 0, -1);
    if ($value$plusargs("first=%d", first) != 0) begin
      if ($value$plusargs("last=%d", last) == 0) last = first;
      add_trials(first, last, -1);
    end
    if ($value$plusargs("late_first=%d", first) != 0) begin
      if ($value$plusargs("late_last=%d", last) == 0) last = first;
      add_trials(first, last, late_hold);
    end
    // the last sector has no successor to meet
    add_trials(0, 0, -1);

    sectors = hold.size();
    anchor = new[sectors];
    anchored = new[sectors];
    late_count = 0;
    foreach (hold[j]) if (hold[j] >= 0) late_count++;
    $display("%s sector %0d sent %0d times, %0d with the next closing beat held %0d edges after the first word",
             case_name, sector, sectors, late_count, late_hold);

    fork
      begin
        #(core_period * (SECTOR_BUDGET * sectors + 20000));
        fail($sformatf("watchdog at %0.1f ns, %0d of %0d sectors out", $realtime, out_sector, sectors));
        finish_bench();
      end
    join_none

    // both resets, longer than 8 core_clk and 4 reg_clk cycles
    #(RESET_TIME);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    running = 1'b1;

    wait (out_sector == sectors);
    repeat (8) @(negedge core_clk);
    if (verdicts != sectors) fail($sformatf("%0d verdicts for %0d sectors", verdicts, sectors));

    // ERROR_BITS and UNCORRECTABLE have counted by now, two edges after the last word
    expected[0] = sectors;
    expected[1] = dirty ? sectors : 0;
    expected[2] = words[0][38] ? 0 : sectors * int'(words[0][37:33]);
    expected[3] = words[0][38] ? sectors : 0;
    for (int k = 0; k < COUNTERS; k++) begin
      reg_read(ADDR_SECTORS + 6'(k), value);
      checks++;
      if (value != expected[k]) fail($sformatf("counter %0h reads %0d, expected %0d", ADDR_SECTORS + 6'(k), value, expected[k]));
    end

    finish_bench();
  end

endmodule
