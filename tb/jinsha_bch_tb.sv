`timescale 1ns/1ps

module jinsha_bch_tb;

  // interface figures
  localparam int FRAME_BEATS = 533;
  localparam int SECTOR_WORDS = 256;
  localparam int BUFFERS = 8;
  localparam int VERDICT_LIMIT = 5;
  localparam realtime REG_PERIOD = 25.0;
  localparam int RESET_REG_CYCLES = 4;
  localparam int RESET_CORE_CYCLES = 8;
  localparam logic [1:0] CTRL_RESET = 2'b11;
  localparam logic [23:0] ID_PREFIX = 24'h424318;
  localparam logic [5:0] FLAGGED_TUSER = 6'b10_0000;

  // queue depth and solver occupancy of a sector with errors, from the specification
  localparam int QUEUE_DEPTH = 5;
  localparam int SOLVER_CYCLES = 188;

  // register latencies in reg_clk cycles, and the time the CTRL copy may lag a reset
  localparam int LOCAL_LATENCY = 1;
  localparam int LOCAL_AFTER_RESET = 3;
  localparam int CROSSING_LATENCY = 7;
  localparam int CROSSING_BUSY = 10;
  localparam int CROSSING_AFTER_REG_RESET = 19;
  localparam int CROSSING_AFTER_CORE_RESET = 17;
  localparam int TRANSFER_CYCLES = 11;
  localparam int CORE_WAKE_CYCLES = 9;
  localparam int REG_WAKE_CYCLES = 5;
  // the host samples rp_ack 4 edges after the edge that first samples the core's acknowledge
  localparam int ACK_RETURN = 4;

  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_SECTORS = 6'h02;
  localparam logic [5:0] ADDR_FRAME_ERRORS = 6'h06;
  localparam logic [5:0] ADDR_ID = 6'h07;

  // counter model slots: the five counters in register order, then STATUS.FRAME_ERR
  localparam int SECTORS = 0;
  localparam int DIRTY = 1;
  localparam int ERROR_BITS = 2;
  localparam int UNCORRECTABLE = 3;
  localparam int FRAME_ERRORS = 4;
  localparam int FRAME_ERR = 5;
  localparam int SLOTS = 6;

  // a CTRL value is {COUNT_EN, CORRECT_EN}, and bit v of a mask is set when value v is possible
  localparam logic [3:0] MASK_CORRECT = 4'b1010;
  localparam logic [3:0] MASK_COUNT = 4'b1100;

  // bench timing
  localparam realtime STROBE_LEAD = 0.2;
  localparam realtime EDGE_GUARD = 0.05;
  localparam int RESET_WINDOW = 25;
  // fs_tready is a register fed by the buffer release, so it may rise this many edges after a last word
  localparam int READY_LAG = 4;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int STORE_DEPTH = 65536;
  localparam int ERROR_LIMIT = 2000;
  localparam realtime NEVER = 1.0e15;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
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
  logic hs_tready = 1'b0;
  logic rp_req = 1'b0;
  logic rp_write = 1'b0;
  logic [5:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic rp_ack;
  logic [31:0] rp_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic checks_on = 1'b0;
  int rule_violations;

  port_rules rules (
    .enable(checks_on),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .fs_tready(fs_tready),
    .fs_verdict_valid(fs_verdict_valid),
    .fs_verdict_dirty(fs_verdict_dirty),
    .hs_tdata(hs_tdata),
    .hs_tvalid(hs_tvalid),
    .hs_tlast(hs_tlast),
    .hs_tuser(hs_tuser),
    .hs_tready(hs_tready),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .violations(rule_violations)
  );

  // failures
  int errors = 0;
  bit finishing = 1'b0;
  string test_name = "workload";
  int seed = 1;

  // errors are grouped by their text without numbers, and the first few of each kind printed
  int error_kinds[string];

  function automatic string error_kind(string message);
    string kind;
    kind = "";
    for (int i = 0; i < message.len(); i++)
      if (!(message[i] inside {["0":"9"]})) kind = {kind, message.substr(i, i)};
    return kind;
  endfunction

  function automatic void fail(string message);
    string kind;
    errors++;
    kind = error_kind(message);
    if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // random numbers
  int unsigned traffic_state = 32'h2545_F491;
  int unsigned test_state = 32'h9E37_79B9;

  function automatic int unsigned xorshift(int unsigned x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic int unsigned traffic_random();
    traffic_state = xorshift(traffic_state);
    return traffic_state;
  endfunction

  function automatic int unsigned test_random();
    test_state = xorshift(test_state);
    return test_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(test_random() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(test_random() % 100) < percent;
  endfunction

  // clocks
  realtime core_period = 7.6;
  realtime core_start = 1.0;
  realtime reg_start = 1.0;
  int core_edges = 0;
  int reg_edges = 0;
  event core_strobe;
  event reg_strobe;

  task automatic run_core_clock();
    #(core_start - $realtime);
    forever begin
      core_clk = 1'b1;
      core_edges++;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0 - STROBE_LEAD);
      -> core_strobe;
      -> rules.core_strobe;
      #(STROBE_LEAD);
    end
  endtask

  task automatic run_reg_clock();
    #(reg_start - $realtime);
    forever begin
      reg_clk = 1'b1;
      reg_edges++;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0 - STROBE_LEAD);
      -> reg_strobe;
      -> rules.reg_strobe;
      #(STROBE_LEAD);
    end
  endtask

  function automatic realtime core_edge_time(int edge_number);
    return core_start + (edge_number - 1) * core_period;
  endfunction

  function automatic realtime reg_edge_time(int edge_number);
    return reg_start + (edge_number - 1) * REG_PERIOD;
  endfunction

  // the core acts on an access at an edge before the one that first samples its acknowledge
  function automatic int core_edges_before(realtime t);
    if (t <= core_start) return 0;
    return int'($floor((t - core_start) / core_period)) + 1;
  endfunction

  function automatic realtime phase_in(realtime t, realtime start, realtime period);
    realtime offset;
    offset = t - start;
    return offset - $floor(offset / period) * period;
  endfunction

  // The bench samples STROBE_LEAD before each rising edge, so no input or reset
  // may change between a strobe and its edge.
  function automatic bit near_edge(realtime t);
    realtime core_phase;
    realtime reg_phase;
    core_phase = phase_in(t, core_start, core_period);
    reg_phase = phase_in(t, reg_start, REG_PERIOD);
    return core_phase < EDGE_GUARD || core_phase > core_period - STROBE_LEAD - EDGE_GUARD
        || reg_phase < EDGE_GUARD || reg_phase > REG_PERIOD - STROBE_LEAD - EDGE_GUARD;
  endfunction

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic wait_safe();
    while (near_edge($realtime)) #(EDGE_GUARD);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic realtime reset_minimum();
    realtime by_reg;
    realtime by_core;
    by_reg = RESET_REG_CYCLES * REG_PERIOD;
    by_core = RESET_CORE_CYCLES * core_period;
    return by_reg > by_core ? by_reg : by_core;
  endfunction

  // case files
  logic [16:0] beat_store[$];
  logic [38:0] word_store[$];
  logic [38:0] raw_store[$];
  bit verdict_store[$];
  int counter_store[$];

  typedef struct packed {
    int beat_first;
    int beat_count;
    int verdict_first;
    int sector_count;
    int word_first;
    int counter_first;
    int frame_errors;
    int fragments;
  } case_t;

  case_t cases[$];
  string case_names[$];

  typedef struct packed {
    int case_index;
    int sector_index;
    int beat_first;
    int word_first;
    bit dirty;
    bit flips;
    bit uncorrectable;
    int error_count;
  } library_t;

  library_t sector_pool[$];

  logic [31:0] file32 [0:STORE_DEPTH-1];
  logic [63:0] file64 [0:STORE_DEPTH-1];

  function automatic int read_file32(string path);
    int count;
    for (int i = 0; i < STORE_DEPTH; i++) file32[i] = 32'hDEAD_BEEF;
    $readmemh(path, file32);
    count = int'(file32[0]);
    if (file32[0] == 32'hDEAD_BEEF || count < 1 || count >= STORE_DEPTH - 1) begin
      fail($sformatf("%s is missing or has no valid entry count", path));
      return -1;
    end
    if (file32[count] == 32'hDEAD_BEEF || file32[count + 1] != 32'hDEAD_BEEF) begin
      fail($sformatf("%s does not hold exactly the %0d entries its first line gives", path, count));
      return -1;
    end
    return count;
  endfunction

  function automatic int read_file64(string path);
    int count;
    for (int i = 0; i < STORE_DEPTH; i++) file64[i] = 64'hDEAD_BEEF_DEAD_BEEF;
    $readmemh(path, file64);
    count = int'(file64[0]);
    if (file64[0] == 64'hDEAD_BEEF_DEAD_BEEF || count < 1 || count >= STORE_DEPTH - 1) begin
      fail($sformatf("%s is missing or has no valid entry count", path));
      return -1;
    end
    if (file64[count] == 64'hDEAD_BEEF_DEAD_BEEF || file64[count + 1] != 64'hDEAD_BEEF_DEAD_BEEF) begin
      fail($sformatf("%s does not hold exactly the %0d entries its first line gives", path, count));
      return -1;
    end
    for (int i = 1; i <= count; i++)
      if (file64[i][63:39] != '0) begin
        fail($sformatf("%s entry %0d has bits above tuser set", path, i));
        return -1;
      end
    return count;
  endfunction

  function automatic int load_case(string name);
    string base;
    int beats;
    int verdicts;
    int words;
    int raws;
    int totals;
    case_t c;
    int beat_count;
    bit missing_tlast;
    int sector;
    int expect_counters[5];
    logic [38:0] last_word;
    logic [38:0] corrected;
    library_t found[$];

    foreach (case_names[i])
      if (case_names[i] == name) return i;

    base = {"tests/cases/", name};
    c = '0;

    beats = read_file32({base, ".beats.hex"});
    if (beats < 0) return -1;
    c.beat_first = beat_store.size();
    c.beat_count = beats;
    for (int i = 1; i <= beats; i++) begin
      if (file32[i][31:17] != '0) begin
        fail($sformatf("%s.beats.hex entry %0d has bits above tlast set", base, i));
        return -1;
      end
      beat_store.push_back(file32[i][16:0]);
    end

    verdicts = read_file32({base, ".verdicts.hex"});
    if (verdicts < 0) return -1;
    c.verdict_first = verdict_store.size();
    for (int i = 1; i <= verdicts; i++) begin
      if (file32[i] > 1) begin
        fail($sformatf("%s.verdicts.hex entry %0d is not 0 or 1", base, i));
        return -1;
      end
      verdict_store.push_back(file32[i][0]);
    end

    words = read_file64({base, ".words.hex"});
    if (words < 0) return -1;
    c.word_first = word_store.size();
    for (int i = 1; i <= words; i++) word_store.push_back(file64[i][38:0]);

    raws = read_file64({base, ".rawwords.hex"});
    if (raws < 0) return -1;
    for (int i = 1; i <= raws; i++) raw_store.push_back(file64[i][38:0]);

    totals = read_file32({base, ".counters.hex"});
    if (totals != 5) begin
      if (totals >= 0) fail($sformatf("%s.counters.hex holds %0d entries, not 5", base, totals));
      return -1;
    end
    c.counter_first = counter_store.size();
    for (int i = 1; i <= 5; i++) counter_store.push_back(int'(file32[i]));

    // output sectors
    if (words != raws || words % SECTOR_WORDS != 0 || words / SECTOR_WORDS != verdicts) begin
      fail($sformatf("%s: %0d words, %0d raw words and %0d verdicts do not describe whole sectors",
                     name, words, raws, verdicts));
      return -1;
    end
    c.sector_count = verdicts;
    for (int i = 0; i < words; i++) begin
      corrected = word_store[c.word_first + i];
      if (corrected[32] != (i % SECTOR_WORDS == SECTOR_WORDS - 1)
          || raw_store[c.word_first + i][38:32] != corrected[38:32]) begin
        fail($sformatf("%s: word %0d has tlast or tuser out of place", name, i));
        return -1;
      end
    end

    // framing, as the interface defines it
    beat_count = 0;
    missing_tlast = 1'b0;
    sector = 0;
    expect_counters = '{default: 0};
    for (int i = 0; i < beats; i++) begin
      logic tlast;
      bit short_frame;
      tlast = beat_store[c.beat_first + i][16];
      beat_count++;
      if (tlast || beat_count == FRAME_BEATS) begin
        short_frame = beat_count < FRAME_BEATS;
        if (short_frame && missing_tlast) begin
          c.fragments++;
        end else begin
          if (sector >= verdicts) begin
            fail($sformatf("%s: more frames than verdicts", name));
            return -1;
          end
          last_word = word_store[c.word_first + sector * SECTOR_WORDS + SECTOR_WORDS - 1];
          if (short_frame || !tlast) begin
            c.frame_errors++;
            if (!verdict_store[c.verdict_first + sector] || !last_word[38]) begin
              fail($sformatf("%s: sector %0d has a framing error but is not dirty and uncorrectable", name, sector));
              return -1;
            end
          end else begin
            found.push_back('{case_index: cases.size(), sector_index: sector,
                                beat_first: c.beat_first + i + 1 - FRAME_BEATS,
                                word_first: c.word_first + sector * SECTOR_WORDS,
                                dirty: verdict_store[c.verdict_first + sector],
                                flips: 1'b0, uncorrectable: last_word[38],
                                error_count: int'(last_word[37:33])});
            for (int w = 0; w < SECTOR_WORDS; w++)
              if (word_store[found[found.size() - 1].word_first + w] != raw_store[found[found.size() - 1].word_first + w])
                found[found.size() - 1].flips = 1'b1;
          end
          expect_counters[SECTORS]++;
          expect_counters[DIRTY] += verdict_store[c.verdict_first + sector];
          if (!last_word[38]) expect_counters[ERROR_BITS] += int'(last_word[37:33]);
          expect_counters[UNCORRECTABLE] += last_word[38];
          sector++;
        end
        missing_tlast = !short_frame && !tlast;
        beat_count = 0;
      end
    end
    if (beat_count != 0 || sector != verdicts) begin
      fail($sformatf("%s: the beats close %0d frames with %0d beats left over, for %0d verdicts",
                     name, sector, beat_count, verdicts));
      return -1;
    end
    expect_counters[FRAME_ERRORS] = c.frame_errors + c.fragments;
    for (int k = 0; k < 5; k++)
      if (counter_store[c.counter_first + k] != expect_counters[k]) begin
        fail($sformatf("%s.counters.hex gives %s = %0d where its sectors give %0d",
                       base, slot_name(k), counter_store[c.counter_first + k], expect_counters[k]));
        return -1;
      end

    foreach (found[i]) sector_pool.push_back(found[i]);
    cases.push_back(c);
    case_names.push_back(name);
    return cases.size() - 1;
  endfunction

  function automatic string slot_name(int slot);
    case (slot)
      SECTORS: return "SECTORS";
      DIRTY: return "DIRTY";
      ERROR_BITS: return "ERROR_BITS";
      UNCORRECTABLE: return "UNCORRECTABLE";
      FRAME_ERRORS: return "FRAME_ERRORS";
      default: return "STATUS.FRAME_ERR";
    endcase
  endfunction

  function automatic int case_counter(int index, int slot);
    return counter_store[cases[index].counter_first + slot];
  endfunction

  // sector pools
  int library_clean[$];
  int library_flips[$];
  int library_spread[$];
  int library_other[$];

  function automatic void sort_library();
    library_clean.delete();
    library_flips.delete();
    library_spread.delete();
    library_other.delete();
    foreach (sector_pool[i]) begin
      if (!sector_pool[i].dirty) library_clean.push_back(i);
      else if (sector_pool[i].flips) library_flips.push_back(i);
      else library_other.push_back(i);
      if (sector_pool[i].flips && sector_pool[i].error_count >= 8) library_spread.push_back(i);
    end
  endfunction

  function automatic int pick_from(input int choices[$]);
    if (choices.size() == 0) begin
      fail("the case files give no sector of a kind this test needs");
      return sector_pool.size() > 0 ? 0 : -1;
    end
    return choices[pick(0, choices.size() - 1)];
  endfunction

  // expected sectors, in the order the frames are sent
  typedef struct packed {
    int case_index;
    int sector_index;
    int word_first;
    bit dirty;
  } expect_t;

  expect_t expected_frames[$];
  logic [16:0] beat_queue[$];

  function automatic void queue_beats(int first, int count);
    for (int i = 0; i < count; i++) beat_queue.push_back(beat_store[first + i]);
  endfunction

  function automatic void queue_case(int index);
    case_t c;
    if (index < 0) return;
    c = cases[index];
    queue_beats(c.beat_first, c.beat_count);
    for (int s = 0; s < c.sector_count; s++)
      expected_frames.push_back('{case_index: index, sector_index: s,
                                  word_first: c.word_first + s * SECTOR_WORDS,
                                  dirty: verdict_store[c.verdict_first + s]});
  endfunction

  function automatic void queue_library(int index);
    library_t entry;
    if (index < 0) return;
    entry = sector_pool[index];
    queue_beats(entry.beat_first, FRAME_BEATS);
    expected_frames.push_back('{case_index: entry.case_index, sector_index: entry.sector_index,
                                word_first: entry.word_first, dirty: entry.dirty});
  endfunction

  // Frames with a framing error are sent as received, so their words follow from their
  // beats. The data comes from a library sector, from its beat skip on, or is random
  // when source is negative.
  int generated_case = -1;
  int generated_frames = 0;

  function automatic void queue_flagged(int beats, bit tlast, bit fragment, int source, int skip = 0);
    logic [15:0] data[$];
    int first;
    if (generated_case < 0) begin
      cases.push_back('0);
      case_names.push_back("generated");
      generated_case = cases.size() - 1;
    end
    for (int i = 0; i < beats; i++) begin
      data.push_back(source >= 0 ? beat_store[sector_pool[source].beat_first + skip + i][15:0] : test_random()[15:0]);
      beat_queue.push_back({tlast && i == beats - 1, data[i]});
    end
    if (fragment) return;

    first = word_store.size();
    for (int w = 0; w < SECTOR_WORDS; w++) begin
      logic [15:0] low;
      logic [15:0] high;
      low = 2 * w < beats ? data[2 * w] : '0;
      high = 2 * w + 1 < beats ? data[2 * w + 1] : '0;
      word_store.push_back({FLAGGED_TUSER, w == SECTOR_WORDS - 1, high, low});
      raw_store.push_back({FLAGGED_TUSER, w == SECTOR_WORDS - 1, high, low});
    end
    expected_frames.push_back('{case_index: generated_case, sector_index: generated_frames,
                                word_first: first, dirty: 1'b1});
    generated_frames++;
  endfunction

  // sectors seen at the ports
  typedef struct packed {
    int case_index;
    int sector_index;
    int word_first;
    bit known;
    bit dirty;
    bit frame_err;
    logic [3:0] ctrl;
    int close_edge;
    int words_taken;
    bit may_corrected;
    bit may_raw;
    bit reported;
    bit late;
    bit ambiguous;
  } sector_t;

  sector_t sectors[$];
  int verdict_wait[$];
  int output_wait[$];

  function automatic string sector_text(int id);
    if (!sectors[id].known) return $sformatf("sector #%0d (no expectation)", id);
    return $sformatf("sector #%0d (%s sector %0d)", id, case_names[sectors[id].case_index], sectors[id].sector_index);
  endfunction

  // counter model
  typedef struct packed {
    int slot;
    int low;
    int high;
    int sector;
    int amount;
    bit always_counts;
  } event_t;

  typedef struct packed {
    int slot;
    int low;
    int high;
    bit definite;
  } clear_t;

  typedef struct packed {
    int slot;
    int low;
    int high;
    logic [31:0] value;
  } read_t;

  // flat queues, since Verilator loses entries pushed onto an array of queues
  event_t counter_events[$];
  clear_t counter_clears[$];
  read_t read_checks[$];

  function automatic void add_event(int slot, int low, int high, int sector, int amount, bit always_counts);
    if (amount == 0) return;
    counter_events.push_back('{slot: slot, low: low, high: high, sector: sector, amount: amount, always_counts: always_counts});
  endfunction

  function automatic void add_clear(int slot, int low, int high, bit definite);
    clear_t entry;
    int at;
    entry = '{slot: slot, low: low, high: high, definite: definite};
    at = counter_clears.size();
    while (at > 0 && counter_clears[at - 1].low > low) at--;
    counter_clears.insert(at, entry);
  endfunction

  function automatic void event_amounts(event_t e, output longint least, output longint most);
    logic [3:0] mask;
    if (e.always_counts) begin
      least = e.amount;
      most = e.amount;
      return;
    end
    mask = sectors[e.sector].ctrl;
    least = (mask & ~MASK_COUNT) == '0 ? e.amount : 0;
    most = (mask & MASK_COUNT) != '0 ? e.amount : 0;
  endfunction

  // value range of a counter snapshot at edge s after a clear at edge c
  function automatic void value_range(int slot, int c, int s, output longint least, output longint most);
    longint low_amount;
    longint high_amount;
    least = 0;
    most = 0;
    foreach (counter_events[i]) begin
      if (counter_events[i].slot != slot) continue;
      event_amounts(counter_events[i], low_amount, high_amount);
      if (counter_events[i].low >= c && counter_events[i].high < s) least += low_amount;
      if (counter_events[i].high >= c && counter_events[i].low < s) most += high_amount;
    end
    if (slot == FRAME_ERR) begin
      least = least > 0 ? 1 : 0;
      most = most > 0 ? 1 : 0;
    end else begin
      if (least > 64'hFFFF_FFFF) least = 64'hFFFF_FFFF;
      if (most > 64'hFFFF_FFFF) most = 64'hFFFF_FFFF;
    end
  endfunction

  function automatic void add_point(ref int points[$], input int point, input int low, input int high);
    if (point > low && point <= high) points.push_back(point);
  endfunction

  // Every value the counter held at some edge of [low, high], allowing for clears
  // whose own edge is known only within their access window.
  function automatic bit value_possible(int slot, int low, int high, logic [31:0] value, output string seen);
    int snapshots[$];
    snapshots.push_back(low);
    foreach (counter_events[i]) begin
      if (counter_events[i].slot != slot) continue;
      add_point(snapshots, counter_events[i].low + 1, low, high);
      add_point(snapshots, counter_events[i].high + 1, low, high);
    end
    foreach (counter_clears[i]) begin
      if (counter_clears[i].slot != slot) continue;
      add_point(snapshots, counter_clears[i].low + 1, low, high);
      add_point(snapshots, counter_clears[i].high + 1, low, high);
    end
    seen = "";
    foreach (snapshots[n]) begin
      int s;
      clear_t candidates[$];
      candidates.delete();
      s = snapshots[n];
      foreach (counter_clears[i]) begin
        clear_t cl;
        clear_t kept[$];
        cl = counter_clears[i];
        if (cl.slot != slot) continue;
        if (cl.low >= s) break;
        if (cl.definite && cl.high < s) begin
          kept.delete();
          foreach (candidates[j])
            if (candidates[j].high >= cl.low) kept.push_back(candidates[j]);
          candidates = kept;
        end
        candidates.push_back('{slot: slot, low: cl.low, high: (cl.high < s - 1 ? cl.high : s - 1), definite: cl.definite});
      end
      foreach (candidates[j]) begin
        int clears_at[$];
        clears_at.delete();
        clears_at.push_back(candidates[j].low);
        foreach (counter_events[i]) begin
          if (counter_events[i].slot != slot) continue;
          add_point(clears_at, counter_events[i].low + 1, candidates[j].low, candidates[j].high);
          add_point(clears_at, counter_events[i].high + 1, candidates[j].low, candidates[j].high);
        end
        foreach (clears_at[m]) begin
          longint least;
          longint most;
          value_range(slot, clears_at[m], s, least, most);
          if (longint'(value) >= least && longint'(value) <= most) return 1'b1;
          if (seen.len() < 120) seen = {seen, $sformatf(" %0d..%0d", least, most)};
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_read(read_t r);
    string seen;
    if (!value_possible(r.slot, r.low, r.high, r.value, seen))
      fail($sformatf("%s read %0d between core edges %0d and %0d, a value it never held (held:%s)",
                     slot_name(r.slot), r.value, r.low, r.high, seen));
  endfunction

  // Events older than the last definite clear can no longer change a read.
  function automatic void prune_counters();
    int keep_from[SLOTS];
    event_t events_kept[$];
    clear_t clears_kept[$];
    if (read_checks.size() > 0 || access_active) return;
    for (int slot = 0; slot < SLOTS; slot++) begin
      int last;
      last = -1;
      foreach (counter_clears[i])
        if (counter_clears[i].slot == slot && counter_clears[i].definite && counter_clears[i].high < core_edges) last = i;
      keep_from[slot] = last < 0 ? -1 : counter_clears[last].low;
      if (last < 0) continue;
      for (int i = 0; i < last; i++)
        if (counter_clears[i].slot == slot && counter_clears[i].high >= keep_from[slot] && counter_clears[i].low < keep_from[slot])
          keep_from[slot] = counter_clears[i].low;
    end
    foreach (counter_clears[i])
      if (counter_clears[i].low >= keep_from[counter_clears[i].slot]) clears_kept.push_back(counter_clears[i]);
    foreach (counter_events[i])
      if (counter_events[i].high >= keep_from[counter_events[i].slot]) events_kept.push_back(counter_events[i]);
    counter_clears = clears_kept;
    counter_events = events_kept;
  endfunction

  // core copy of CTRL
  logic [1:0] ctrl_reg = CTRL_RESET;
  logic [3:0] ctrl_mask = 4'b1000;
  logic [1:0] ctrl_final = CTRL_RESET;
  realtime ctrl_settle = 0.0;
  bit ctrl_write_busy = 1'b0;

  function automatic logic [3:0] ctrl_at(realtime t);
    if (!ctrl_write_busy && t > ctrl_settle) ctrl_mask = 4'b0001 << ctrl_final;
    return ctrl_mask;
  endfunction

  // stream state
  int frame_beats = 0;
  bit missing_tlast = 1'b0;
  logic [3:0] frame_ctrl = '0;
  int held = 0;
  int last_full_edge = -1000;
  bit ready_seen = 1'b0;
  bit strict_ready = 1'b0;
  bit fs_accept_pending = 1'b0;
  bit flash_keeps_stream = 1'b0;
  int fs_gap_percent = 0;
  int host_mode = 0;
  int host_ready_percent = 100;
  int core_since_release = 0;
  int hs_offer_edge = 0;
  int solver_close_edge = -100000;
  int frames_behind = 0;
  bit hs_offered = 1'b0;

  localparam int HOST_READY = 0;
  localparam int HOST_RANDOM = 1;
  localparam int HOST_STALL = 2;

  // progress, for tests and figures
  int frames_started = 0;
  int frames_closed = 0;
  int fragments_closed = 0;
  int verdicts_seen = 0;
  int sectors_out = 0;
  int outputs_started = 0;
  int worst_latency = -1;
  int frame_start_edges[$];
  int out_start_edges[$];
  int last_word_edges[$];
  int core_resets = 0;
  int reg_resets = 0;
  int sector_cycles = -1;

  function automatic int new_sector(bit frame_err, int close_edge);
    sector_t entry;
    entry = '0;
    entry.frame_err = frame_err;
    entry.ctrl = frame_ctrl;
    entry.close_edge = close_edge;
    entry.may_corrected = (frame_ctrl & MASK_CORRECT) != '0;
    entry.may_raw = (frame_ctrl & ~MASK_CORRECT) != '0;
    entry.ambiguous = $countones(frame_ctrl) > 1;
    sectors.push_back(entry);
    return sectors.size() - 1;
  endfunction

  function automatic void close_frame(int label, logic tlast);
    bit short_frame;
    bit frame_err;
    bit fragment;
    int id;
    expect_t e;

    short_frame = frame_beats < FRAME_BEATS;
    frame_err = short_frame || !tlast;
    fragment = short_frame && missing_tlast;
    missing_tlast = !short_frame && !tlast;
    frame_beats = 0;
    id = new_sector(frame_err, label);

    if (fragment) begin
      held--;
      fragments_closed++;
      if (frames_behind > 0 && frame_start_edges[frame_start_edges.size() - 1] > solver_close_edge) frames_behind--;
      add_event(FRAME_ERRORS, label + 1, label + 1, id, 1, 1'b0);
      add_event(FRAME_ERR, label, label + VERDICT_LIMIT, id, 1, 1'b1);
      return;
    end

    frames_closed++;
    if (expected_frames.size() == 0) begin
      fail($sformatf("a frame closed at core edge %0d with no sector expected", label));
    end else begin
      e = expected_frames.pop_front();
      sectors[id].known = 1'b1;
      sectors[id].case_index = e.case_index;
      sectors[id].sector_index = e.sector_index;
      sectors[id].word_first = e.word_first;
      sectors[id].dirty = e.dirty;
      if (e.dirty && !frame_err) begin
        solver_close_edge = label;
        frames_behind = 0;
      end
    end
    verdict_wait.push_back(id);
    output_wait.push_back(id);
  endfunction

  function automatic void take_beat(int label);
    if (frame_beats == 0) begin
      if (held >= BUFFERS)
        fail($sformatf("first beat accepted at core edge %0d while all %0d buffers hold sectors", label, BUFFERS));
      held++;
      frames_behind++;
      frame_ctrl = ctrl_at(core_edge_time(label));
      frames_started++;
      frame_start_edges.push_back(label);
    end
    frame_beats++;
    if (fs_tlast || frame_beats == FRAME_BEATS) close_frame(label, fs_tlast);
  endfunction

  function automatic void take_verdict(int label);
    int id;
    int latency;
    if (verdict_wait.size() == 0) begin
      fail($sformatf("fs_verdict_valid at core edge %0d with no closed frame waiting for it", label));
      return;
    end
    id = verdict_wait.pop_front();
    latency = label - sectors[id].close_edge - 1;
    if (latency > worst_latency) worst_latency = latency;
    if (latency > VERDICT_LIMIT && !sectors[id].late)
      fail($sformatf("verdict of %s came %0d edges after its closing beat", sector_text(id), latency));
    if (sectors[id].known && fs_verdict_dirty != sectors[id].dirty)
      fail($sformatf("verdict of %s is dirty %b, expected %b", sector_text(id), fs_verdict_dirty, sectors[id].dirty));
    verdicts_seen++;
    // the counters take the verdict at the edge that samples it
    add_event(SECTORS, label, label, id, 1, 1'b0);
    add_event(DIRTY, label, label, id, int'(sectors[id].dirty), 1'b0);
    if (sectors[id].frame_err) begin
      add_event(FRAME_ERRORS, label, label, id, 1, 1'b0);
      add_event(FRAME_ERR, sectors[id].close_edge, label - 1, id, 1, 1'b1);
    end
  endfunction

  function automatic void take_word(int label);
    int id;
    int w;
    logic [38:0] got;
    logic [38:0] corrected;
    logic [38:0] raw;
    bit corrected_ok;
    bit raw_ok;

    if (output_wait.size() == 0) begin
      fail($sformatf("hs word %h taken at core edge %0d with no sector expected", hs_tdata, label));
      return;
    end
    id = output_wait[0];
    w = sectors[id].words_taken;
    got = {hs_tuser, hs_tlast, hs_tdata};
    if (w == 0) begin
      out_start_edges.push_back(label);
      outputs_started++;
    end

    if (sectors[id].known) begin
      corrected = word_store[sectors[id].word_first + w];
      raw = raw_store[sectors[id].word_first + w];
      corrected_ok = sectors[id].may_corrected && got == corrected;
      raw_ok = sectors[id].may_raw && got == raw;
      if (corrected_ok || raw_ok) begin
        sectors[id].may_corrected = corrected_ok;
        sectors[id].may_raw = raw_ok;
      end else if (!sectors[id].reported) begin
        sectors[id].reported = 1'b1;
        fail($sformatf("%s word %0d at core edge %0d: tuser %h tlast %b tdata %h, expected %s%s", sector_text(id), w, label,
                       got[38:33], got[32], got[31:0],
                       sectors[id].may_corrected ? $sformatf("corrected %h_%b_%h ", corrected[38:33], corrected[32], corrected[31:0]) : "",
                       sectors[id].may_raw ? $sformatf("as stored %h_%b_%h", raw[38:33], raw[32], raw[31:0]) : ""));
      end
    end else if (!sectors[id].reported) begin
      sectors[id].reported = 1'b1;
      fail($sformatf("output of %s at core edge %0d", sector_text(id), label));
    end

    sectors[id].words_taken++;
    if (w < SECTOR_WORDS - 1) return;

    void'(output_wait.pop_front());
    held--;
    sectors_out++;
    last_word_edges.push_back(label);
    if (!sectors[id].reported) begin
      if (!sectors[id].may_corrected) sectors[id].ctrl &= ~MASK_CORRECT;
      if (!sectors[id].may_raw) sectors[id].ctrl &= MASK_CORRECT;
    end
    if (sectors[id].known) begin
      corrected = word_store[sectors[id].word_first + w];
      if (!corrected[38]) add_event(ERROR_BITS, hs_offer_edge - 1, label, id, int'(corrected[37:33]), 1'b0);
      add_event(UNCORRECTABLE, hs_offer_edge - 1, label, id, int'(corrected[38]), 1'b0);
    end
  endfunction

  always @(core_strobe) begin : core_monitor
    int label;
    bit core_active;
    label = core_edges + 1;
    if (!core_rst_n) core_since_release = 0;
    else if (core_since_release < 16) core_since_release++;
    core_active = checks_on && core_since_release > 3;

    if (checks_on) begin
      // verdicts
      if (fs_verdict_valid) take_verdict(label);
      else if (verdict_wait.size() > 0 && !sectors[verdict_wait[0]].late
               && label - sectors[verdict_wait[0]].close_edge - 1 > VERDICT_LIMIT) begin
        sectors[verdict_wait[0]].late = 1'b1;
        fail($sformatf("no verdict for %s within %0d edges of its closing beat at core edge %0d",
                       sector_text(verdict_wait[0]), VERDICT_LIMIT, sectors[verdict_wait[0]].close_edge));
      end

      // flash side flow control
      if (core_active) begin
        if (fs_tready) ready_seen = 1'b1;
        if (frame_beats > 0 && !fs_tready)
          fail($sformatf("fs_tready low at core edge %0d inside a frame, after beat %0d", label, frame_beats));
        if (strict_ready && ready_seen && frame_beats == 0 && !fs_tready && held < BUFFERS
            && label - last_full_edge > READY_LAG)
          fail($sformatf("fs_tready low at core edge %0d between frames while only %0d buffers hold sectors", label, held));

        // Frames behind a sector with errors stay in the queue while the solver holds that sector.
        if (frame_beats == 0 && fs_tready && frames_behind >= QUEUE_DEPTH && label <= solver_close_edge + SOLVER_CYCLES)
          fail($sformatf("fs_tready high at core edge %0d between frames, with %0d frames queued behind the sector with errors that closed at core edge %0d",
                         label, frames_behind, solver_close_edge));
      end
      if (held == BUFFERS) last_full_edge = label;

      fs_accept_pending = fs_tvalid && fs_tready;
      if (fs_accept_pending) begin
        if (!core_active) fail($sformatf("beat accepted at core edge %0d while the core is in reset", label));
        take_beat(label);
      end

      // host side
      if (hs_tvalid && !hs_offered) hs_offer_edge = label;
      hs_offered = hs_tvalid;
      if (hs_tvalid && hs_tready) begin
        take_word(label);
        hs_offered = 1'b0;
      end

      while (read_checks.size() > 0 && read_checks[0].high + 2 < label) check_read(read_checks.pop_front());
    end
  end

  // stream drivers
  always @(negedge core_clk) begin
    if (fs_accept_pending) begin
      fs_accept_pending = 1'b0;
      if (beat_queue.size() > 0) void'(beat_queue.pop_front());
      fs_tvalid = 1'b0;
    end
    if (!fs_tvalid) begin
      if (beat_queue.size() > 0 && !(fs_gap_percent > 0 && int'(traffic_random() % 100) < fs_gap_percent)) begin
        fs_tvalid = 1'b1;
        {fs_tlast, fs_tdata} = beat_queue[0];
      end else begin
        fs_tdata = traffic_random()[15:0];
        fs_tlast = traffic_random()[3];
      end
    end
    case (host_mode)
      HOST_READY: hs_tready = 1'b1;
      HOST_STALL: hs_tready = 1'b0;
      default: hs_tready = int'(traffic_random() % 100) < host_ready_percent;
    endcase
  end

  // register port
  bit access_active = 1'b0;
  bit access_acked = 1'b0;
  bit access_dropped = 1'b0;
  bit access_timed_out = 1'b0;
  bit access_write = 1'b0;
  logic [5:0] access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic [31:0] access_rdata = '0;
  int access_low = 0;
  int access_high = 0;
  int access_strobes = 0;
  realtime access_request_time = 0.0;
  realtime access_ack_time = 0.0;
  int access_first_edge = 0;
  int access_ack_edge = 0;
  bit access_immediate = 1'b0;
  bit access_saw_core_reset = 1'b0;
  bit access_before_core_reset = 1'b0;
  int last_crossing_ack = -1000;
  bit port_busy = 1'b0;
  int reg_release_edge = -1000;
  int core_release_edge = -1000;
  realtime core_release_time = -1.0e6;
  int accesses = 0;
  int dropped_clear_low[SLOTS] = '{default: 0};
  bit dropped_clear[SLOTS] = '{default: 1'b0};
  logic [7:0] search_width = '0;
  logic [31:0] search_scratch = '0;

  always @(reg_strobe) begin : reg_monitor
    if (checks_on && rp_ack) begin
      if (!access_active || access_acked) begin
        fail("rp_ack with no access waiting");
      end else begin
        access_acked = 1'b1;
        access_rdata = rp_rdata;
        access_high = core_edges_before(reg_edge_time(reg_edges + 1 - ACK_RETURN));
        access_ack_time = $realtime + STROBE_LEAD;
        access_ack_edge = reg_edges + 1;
      end
    end
    if (access_active && !access_acked) begin
      access_strobes++;
      if (access_strobes > ACCESS_TIMEOUT) begin
        fail($sformatf("no rp_ack within %0d register cycles for %s of register %0h",
                       ACCESS_TIMEOUT, access_write ? "a write" : "a read", access_addr));
        access_timed_out = 1'b1;
      end
    end
  end

  function automatic int counter_slot(logic [5:0] addr);
    if (addr == ADDR_STATUS) return FRAME_ERR;
    if (addr >= ADDR_SECTORS && addr <= ADDR_FRAME_ERRORS) return int'(addr) - int'(ADDR_SECTORS);
    return -1;
  endfunction

  function automatic void access_requested();
    if (access_write && access_addr == ADDR_CTRL) begin
      void'(ctrl_at($realtime));
      ctrl_reg = access_wdata[1:0];
      ctrl_final = access_wdata[1:0];
      ctrl_mask |= 4'b0001 << access_wdata[1:0];
      ctrl_write_busy = 1'b1;
    end
  endfunction

  function automatic bit crossing(bit write, logic [5:0] addr);
    return (write && addr == ADDR_CTRL) || (addr >= ADDR_STATUS && addr <= ADDR_FRAME_ERRORS);
  endfunction

  // A transfer starts CROSSING_LATENCY cycles before its acknowledge and holds the
  // handshake for TRANSFER_CYCLES, so the next one finds it idle this long after the acknowledge.
  function automatic bit handshake_busy();
    return access_first_edge - last_crossing_ack < TRANSFER_CYCLES - CROSSING_LATENCY;
  endfunction

  function automatic void check_latency();
    int latency;
    int bound;
    string what;
    latency = access_ack_edge - access_first_edge;
    what = $sformatf("%s of register %0h", access_write ? "write" : "read", access_addr);
    if (!crossing(access_write, access_addr)) begin
      if (access_immediate && access_first_edge == reg_release_edge) bound = LOCAL_AFTER_RESET;
      else if (access_first_edge - reg_release_edge < 4) return;
      else bound = LOCAL_LATENCY;
      if (latency != bound) fail($sformatf("%s took %0d register cycles, expected %0d", what, latency, bound));
      return;
    end
    if (access_saw_core_reset && core_release_time < access_request_time && !access_before_core_reset) begin
      fail($sformatf("%s requested in a core reset was acknowledged before the release", what));
    end else if (access_saw_core_reset && core_release_time < access_request_time) begin
      return;
    end else if (access_saw_core_reset) begin
      realtime limit;
      limit = core_release_time + CORE_WAKE_CYCLES * core_period + REG_WAKE_CYCLES * REG_PERIOD;
      if (!access_before_core_reset || handshake_busy())
        limit += CROSSING_BUSY * REG_PERIOD;
      if (access_ack_time > limit + STROBE_LEAD)
        fail($sformatf("%s waiting on a core reset was acknowledged %0.1f ns after the release", what,
                       access_ack_time - core_release_time));
    end else if (access_immediate && access_first_edge == reg_release_edge) begin
      if (latency > CROSSING_AFTER_REG_RESET)
        fail($sformatf("%s in the first cycle after a register reset took %0d cycles", what, latency));
    end else if (access_immediate && access_first_edge == core_release_edge) begin
      if (latency > CROSSING_AFTER_CORE_RESET)
        fail($sformatf("%s in the first cycle after a core reset took %0d cycles", what, latency));
    end else if (access_first_edge - reg_release_edge < RESET_WINDOW || access_first_edge - core_release_edge < RESET_WINDOW) begin
      if (latency > CROSSING_BUSY + TRANSFER_CYCLES)
        fail($sformatf("%s behind the CTRL transfer after a reset took %0d cycles", what, latency));
    end else if (handshake_busy()) begin
      if (latency < CROSSING_LATENCY || latency > CROSSING_BUSY)
        fail($sformatf("%s after another took %0d cycles, expected %0d to %0d", what, latency, CROSSING_LATENCY, CROSSING_BUSY));
    end else if (latency != CROSSING_LATENCY) begin
      fail($sformatf("%s took %0d cycles with the handshake idle, expected %0d", what, latency, CROSSING_LATENCY));
    end
  endfunction

  function automatic void access_completed();
    int slot;
    slot = counter_slot(access_addr);
    accesses++;
    check_latency();
    if (crossing(access_write, access_addr)) last_crossing_ack = access_ack_edge;
    if (access_write) begin
      if (access_addr == ADDR_CTRL) begin
        ctrl_write_busy = 1'b0;
        if (ctrl_settle < access_ack_time) ctrl_settle = access_ack_time;
      end else if (slot >= 0 && (slot != FRAME_ERR || access_wdata[0])) begin
        add_clear(slot, access_low, access_high, 1'b1);
      end
      return;
    end
    if (access_addr == ADDR_CTRL) begin
      if (access_rdata != {30'b0, ctrl_reg})
        fail($sformatf("CTRL read %h, expected %h", access_rdata, {30'b0, ctrl_reg}));
    end else if (access_addr == ADDR_ID) begin
      if (access_rdata[31:8] != ID_PREFIX || access_rdata[7:0] < 8 || access_rdata[7:0] > 12)
        fail($sformatf("ID read %h, expected 424318 followed by a search width of 8 to 12", access_rdata));
      else if (search_width != '0 && access_rdata[7:0] != search_width)
        fail($sformatf("ID read %h after %h", access_rdata, {ID_PREFIX, search_width}));
      search_width = access_rdata[7:0];
    end else if (slot == FRAME_ERR) begin
      if (access_rdata[31:1] != '0) fail($sformatf("STATUS read %h, only bit 0 is defined", access_rdata));
      read_checks.push_back('{slot: slot, low: access_low, high: access_high, value: {31'b0, access_rdata[0]}});
    end else if (slot >= 0) begin
      read_checks.push_back('{slot: slot, low: access_low, high: access_high, value: access_rdata});
    end else if (access_rdata != '0) begin
      fail($sformatf("reserved register %h read %h", access_addr, access_rdata));
    end
  endfunction

  // One process drives the port, so that the many callers of reg_access stay small.
  // It drives at the falling edge of reg_clk, or at once when immediate is set. With
  // keep_request the request stays up after the acknowledge so that the next call
  // starts a back-to-back access.
  bit host_pending = 1'b0;
  bit host_write = 1'b0;
  logic [5:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  bit host_keep = 1'b0;
  bit host_immediate = 1'b0;
  bit host_completed = 1'b0;

  initial begin : register_host
    forever begin
      wait (host_pending);
      if (!host_immediate) @(negedge reg_clk);
      rp_req = 1'b1;
      rp_write = host_write;
      rp_addr = host_addr;
      rp_wdata = host_write ? host_wdata : test_random();
      access_active = 1'b1;
      access_acked = 1'b0;
      access_dropped = 1'b0;
      access_timed_out = 1'b0;
      access_write = host_write;
      access_addr = host_addr;
      access_wdata = host_wdata;
      access_low = core_edges + 1;
      access_strobes = 0;
      access_request_time = $realtime;
      access_first_edge = reg_edges + 1;
      access_immediate = host_immediate;
      access_saw_core_reset = !core_rst_n;
      access_before_core_reset = core_rst_n;
      access_requested();

      wait (access_acked || access_dropped || access_timed_out);
      host_completed = access_acked;
      if (access_acked) access_completed();
      access_active = 1'b0;

      if (!host_keep || !host_completed) begin
        if (!access_dropped) @(negedge reg_clk);
        if (!access_dropped) rp_req = 1'b0;
        rp_write = test_random()[0];
        rp_addr = test_random()[5:0];
        rp_wdata = test_random();
      end
      host_pending = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                            input bit keep_request, input bit immediate,
                            output logic [31:0] rdata, output bit completed);
    port_busy = 1'b1;
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    host_keep = keep_request;
    host_immediate = immediate;
    host_pending = 1'b1;
    wait (!host_pending);
    completed = host_completed;
    rdata = access_rdata;
    port_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] value);
    bit completed;
    reg_access(1'b0, addr, '0, 1'b0, 1'b0, value, completed);
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] value);
    bit completed;
    logic [31:0] unused;
    reg_access(1'b1, addr, value, 1'b0, 1'b0, unused, completed);
  endtask

  task automatic expect_read(input logic [5:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value != expected) fail($sformatf("%s: register %0h read %0d (%h), expected %0d", what, addr, value, value, expected));
  endtask

  task automatic model_read(input logic [5:0] addr);
    logic [31:0] value;
    reg_read(addr, value);
  endtask

  task automatic model_read_all();
    reg_read(ADDR_CTRL, search_scratch);
    reg_read(ADDR_STATUS, search_scratch);
    for (int k = 0; k < 5; k++) reg_read(ADDR_SECTORS + 6'(k), search_scratch);
    reg_read(ADDR_ID, search_scratch);
  endtask

  task automatic clear_counters();
    for (int a = ADDR_SECTORS; a <= ADDR_FRAME_ERRORS; a++) reg_write(6'(a), test_random());
    reg_write(ADDR_STATUS, 32'h1);
  endtask

  task automatic expect_counters(input int expected[5], input string what);
    for (int k = 0; k < 5; k++) expect_read(ADDR_SECTORS + 6'(k), expected[k], {what, " ", slot_name(k)});
  endtask

  // resets
  function automatic void core_reset_asserted();
    int first_cleared;
    first_cleared = core_edges + 1;
    core_resets++;
    if (access_active) access_saw_core_reset = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) add_clear(slot, first_cleared, first_cleared, 1'b1);
    verdict_wait.delete();
    output_wait.delete();
    if (!flash_keeps_stream) begin
      expected_frames.delete();
      beat_queue.delete();
      fs_tvalid = 1'b0;
      fs_accept_pending = 1'b0;
    end
    frame_beats = 0;
    missing_tlast = 1'b0;
    held = 0;
    frames_behind = 0;
    solver_close_edge = -100000;
    ready_seen = 1'b0;
    last_full_edge = -1000;
    hs_offered = 1'b0;
    ctrl_mask = (4'b0001 << CTRL_RESET) | (4'b0001 << ctrl_reg);
    ctrl_final = ctrl_reg;
    ctrl_settle = NEVER;
  endfunction

  function automatic void reg_reset_asserted();
    reg_resets++;
    rp_req = 1'b0;
    if (access_active && crossing(access_write, access_addr)) last_crossing_ack = reg_edges + CROSSING_LATENCY;
    if (access_active && !access_acked) begin
      int slot;
      access_dropped = 1'b1;
      slot = counter_slot(access_addr);
      if (access_write && access_addr == ADDR_CTRL) ctrl_write_busy = 1'b0;
      if (access_write && slot >= 0 && (slot != FRAME_ERR || access_wdata[0])) begin
        dropped_clear[slot] = 1'b1;
        dropped_clear_low[slot] = access_low;
      end
    end
    void'(ctrl_at($realtime));
    ctrl_reg = CTRL_RESET;
    ctrl_final = CTRL_RESET;
    ctrl_mask |= 4'b0001 << CTRL_RESET;
    ctrl_settle = NEVER;
  endfunction

  // A dropped clear may still take effect in the core, so it stays possible for a
  // while after the release.
  function automatic void reg_reset_released();
    realtime settle;
    settle = $realtime + (TRANSFER_CYCLES + 1) * REG_PERIOD;
    if (ctrl_settle == NEVER || ctrl_settle < settle) ctrl_settle = settle;
    reg_release_edge = reg_edges + 1;
    for (int slot = 0; slot < SLOTS; slot++)
      if (dropped_clear[slot]) begin
        add_clear(slot, dropped_clear_low[slot], core_edges + int'(settle_span() / core_period) + 1, 1'b0);
        dropped_clear[slot] = 1'b0;
      end
  endfunction

  // longest time from a release to the last possible effect of an access it cut
  function automatic realtime settle_span();
    return CORE_WAKE_CYCLES * core_period + (TRANSFER_CYCLES + REG_WAKE_CYCLES) * REG_PERIOD;
  endfunction

  function automatic void core_reset_released();
    realtime settle;
    settle = $realtime + CORE_WAKE_CYCLES * core_period;
    if (access_active) settle += (TRANSFER_CYCLES + 1) * REG_PERIOD;
    if (ctrl_settle == NEVER || ctrl_settle < settle) ctrl_settle = settle;
    core_release_edge = reg_edges + 1;
    core_release_time = $realtime;
  endfunction

  task automatic pulse_reset(input bit core_side, input bit reg_side, input realtime length);
    wait_safe();
    if (core_side) begin
      core_rst_n = 1'b0;
      core_reset_asserted();
    end
    if (reg_side) begin
      reg_rst_n = 1'b0;
      reg_reset_asserted();
    end
    #(length);
    wait_safe();
    if (core_side) begin
      core_rst_n = 1'b1;
      core_reset_released();
    end
    if (reg_side) begin
      reg_rst_n = 1'b1;
      reg_reset_released();
    end
  endtask

  // Pulses the core reset once left beats remain to be sent, the first of them on the bus. The
  // flash side is not reset with the core, so it holds that beat and sends the rest after the release.
  task automatic reset_with_beats_left(input int left, input realtime length);
    wait (beat_queue.size() == left && fs_tvalid && !fs_accept_pending);
    flash_keeps_stream = 1'b1;
    pulse_reset(1'b1, 1'b0, length);
    flash_keeps_stream = 1'b0;
  endtask

  // waiting
  function automatic bit traffic_idle();
    return beat_queue.size() == 0 && !fs_tvalid && frame_beats == 0 && expected_frames.size() == 0
        && verdict_wait.size() == 0 && output_wait.size() == 0;
  endfunction

  // allows for every sector still to come at the rate of sectors with errors
  task automatic drain(input string what);
    int waited;
    int limit;
    limit = 4000 + 1600 * (beat_queue.size() / FRAME_BEATS + expected_frames.size() + output_wait.size() + 1);
    waited = 0;
    while (!traffic_idle() && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!traffic_idle())
      fail($sformatf("%s: not drained after %0d cycles: %0d beats to send, %0d frames expected, %0d verdicts and %0d sectors outstanding, fs_tready %b, hs_tvalid %b",
                     what, limit, beat_queue.size(), expected_frames.size(), verdict_wait.size(), output_wait.size(),
                     fs_tready, hs_tvalid));
    core_cycles(20);
    prune_counters();
  endtask

  task automatic wait_for(input string what, input int limit, ref int counter, input int target);
    int waited;
    waited = 0;
    while (counter < target && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (counter < target) fail($sformatf("%s: reached %0d of %0d within %0d cycles", what, counter, target, limit));
  endtask

  function automatic int drain_limit(int sectors_queued);
    return 4000 + sectors_queued * 1600;
  endfunction

  task automatic input_idle();
    while (beat_queue.size() > 0 || fs_tvalid || frame_beats > 0) @(negedge core_clk);
  endtask

  // background register traffic
  bit background_on = 1'b0;
  bit background_busy = 1'b0;
  bit background_reads = 1'b0;

  task automatic random_access(input bit keep_request, input bit reads_only);
    logic [31:0] value;
    bit completed;
    int choice;
    choice = pick(0, reads_only ? 64 : 99);
    if (choice < 45) reg_access(1'b0, ADDR_SECTORS + 6'(pick(0, 4)), '0, keep_request, 1'b0, value, completed);
    else if (choice < 55) reg_access(1'b0, ADDR_STATUS, '0, keep_request, 1'b0, value, completed);
    else if (choice < 65) reg_access(1'b0, 6'(pick(0, 63)), '0, keep_request, 1'b0, value, completed);
    else if (choice < 75) reg_access(1'b1, ADDR_SECTORS + 6'(pick(0, 4)), test_random(), keep_request, 1'b0, value, completed);
    else if (choice < 80) reg_access(1'b1, ADDR_STATUS, test_random(), keep_request, 1'b0, value, completed);
    else if (choice < 90) reg_access(1'b1, ADDR_CTRL, {test_random() & 32'hFFFF_FFFD} | 32'h2, keep_request, 1'b0, value, completed);
    else reg_access(1'b1, 6'(pick(7, 63)), test_random(), keep_request, 1'b0, value, completed);
  endtask

  task automatic background_traffic();
    while (background_on) begin
      int burst;
      background_busy = 1'b1;
      burst = pick(1, 4);
      for (int i = 0; i < burst; i++) random_access(i < burst - 1, background_reads);
      background_busy = 1'b0;
      repeat (pick(1, 30)) @(negedge reg_clk);
    end
  endtask

  task automatic start_background(input bit reads_only);
    background_reads = reads_only;
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    wait (!background_busy);
  endtask

  // tests
  bit counters_read = 1'b1;

  task automatic test_workload();
    int index;
    int n;
    int expected[5];
    index = load_case("workload");
    if (index < 0) return;
    n = cases[index].sector_count;
    if (n < 20) fail($sformatf("workload holds %0d sectors, fewer than 20", n));
    for (int s = 0; s < n; s++)
      if (!verdict_store[cases[index].verdict_first + s]) fail($sformatf("workload sector %0d has no errors", s));

    fs_gap_percent = 0;
    host_mode = HOST_READY;
    strict_ready = 1'b1;
    queue_case(index);
    fork
      begin
        drain("workload");
        counters_read = 1'b0;
      end
      read_counters();
    join
    strict_ready = 1'b0;

    for (int k = 0; k < 5; k++) expected[k] = case_counter(index, k);
    expect_counters(expected, "workload");

    if (out_start_edges.size() >= 5) begin
      int last;
      last = out_start_edges.size() - 1;
      sector_cycles = (out_start_edges[last] - out_start_edges[3] + (last - 3) - 1) / (last - 3);
      $display("FIGURE sector_cycles %0d", sector_cycles);
    end

    test_clean_rate();
  endtask

  // Reads of the counters that the workload drives, with no clear in between, so every
  // value must be at least the one before.
  task automatic read_counters();
    logic [31:0] last[3];
    logic [31:0] value;
    int k;
    last = '{default: '0};
    k = 0;
    while (counters_read) begin
      reg_read(ADDR_SECTORS + 6'(k), value);
      if (value < last[k]) fail($sformatf("%s read %0d after %0d, with no clear between", slot_name(k), value, last[k]));
      last[k] = value;
      k = (k + 1) % 3;
    end
  endtask

  // A clean stream runs at the input rate of one sector per frame of beats.
  task automatic test_clean_rate();
    int n;
    int first;
    int spacing;
    if (load_case("clean") < 0) return;
    sort_library();
    n = 12;
    first = outputs_started;
    fs_gap_percent = 0;
    host_mode = HOST_READY;
    strict_ready = 1'b1;
    for (int i = 0; i < n; i++) queue_library(pick_from(library_clean));
    drain("clean stream");
    strict_ready = 1'b0;
    if (outputs_started - first != n) begin
      fail($sformatf("clean stream: %0d of %0d sectors sent, so the rate is not measured", outputs_started - first, n));
      return;
    end
    spacing = (out_start_edges[first + n - 1] - out_start_edges[first + 1] + n - 3) / (n - 2);
    $display("FIGURE clean_sector_cycles %0d", spacing);
    if (spacing > FRAME_BEATS)
      fail($sformatf("clean sectors sent back to back leave every %0d cycles, not at the input rate of %0d", spacing, FRAME_BEATS));
  endtask

  task automatic run_case_with_reads(input int index, input string what);
    int expected[5];
    if (index < 0) return;
    clear_counters();
    queue_case(index);
    start_background(1'b1);
    wait_for({what, " sectors started"}, drain_limit(cases[index].sector_count), frames_started,
             frames_started + cases[index].sector_count + cases[index].fragments);
    stop_background();
    drain(what);
    for (int k = 0; k < 5; k++) expected[k] = case_counter(index, k);
    expect_counters(expected, what);
  endtask

  task automatic test_cases();
    string names[7];
    names = '{"clean", "single", "t24", "t25", "parity", "dense", "early"};
    fs_gap_percent = 10 + 10 * (seed % 3);
    host_mode = HOST_RANDOM;
    host_ready_percent = 60 + 10 * (seed % 3);
    foreach (names[i]) begin
      int index;
      index = load_case(names[i]);
      if (index < 0) continue;
      note($sformatf("case %s: %0d sectors", names[i], cases[index].sector_count));
      run_case_with_reads(index, names[i]);
    end
  endtask

  task automatic test_framing();
    string names[4];
    int good;
    names = '{"framing_short", "framing_long", "framing_notlast", "framing_one"};
    fs_gap_percent = 5;
    host_mode = HOST_RANDOM;
    host_ready_percent = 80;
    foreach (names[i]) begin
      int index;
      int expected[5];
      index = load_case(names[i]);
      if (index < 0) continue;
      void'(load_case("single"));
      void'(load_case("clean"));
      sort_library();
      clear_counters();
      expect_read(ADDR_STATUS, 32'h0, {names[i], " STATUS before"});
      for (int k = 0; k < 5; k++) expected[k] = case_counter(index, k);

      queue_case(index);
      for (int g = 0; g < 4; g++) begin
        good = g % 2 == 0 ? pick_from(library_flips) : pick_from(library_clean);
        queue_library(good);
        expected[SECTORS]++;
        expected[DIRTY] += sector_pool[good].dirty;
        expected[ERROR_BITS] += sector_pool[good].uncorrectable ? 0 : sector_pool[good].error_count;
        expected[UNCORRECTABLE] += sector_pool[good].uncorrectable;
      end
      drain(names[i]);
      note($sformatf("case %s: %0d frame errors, %0d fragments, then 4 good sectors",
                     names[i], cases[index].frame_errors, cases[index].fragments));
      expect_counters(expected, names[i]);

      // FRAME_ERR is write 1 to clear
      expect_read(ADDR_STATUS, expected[FRAME_ERRORS] > 0, {names[i], " STATUS after"});
      reg_write(ADDR_STATUS, 32'h0);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFE);
      expect_read(ADDR_STATUS, expected[FRAME_ERRORS] > 0, {names[i], " STATUS after writing 0"});
      reg_write(ADDR_STATUS, 32'h1);
      expect_read(ADDR_STATUS, 32'h0, {names[i], " STATUS after writing 1"});
    end

    // short frames behind a sector in the solver fill the queue while buffers are free
    host_mode = HOST_READY;
    fs_gap_percent = 0;
    for (int round = 0; round < 2; round++) begin
      queue_library(pick_from(library_flips));
      for (int i = 0; i < 8; i++) queue_flagged(pick(1, 3), 1'b1, 1'b0, -1);
      queue_library(pick_from(library_clean));
    end
    drain("short frames behind a sector with errors");
    model_read_all();
  endtask

  task automatic test_stall();
    int index;
    int n;
    int target;
    index = load_case("stall");
    if (index < 0) return;
    void'(load_case("single"));
    sort_library();
    n = cases[index].sector_count;

    fs_gap_percent = 0;
    host_mode = HOST_STALL;
    strict_ready = 1'b1;
    queue_case(index);
    for (int extra = n; extra < 10; extra++) queue_library(pick_from(library_flips));
    n = n < 10 ? 10 : n;

    wait_for("last beats accepted with the host stalled", 9 * FRAME_BEATS + 1000, frames_closed, BUFFERS);
    wait_for("verdicts with the host stalled", 200, verdicts_seen, BUFFERS);
    core_cycles(3000);
    if (frames_started != BUFFERS)
      fail($sformatf("%0d frames started with the host stalled, expected exactly %0d", frames_started, BUFFERS));
    if (sectors_out != 0) fail("a sector left while hs_tready was low");
    note($sformatf("host stalled: %0d frames closed, %0d verdicts, fs_tready %b", frames_closed, verdicts_seen, fs_tready));

    host_mode = HOST_READY;
    drain("stall release");
    strict_ready = 1'b0;
    if (frame_start_edges.size() > BUFFERS && last_word_edges.size() > 0
        && frame_start_edges[BUFFERS] <= last_word_edges[0])
      fail($sformatf("ninth first beat at core edge %0d before the first sector left at %0d",
                     frame_start_edges[BUFFERS], last_word_edges[0]));

    // A fragment frees its buffer while older sectors hold theirs, so the buffer handed out
    // next lies a few places past the oldest. Each round moves that place by five buffers.
    for (int round = 0; round < 3; round++) begin
      int started;
      host_mode = HOST_STALL;
      started = frames_started;
      queue_flagged(1, 1'b1, 1'b0, -1);
      queue_flagged(pick(1, 4), 1'b1, 1'b0, -1);
      queue_flagged(FRAME_BEATS, 1'b0, 1'b0, pick_from(library_flips));
      queue_flagged(pick(1, 4), 1'b1, 1'b1, -1);
      for (int i = 0; i < 6; i++) queue_flagged(pick(1, 4), 1'b1, 1'b0, -1);
      wait_for("frames around a fragment with the host stalled", 2 * FRAME_BEATS, frames_started, started + 9);
      core_cycles(300);
      if (frames_started != started + 9)
        fail($sformatf("%0d frames started around a fragment with the host stalled, expected 9", frames_started - started));
      host_mode = HOST_READY;
      drain("fragment with the host stalled");
    end

    // A sector with errors in many bytes is decoded in full while the host holds the one before it.
    // The stall lasts 3000 cycles past both verdicts, which covers both solves and both searches.
    void'(load_case("t24"));
    sort_library();
    host_mode = HOST_STALL;
    target = verdicts_seen + 2;
    queue_library(pick_from(library_flips));
    queue_library(most_error_bytes());
    wait_for("verdicts of two sectors with the host stalled", 3 * FRAME_BEATS, verdicts_seen, target);
    core_cycles(3000);
    host_mode = HOST_READY;
    drain("many error bytes behind a stalled sector");
  endtask

  // the library sector whose correction changes the most data bytes
  function automatic int most_error_bytes();
    int best;
    int best_bytes;
    best = -1;
    best_bytes = -1;
    foreach (library_flips[i]) begin
      int first;
      int bytes;
      first = sector_pool[library_flips[i]].word_first;
      bytes = 0;
      for (int w = 0; w < SECTOR_WORDS; w++)
        for (int b = 0; b < 4; b++)
          bytes += word_store[first + w][8 * b +: 8] != raw_store[first + w][8 * b +: 8];
      if (bytes > best_bytes) begin
        best = library_flips[i];
        best_bytes = bytes;
      end
    end
    if (best < 0) begin
      fail("the case files give no sector with corrected bytes");
      return 0;
    end
    note($sformatf("%s sector %0d corrects %0d bytes", case_names[sector_pool[best].case_index],
                   sector_pool[best].sector_index, best_bytes));
    return best;
  endfunction

  // requests placed a sweeping distance before a predicted core edge
  task automatic access_before(input int target_edge, input real cycles_before, input bit write,
                               input logic [5:0] addr);
    realtime target;
    logic [31:0] value;
    bit completed;
    target = core_edge_time(target_edge) - cycles_before * core_period - REG_PERIOD / 2.0;
    wait_until(target);
    reg_access(write, addr, test_random(), 1'b0, 1'b0, value, completed);
  endtask

  task automatic sweep_counter_races();
    int base;
    int n;

    // SECTORS counts at the verdict edge, three edges after the closing beat
    n = 32;
    fs_gap_percent = 0;
    host_mode = HOST_READY;
    base = frames_started;
    for (int i = 0; i < n; i++) queue_library(pick_from(library_clean));
    for (int i = 0; i < n; i++) begin
      int verdict_edge;
      wait_for("race sweep first beats", 4 * FRAME_BEATS, frames_started, base + i + 1);
      verdict_edge = frame_start_edges[base + i] + FRAME_BEATS - 1 + 3;
      access_before(verdict_edge, 0.7 * (i / 2), i % 2 == 1, ADDR_SECTORS);
    end
    drain("verdict race sweep");
    model_read(ADDR_SECTORS);

    // ERROR_BITS counts at the edge that takes the last word
    n = 24;
    base = outputs_started;
    for (int i = 0; i < n; i++) queue_library(pick_from(library_spread));
    for (int i = 0; i < n; i++) begin
      int last_edge;
      wait_for("race sweep output sectors", 6 * FRAME_BEATS, outputs_started, base + i + 1);
      last_edge = out_start_edges[base + i] + SECTOR_WORDS - 1;
      access_before(last_edge, 0.9 * (i / 2), i % 2 == 1, ADDR_SECTORS + 6'(ERROR_BITS));
    end
    drain("last word race sweep");
    model_read(ADDR_SECTORS + 6'(ERROR_BITS));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int mixed;
    int framing;

    // reset values
    expect_read(ADDR_CTRL, 32'h3, "CTRL reset value");
    expect_read(ADDR_STATUS, 32'h0, "STATUS reset value");
    for (int k = 0; k < 5; k++) expect_read(ADDR_SECTORS + 6'(k), 32'h0, "counter reset value");
    reg_read(ADDR_ID, value);
    for (int a = 8; a < 64; a++) expect_read(6'(a), 32'h0, "reserved number");

    // CTRL keeps two bits
    reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
    expect_read(ADDR_CTRL, 32'h0, "CTRL after writing FFFFFFFC");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDR_CTRL, 32'h3, "CTRL after writing FFFFFFFF");
    reg_write(ADDR_CTRL, 32'h1);
    expect_read(ADDR_CTRL, 32'h1, "CTRL after writing 1");
    reg_write(ADDR_CTRL, 32'h2);
    expect_read(ADDR_CTRL, 32'h2, "CTRL after writing 2");
    reg_write(ADDR_CTRL, 32'h3);

    // counters against the case files, with reads during traffic
    mixed = load_case("mixed");
    framing = load_case("framing_short");
    void'(load_case("clean"));
    void'(load_case("single"));
    void'(load_case("t24"));
    void'(load_case("t25"));
    sort_library();
    fs_gap_percent = 5;
    host_mode = HOST_RANDOM;
    host_ready_percent = 85;
    run_case_with_reads(mixed, "mixed");
    queue_case(framing);
    drain("framing_short");

    // writes to ID and reserved numbers change nothing
    for (int a = 7; a < 64; a++) reg_write(6'(a), a % 2 == 0 ? 32'h0 : 32'hFFFF_FFFF);
    model_read_all();
    for (int a = 8; a < 64; a += 5) expect_read(6'(a), 32'h0, "reserved number after writes");

    // clear on write, and write 1 to clear
    for (int k = 0; k < 5; k++) begin
      reg_write(ADDR_SECTORS + 6'(k), k % 2 == 0 ? 32'h0 : test_random());
      expect_read(ADDR_SECTORS + 6'(k), 32'h0, {slot_name(k), " after a write"});
    end
    reg_write(ADDR_STATUS, 32'hFFFF_FFFE);
    model_read(ADDR_STATUS);
    reg_write(ADDR_STATUS, 32'h1);
    expect_read(ADDR_STATUS, 32'h0, "STATUS after writing 1");

    note("read and clear against increments");
    sweep_counter_races();

    // COUNT_EN = 0 keeps the counters still, FRAME_ERR is set regardless
    note("COUNT_EN 0");
    reg_write(ADDR_CTRL, 32'h1);
    model_read_all();
    queue_library(pick_from(library_flips));
    queue_library(pick_from(library_clean));
    if (library_other.size() > 0) queue_library(pick_from(library_other));
    queue_case(framing);
    queue_library(pick_from(library_flips));
    drain("COUNT_EN 0");
    model_read_all();
    expect_read(ADDR_STATUS, 32'h1, "STATUS after a framing error with COUNT_EN 0");

    // CORRECT_EN = 0 sends sectors as stored
    note("CORRECT_EN 0");
    reg_write(ADDR_CTRL, 32'h2);
    for (int i = 0; i < 4; i++) queue_library(pick_from(library_flips));
    drain("CORRECT_EN 0");
    model_read_all();
    reg_write(ADDR_CTRL, 32'h3);
    expect_read(ADDR_CTRL, 32'h3, "CTRL restored");
  endtask

  task automatic toggle_correct_en();
    logic [31:0] value;
    bit completed;
    reg_access(1'b1, ADDR_CTRL, {30'b0, 1'b1, ~ctrl_reg[0]}, 1'b0, 1'b0, value, completed);
  endtask

  task automatic test_enables();
    int n;
    int base;
    int first_id;
    int ambiguous;
    void'(load_case("workload"));
    void'(load_case("t24"));
    void'(load_case("dense"));
    sort_library();
    n = 24;
    fs_gap_percent = 0;
    host_mode = HOST_RANDOM;
    host_ready_percent = 90;
    base = frames_started;
    first_id = sectors.size();
    for (int i = 0; i < n; i++) queue_library(pick_from(library_spread));

    // CORRECT_EN toggles throughout, COUNT_EN stays 1
    for (int k = 1; k < n; k++) begin
      realtime aim;
      wait_for("enable sweep first beats", 8 * FRAME_BEATS, frames_started, base + k);
      aim = core_edge_time(frame_start_edges[base + k - 1] + FRAME_BEATS) - (pick(-10, 30) + 0.1 * k) * core_period;
      while ($realtime < aim - 40 * core_period && frames_started < base + k + 1) begin
        toggle_correct_en();
        repeat (pick(0, 6)) @(negedge reg_clk);
      end
      wait_until(aim);
      toggle_correct_en();
      repeat (pick(0, 10)) begin
        toggle_correct_en();
        repeat (pick(0, 4)) @(negedge reg_clk);
      end
    end
    drain("enable sweep");
    ambiguous = 0;
    for (int id = first_id; id < sectors.size(); id++) ambiguous += sectors[id].ambiguous;
    note($sformatf("enable sweep: %0d sectors, %0d started while a CTRL write was in flight", n, ambiguous));
    model_read_all();
  endtask

  // request to acknowledge, in core cycles
  task automatic access_span(input bit write, input logic [5:0] addr, input logic [31:0] wdata, output int span);
    logic [31:0] value;
    bit completed;
    reg_access(write, addr, wdata, 1'b0, 1'b0, value, completed);
    span = int'((access_ack_time - access_request_time) / core_period) + 1;
  endtask

  // called at a reset release: requests at once unless an access is still waiting
  task automatic first_cycle_access(input logic [5:0] addr);
    logic [31:0] value;
    bit completed;
    bit waited;
    waited = port_busy;
    if (port_busy) wait (!port_busy);
    reg_access(1'b0, addr, '0, 1'b0, !waited, value, completed);
    if (!completed) fail("register access in the first cycle after a reset did not complete");
  endtask

  function automatic void expect_one_sector(string what, int verdicts, int outputs);
    if (verdicts_seen - verdicts != 1 || sectors_out - outputs != 1)
      fail($sformatf("%s: %0d verdicts and %0d sectors sent, expected one of each",
                     what, verdicts_seen - verdicts, sectors_out - outputs));
  endfunction

  task automatic test_core_reset();
    int span;
    realtime length;
    int cut;
    int verdicts;
    int outputs;
    int expected[5];
    void'(load_case("clean"));
    void'(load_case("single"));
    void'(load_case("t24"));
    sort_library();
    fs_gap_percent = 0;
    host_mode = HOST_READY;
    length = reset_minimum();

    // sector cut at beat 200, its rest a short frame
    cut = pick_from(library_clean);
    verdicts = verdicts_seen;
    outputs = sectors_out;
    queue_beats(sector_pool[cut].beat_first, 200);
    queue_flagged(FRAME_BEATS - 200, 1'b1, 1'b0, cut, 200);
    reset_with_beats_left(FRAME_BEATS - 200, length);
    drain("rest of a cut sector");
    expect_one_sector("rest of a cut sector", verdicts, outputs);
    expected = '{default: 1};
    expected[ERROR_BITS] = 0;
    expect_counters(expected, "rest of a cut sector");
    expect_read(ADDR_STATUS, 32'h1, "rest of a cut sector STATUS");
    queue_library(pick_from(library_flips));
    drain("sector after the rest of a cut sector");

    // reset after a closing beat, the next first beat on the bus
    verdicts = verdicts_seen;
    outputs = sectors_out;
    queue_library(pick_from(library_clean));
    queue_library(pick_from(library_flips));
    reset_with_beats_left(FRAME_BEATS, length);
    drain("sector after a reset between frames");
    expect_one_sector("reset between frames", verdicts, outputs);
    model_read_all();

    // mid-traffic: at beat 300, in the output, during the search
    for (int point = 0; point < 3; point++) begin
      int started;
      started = frames_started;
      start_background(1'b0);
      for (int i = 0; i < 4; i++) queue_library(i % 2 == 0 ? pick_from(library_flips) : pick_from(library_clean));
      case (point)
        0: begin
          wait_for("frames before the reset", 4 * FRAME_BEATS, frames_started, started + 2);
          while (frame_beats < 300) @(negedge core_clk);
        end
        1: begin
          wait_for("output before the reset", 8 * FRAME_BEATS, sectors_out, sectors_out + 1);
          core_cycles(100);
        end
        default: begin
          wait_for("verdicts before the reset", 8 * FRAME_BEATS, verdicts_seen, verdicts_seen + 3);
          core_cycles(300);
        end
      endcase
      stop_background();
      fork
        random_access(1'b0, 1'b0);
        begin
          core_cycles(pick(1, 4));
          pulse_reset(1'b1, 1'b0, length * (1.0 + 0.5 * point));
          queue_library(pick_from(library_flips));
          first_cycle_access(ADDR_SECTORS + 6'(pick(0, 4)));
        end
      join
      queue_library(pick_from(library_clean));
      drain("after a core reset in mid-traffic");
      model_read_all();
    end

    // every core cycle of a counter read
    access_span(1'b0, ADDR_SECTORS, '0, span);
    note($sformatf("counter read takes %0d core cycles", span));
    queue_library(pick_from(library_clean));
    queue_library(pick_from(library_flips));
    for (int d = 0; d <= span + 2; d++) begin
      realtime request;
      wait_for("verdicts before the read sweep", 6 * FRAME_BEATS, verdicts_seen, verdicts_seen + 2);
      @(negedge reg_clk);
      request = $realtime;
      fork
        begin
          logic [31:0] value;
          bit completed;
          reg_access(1'b0, ADDR_SECTORS + 6'(d % 2 == 0 ? SECTORS : DIRTY), '0, 1'b0, 1'b1, value, completed);
          if (!completed) fail($sformatf("counter read with a core reset %0d cycles in did not complete", d));
        end
        begin
          wait_until(request + (d + 0.4) * core_period);
          pulse_reset(1'b1, 1'b0, length);
          queue_library(pick_from(library_clean));
          queue_library(pick_from(library_flips));
          if (!port_busy) first_cycle_access(ADDR_SECTORS + 6'(pick(0, 4)));
        end
      join
    end
    drain("read sweep");
    model_read_all();
  endtask

  task automatic test_reg_reset();
    int span;
    realtime length;
    logic [31:0] value;
    bit completed;
    void'(load_case("single"));
    void'(load_case("t24"));
    void'(load_case("clean"));
    sort_library();
    fs_gap_percent = 0;
    host_mode = HOST_RANDOM;
    host_ready_percent = 90;
    length = reset_minimum();

    // mid-traffic with a counter read in flight
    reg_write(ADDR_CTRL, 32'h2);
    for (int i = 0; i < 4; i++) queue_library(pick_from(library_flips));
    wait_for("frames before the reset", 4 * FRAME_BEATS, frames_started, frames_started + 2);
    start_background(1'b0);
    core_cycles(200);
    stop_background();
    fork
      reg_access(1'b0, ADDR_SECTORS, '0, 1'b0, 1'b0, value, completed);
      begin
        repeat (pick(1, 3)) @(negedge reg_clk);
        pulse_reset(1'b0, 1'b1, length * 1.5);
        first_cycle_access(ADDR_CTRL);
      end
    join
    wait_until(ctrl_settle);
    for (int i = 0; i < 2; i++) queue_library(pick_from(library_flips));
    drain("after a register reset in mid-traffic");
    model_read_all();

    // every cycle of a CTRL write, with a sector under 2 in flight and a corrected one after
    access_span(1'b1, ADDR_CTRL, 32'h2, span);
    note($sformatf("CTRL write takes %0d core cycles", span));
    for (int d = 0; d <= span + 2; d++) begin
      realtime request;
      int started;
      input_idle();
      reg_write(ADDR_CTRL, 32'h2);
      started = frames_started;
      queue_library(pick_from(library_flips));
      wait_for("frame before the write sweep", 4 * FRAME_BEATS, frames_started, started + 1);
      core_cycles(pick(20, 400));
      @(negedge reg_clk);
      request = $realtime;
      fork
        reg_access(1'b1, ADDR_CTRL, 32'h2, 1'b0, 1'b1, value, completed);
        begin
          wait_until(request + (d + 0.3) * core_period);
          pulse_reset(1'b0, 1'b1, length);
          if (!port_busy) first_cycle_access(ADDR_CTRL);
        end
      join
      wait_until(ctrl_settle);
      queue_library(pick_from(library_flips));
    end
    drain("write sweep");
    model_read_all();
  endtask

  task automatic test_reset_min();
    int spans[3];
    realtime length;
    int iterations;
    void'(load_case("clean"));
    void'(load_case("single"));
    void'(load_case("t25"));
    sort_library();
    length = reset_minimum();
    host_mode = HOST_RANDOM;
    host_ready_percent = 75;
    fs_gap_percent = 5;

    access_span(1'b1, ADDR_CTRL, 32'h3, spans[0]);
    access_span(1'b0, ADDR_SECTORS, '0, spans[1]);
    access_span(1'b1, ADDR_SECTORS + 6'(DIRTY), 32'h0, spans[2]);
    note($sformatf("transfers take %0d, %0d and %0d core cycles", spans[0], spans[1], spans[2]));

    iterations = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int d = 0; d <= spans[kind] + 1; d++) begin
        int which;
        realtime request;
        logic [5:0] addr;
        logic [31:0] value;
        bit completed;
        which = (d + kind + seed) % 3;

        // random start state
        for (int i = pick(0, 2); i > 0; i--) queue_library(pick(0, sector_pool.size() - 1));
        if (chance(30)) start_background(1'b0);
        core_cycles(pick(0, 700));
        stop_background();

        addr = kind == 0 ? ADDR_CTRL : ADDR_SECTORS + 6'(pick(0, 4));
        @(negedge reg_clk);
        request = $realtime;
        fork
          reg_access(kind != 1, addr, kind == 0 ? {30'b0, 1'b1, test_random()[0]} : test_random(),
                     1'b0, 1'b1, value, completed);
          begin
            wait_until(request + (d + 0.5) * core_period);
            pulse_reset(which != 1, which != 0, length);
            queue_library(pick_from(library_clean));
            if (!port_busy) first_cycle_access(chance(50) ? ADDR_CTRL : ADDR_SECTORS + 6'(pick(0, 4)));
          end
        join
        drain($sformatf("reset %0d in transfer %0d cycle %0d", which, kind, d));
        model_read(chance(50) ? ADDR_CTRL : ADDR_SECTORS + 6'(pick(0, 4)));
        iterations++;
      end
    end
    note($sformatf("%0d resets at the minimum length", iterations));
    model_read_all();
  endtask

  task automatic test_random_mix();
    string names[5];
    names = '{"clean", "single", "t24", "t25", "dense"};
    foreach (names[i]) void'(load_case(names[i]));
    void'(load_case("mixed"));
    void'(load_case("framing_long"));
    void'(load_case("framing_notlast"));
    sort_library();
    for (int step = 0; step < 40; step++) begin
      int choice;
      choice = pick(0, 99);
      if (choice < 40) begin
        for (int i = pick(1, 3); i > 0; i--) queue_library(pick(0, sector_pool.size() - 1));
      end else if (choice < 45) begin
        queue_case(load_case(chance(50) ? "framing_long" : "framing_notlast"));
      end else if (choice < 75) begin
        int burst;
        burst = pick(1, 6);
        for (int i = 0; i < burst; i++) random_access(i < burst - 1, 1'b0);
      end else if (choice < 85) begin
        host_mode = pick(0, 2) == 2 && seed % 2 == 0 ? HOST_STALL : HOST_RANDOM;
        host_ready_percent = pick(20, 100);
        fs_gap_percent = pick(0, 40);
      end else if (choice < 88 && seed % 2 == 0) begin
        pulse_reset(chance(50), 1'b1, reset_minimum() * (1.0 + 0.1 * pick(0, 10)));
        first_cycle_access(ADDR_CTRL);
      end else if (choice < 91 && seed % 2 == 0) begin
        pulse_reset(1'b1, 1'b0, reset_minimum());
        first_cycle_access(ADDR_SECTORS + 6'(pick(0, 4)));
      end else begin
        core_cycles(pick(10, 1500));
      end
    end
    host_mode = HOST_RANDOM;
    host_ready_percent = 70;
    drain("random traffic");
    model_read_all();
  endtask

  // Each test starts from its own process, since Verilator builds one C++ function per
  // process and the compiler takes far longer over a single function holding all tests.
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cases") begin
      test_cases();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "framing") begin
      test_framing();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "stall") begin
      test_stall();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "enables") begin
      test_enables();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reg_reset") begin
      test_reg_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_min") begin
      test_reset_min();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random_mix();
      test_finished = 1'b1;
    end
  end

  task automatic finish_bench();
    int total;
    if (finishing) return;
    finishing = 1'b1;
    total = errors + rule_violations;
    foreach (error_kinds[kind])
      if (error_kinds[kind] > 3) $display("%0d errors in all of the kind: %s", error_kinds[kind], kind);
    $display("test %s seed %0d, reg_clk %0.3f ns after core_clk: %0d core edges, %0d verdicts, %0d sectors out, %0d register accesses, %0d core and %0d register resets",
             test_name, seed, reg_start - core_start, core_edges, verdicts_seen, sectors_out, accesses, core_resets, reg_resets);
    if (worst_latency >= 0) $display("FIGURE verdict_latency %0d", worst_latency);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  initial begin : error_limit
    wait (errors + rule_violations > ERROR_LIMIT);
    finish_bench();
  end

  initial begin : main
    real period;
    realtime watchdog;
    int phase;

    if ($value$plusargs("test=%s", test_name) == 0) test_name = "workload";
    if ($value$plusargs("seed=%d", seed) == 0) seed = 1;
    if ($value$plusargs("period_ns=%f", period) != 0) core_period = period;
    for (int i = 0; i < test_name.len(); i++) test_state = xorshift(test_state ^ (int'(test_name[i]) << (i % 24)));
    test_state = xorshift(test_state ^ seed);
    traffic_state = xorshift(test_state ^ 32'h5bd1_e995);

    // reg_clk phase differs per run and never lines up with a core_clk edge
    phase = int'(test_random() % 240);
    void'($value$plusargs("reg_phase=%d", phase));
    reg_start = core_start + 0.1 * phase + 0.037;

    watchdog = 1.5e6 * core_period;
    fork
      begin
        #(watchdog);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog));
        finish_bench();
      end
    join_none

    // power-on reset of both domains
    #0.5;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      run_core_clock();
      run_reg_clock();
    join_none
    #(0.1);
    checks_on = 1'b1;
    #(2.0 * reset_minimum());
    wait_safe();
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    ctrl_settle = NEVER;
    core_reset_released();
    reg_reset_released();
    for (int slot = 0; slot < SLOTS; slot++) add_clear(slot, 0, 0, 1'b1);
    core_cycles(4);

    if (!(test_name inside {"workload", "cases", "framing", "stall", "registers", "enables",
                            "core_reset", "reg_reset", "reset_min", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    test_started = 1'b1;
    wait (test_finished);

    core_cycles(50);
    finish_bench();
  end

endmodule
