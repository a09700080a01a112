--- a/tb/jinsha_bch_tb.sv
+++ b/tb/jinsha_bch_tb.sv
@@ -11,6 +11,7 @@
   localparam int RESET_REG_CYCLES = 4;
   localparam int RESET_CORE_CYCLES = 8;
   localparam logic [1:0] CTRL_RESET = 2'b11;
+  localparam int TOP_COUNT = 24;
   localparam logic [23:0] ID_PREFIX = 24'h424318;
   localparam logic [5:0] FLAGGED_TUSER = 6'b10_0000;
 
@@ -37,14 +38,15 @@
   localparam logic [5:0] ADDR_FRAME_ERRORS = 6'h06;
   localparam logic [5:0] ADDR_ID = 6'h07;
 
-  // counter model slots: the five counters in register order, then STATUS.FRAME_ERR
+  // counter model slots: the five counters in register order, then STATUS.FRAME_ERR and STATUS.REFRESH
   localparam int SECTORS = 0;
   localparam int DIRTY = 1;
   localparam int ERROR_BITS = 2;
   localparam int UNCORRECTABLE = 3;
   localparam int FRAME_ERRORS = 4;
   localparam int FRAME_ERR = 5;
-  localparam int SLOTS = 6;
+  localparam int REFRESH = 6;
+  localparam int SLOTS = 7;
 
   // a CTRL value is {COUNT_EN, CORRECT_EN}, and bit v of a mask is set when value v is possible
   localparam logic [3:0] MASK_CORRECT = 4'b1010;
@@ -508,7 +510,8 @@
       ERROR_BITS: return "ERROR_BITS";
       UNCORRECTABLE: return "UNCORRECTABLE";
       FRAME_ERRORS: return "FRAME_ERRORS";
-      default: return "STATUS.FRAME_ERR";
+      FRAME_ERR: return "STATUS.FRAME_ERR";
+      default: return "STATUS.REFRESH";
     endcase
   endfunction
 
@@ -647,6 +650,7 @@
     int sector;
     int amount;
     bit always_counts;
+    bit maybe;
   } event_t;
 
   typedef struct packed {
@@ -668,9 +672,11 @@
   clear_t counter_clears[$];
   read_t read_checks[$];
 
-  function automatic void add_event(int slot, int low, int high, int sector, int amount, bit always_counts);
+  function automatic void add_event(int slot, int low, int high, int sector, int amount, bit always_counts,
+                                    bit maybe = 1'b0);
     if (amount == 0) return;
-    counter_events.push_back('{slot: slot, low: low, high: high, sector: sector, amount: amount, always_counts: always_counts});
+    counter_events.push_back('{slot: slot, low: low, high: high, sector: sector, amount: amount,
+                               always_counts: always_counts, maybe: maybe});
   endfunction
 
   function automatic void add_clear(int slot, int low, int high, bit definite);
@@ -684,6 +690,11 @@
 
   function automatic void event_amounts(event_t e, output longint least, output longint most);
     logic [3:0] mask;
+    if (e.maybe) begin
+      least = 0;
+      most = e.amount;
+      return;
+    end
     if (e.always_counts) begin
       least = e.amount;
       most = e.amount;
@@ -706,7 +717,7 @@
       if (counter_events[i].low >= c && counter_events[i].high < s) least += low_amount;
       if (counter_events[i].high >= c && counter_events[i].low < s) most += high_amount;
     end
-    if (slot == FRAME_ERR) begin
+    if (slot == FRAME_ERR || slot == REFRESH) begin
       least = least > 0 ? 1 : 0;
       most = most > 0 ? 1 : 0;
     end else begin
@@ -814,11 +825,28 @@
   realtime ctrl_settle = 0.0;
   bit ctrl_write_busy = 1'b0;
 
+  // REFRESH_LEVEL, with bit v of the mask set when level v is possible in the core copy
+  logic [4:0] level_reg = '0;
+  logic [31:0] level_mask = 32'h1;
+  logic [4:0] level_final = '0;
+
   function automatic logic [3:0] ctrl_at(realtime t);
-    if (!ctrl_write_busy && t > ctrl_settle) ctrl_mask = 4'b0001 << ctrl_final;
+    if (!ctrl_write_busy && t > ctrl_settle) begin
+      ctrl_mask = 4'b0001 << ctrl_final;
+      level_mask = 32'h1 << level_final;
+    end
     return ctrl_mask;
   endfunction
 
+  function automatic logic [31:0] level_at(realtime t);
+    void'(ctrl_at(t));
+    return level_mask;
+  endfunction
+
+  function automatic logic [31:0] ctrl_read_value();
+    return {19'b0, level_reg, 6'b0, ctrl_reg};
+  endfunction
+
   // stream state
   int frame_beats = 0;
   bit missing_tlast = 1'b0;
@@ -841,6 +869,10 @@
   localparam int HOST_READY = 0;
   localparam int HOST_RANDOM = 1;
   localparam int HOST_STALL = 2;
+  // ready for every word but a sector's last, which is taken at core edge hold_release
+  localparam int HOST_HOLD_LAST = 3;
+  localparam int NEVER_EDGE = 32'h7FFF_FFFF;
+  int hold_release = NEVER_EDGE;
 
   // progress, for tests and figures
   int frames_started = 0;
@@ -1006,7 +1038,26 @@
       corrected = word_store[sectors[id].word_first + w];
       if (!corrected[38]) add_event(ERROR_BITS, hs_offer_edge - 1, label, id, int'(corrected[37:33]), 1'b0);
       add_event(UNCORRECTABLE, hs_offer_edge - 1, label, id, int'(corrected[38]), 1'b0);
+      if (!corrected[38]) refresh_event(label + 2, id, int'(corrected[37:33]));
+    end else begin
+      add_event(REFRESH, label + 2, label + 2, id, 1, 1'b1, 1'b1);
+    end
+  endfunction
+
+  // REFRESH is set at the edge at which ERROR_BITS counts, by the level in the core copy at that edge
+  function automatic void refresh_event(int count_edge, int id, int count);
+    logic [31:0] levels;
+    bit possible;
+    bit certain;
+    levels = level_at($realtime);
+    possible = 1'b0;
+    certain = 1'b1;
+    for (int level = 0; level < 32; level++) begin
+      if (!levels[level]) continue;
+      if (level != 0 && count >= level) possible = 1'b1;
+      else certain = 1'b0;
     end
+    if (possible) add_event(REFRESH, count_edge, count_edge, id, 1, 1'b1, !certain);
   endfunction
 
   always @(core_strobe) begin : core_monitor
@@ -1080,6 +1131,7 @@
     case (host_mode)
       HOST_READY: hs_tready = 1'b1;
       HOST_STALL: hs_tready = 1'b0;
+      HOST_HOLD_LAST: hs_tready = !(hs_tvalid && hs_tlast) || core_edges + 1 >= hold_release;
       default: hs_tready = int'(traffic_random() % 100) < host_ready_percent;
     endcase
   end
@@ -1148,6 +1200,9 @@
       ctrl_reg = access_wdata[1:0];
       ctrl_final = access_wdata[1:0];
       ctrl_mask |= 4'b0001 << access_wdata[1:0];
+      level_reg = access_wdata[12:8];
+      level_final = access_wdata[12:8];
+      level_mask |= 32'h1 << access_wdata[12:8];
       ctrl_write_busy = 1'b1;
     end
   endfunction
@@ -1217,11 +1272,12 @@
       end else if (slot >= 0 && (slot != FRAME_ERR || access_wdata[0])) begin
         add_clear(slot, access_low, access_high, 1'b1);
       end
+      if (slot == FRAME_ERR && access_wdata[1]) add_clear(REFRESH, access_low, access_high, 1'b1);
       return;
     end
     if (access_addr == ADDR_CTRL) begin
-      if (access_rdata != {30'b0, ctrl_reg})
-        fail($sformatf("CTRL read %h, expected %h", access_rdata, {30'b0, ctrl_reg}));
+      if (access_rdata != ctrl_read_value())
+        fail($sformatf("CTRL read %h, expected %h", access_rdata, ctrl_read_value()));
     end else if (access_addr == ADDR_ID) begin
       if (access_rdata[31:8] != ID_PREFIX || access_rdata[7:0] < 8 || access_rdata[7:0] > 12)
         fail($sformatf("ID read %h, expected 424318 followed by a search width of 8 to 12", access_rdata));
@@ -1229,8 +1285,9 @@
         fail($sformatf("ID read %h after %h", access_rdata, {ID_PREFIX, search_width}));
       search_width = access_rdata[7:0];
     end else if (slot == FRAME_ERR) begin
-      if (access_rdata[31:1] != '0) fail($sformatf("STATUS read %h, only bit 0 is defined", access_rdata));
+      if (access_rdata[31:2] != '0) fail($sformatf("STATUS read %h, only bits 1 and 0 are defined", access_rdata));
       read_checks.push_back('{slot: slot, low: access_low, high: access_high, value: {31'b0, access_rdata[0]}});
+      read_checks.push_back('{slot: REFRESH, low: access_low, high: access_high, value: {31'b0, access_rdata[1]}});
     end else if (slot >= 0) begin
       read_checks.push_back('{slot: slot, low: access_low, high: access_high, value: access_rdata});
     end else if (access_rdata != '0) begin
@@ -1351,6 +1408,7 @@
     core_resets++;
     if (access_active) access_saw_core_reset = 1'b1;
     for (int slot = 0; slot < SLOTS; slot++) add_clear(slot, first_cleared, first_cleared, 1'b1);
+    drop_refresh_events(first_cleared);
     verdict_wait.delete();
     output_wait.delete();
     if (!flash_keeps_stream) begin
@@ -1369,9 +1427,19 @@
     hs_offered = 1'b0;
     ctrl_mask = (4'b0001 << CTRL_RESET) | (4'b0001 << ctrl_reg);
     ctrl_final = ctrl_reg;
+    level_mask = 32'h1 | (32'h1 << level_reg);
+    level_final = level_reg;
     ctrl_settle = NEVER;
   endfunction
 
+  // a sector whose counting edge falls in the core reset sets nothing
+  function automatic void drop_refresh_events(int first_cleared);
+    event_t kept[$];
+    foreach (counter_events[i])
+      if (counter_events[i].slot != REFRESH || counter_events[i].low < first_cleared) kept.push_back(counter_events[i]);
+    counter_events = kept;
+  endfunction
+
   function automatic void reg_reset_asserted();
     reg_resets++;
     rp_req = 1'b0;
@@ -1385,11 +1453,18 @@
         dropped_clear[slot] = 1'b1;
         dropped_clear_low[slot] = access_low;
       end
+      if (access_write && slot == FRAME_ERR && access_wdata[1]) begin
+        dropped_clear[REFRESH] = 1'b1;
+        dropped_clear_low[REFRESH] = access_low;
+      end
     end
     void'(ctrl_at($realtime));
     ctrl_reg = CTRL_RESET;
     ctrl_final = CTRL_RESET;
     ctrl_mask |= 4'b0001 << CTRL_RESET;
+    level_reg = '0;
+    level_final = '0;
+    level_mask |= 32'h1;
     ctrl_settle = NEVER;
   endfunction
 
@@ -1699,6 +1774,8 @@
     end
     drain("short frames behind a sector with errors");
     model_read_all();
+
+    test_refresh_framing();
   endtask
 
   task automatic test_stall();
@@ -1765,6 +1842,8 @@
     core_cycles(3000);
     host_mode = HOST_READY;
     drain("many error bytes behind a stalled sector");
+
+    test_refresh_host();
   endtask
 
   // the library sector whose correction changes the most data bytes
@@ -1851,11 +1930,11 @@
     reg_read(ADDR_ID, value);
     for (int a = 8; a < 64; a++) expect_read(6'(a), 32'h0, "reserved number");
 
-    // CTRL keeps two bits
+    // CTRL keeps bits 12:8 and 1:0
     reg_write(ADDR_CTRL, 32'hFFFF_FFFC);
-    expect_read(ADDR_CTRL, 32'h0, "CTRL after writing FFFFFFFC");
+    expect_read(ADDR_CTRL, 32'h1F00, "CTRL after writing FFFFFFFC");
     reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
-    expect_read(ADDR_CTRL, 32'h3, "CTRL after writing FFFFFFFF");
+    expect_read(ADDR_CTRL, 32'h1F03, "CTRL after writing FFFFFFFF");
     reg_write(ADDR_CTRL, 32'h1);
     expect_read(ADDR_CTRL, 32'h1, "CTRL after writing 1");
     reg_write(ADDR_CTRL, 32'h2);
@@ -1916,6 +1995,8 @@
     model_read_all();
     reg_write(ADDR_CTRL, 32'h3);
     expect_read(ADDR_CTRL, 32'h3, "CTRL restored");
+
+    test_refresh_levels();
   endtask
 
   task automatic toggle_correct_en();
@@ -2093,6 +2174,8 @@
     end
     drain("read sweep");
     model_read_all();
+
+    test_refresh_core_reset();
   endtask
 
   task automatic test_reg_reset();
@@ -2156,6 +2239,8 @@
     end
     drain("write sweep");
     model_read_all();
+
+    test_refresh_reg_reset();
   endtask
 
   task automatic test_reset_min();
@@ -2253,6 +2338,424 @@
     model_read_all();
   endtask
 
+  // read-refresh flag
+
+  function automatic logic [31:0] ctrl_value(logic [4:0] level, logic [1:0] enables);
+    return {19'b0, level, 6'b0, enables};
+  endfunction
+
+  // a correctable library sector with exactly this error count
+  function automatic int pick_count(int count);
+    int choices[$];
+    foreach (sector_pool[i])
+      if (!sector_pool[i].uncorrectable && sector_pool[i].error_count == count) choices.push_back(i);
+    if (choices.size() == 0) begin
+      fail($sformatf("the case files give no correctable sector with %0d errors", count));
+      return -1;
+    end
+    return choices[pick(0, choices.size() - 1)];
+  endfunction
+
+  function automatic bit has_count(int count);
+    foreach (sector_pool[i])
+      if (!sector_pool[i].uncorrectable && sector_pool[i].error_count == count) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic int pick_uncorrectable();
+    int choices[$];
+    foreach (sector_pool[i])
+      if (sector_pool[i].uncorrectable) choices.push_back(i);
+    return pick_from(choices);
+  endfunction
+
+  task automatic expect_refresh(input bit expected, input string what);
+    logic [31:0] value;
+    reg_read(ADDR_STATUS, value);
+    if (value[1] !== expected)
+      fail($sformatf("refresh: %s: STATUS read %h, REFRESH expected %b", what, value, expected));
+  endtask
+
+  // sectors of up to two error counts (negative for none) under one level, then the flag
+  task automatic refresh_step(input logic [4:0] level, input logic [1:0] enables, input int first_count,
+                              input int second_count, input string what);
+    int counts[2];
+    bit expected;
+    reg_write(ADDR_CTRL, ctrl_value(level, enables));
+    reg_write(ADDR_STATUS, 32'h2);
+    counts = '{first_count, second_count};
+    expected = 1'b0;
+    foreach (counts[i]) begin
+      if (counts[i] < 0) continue;
+      queue_library(pick_count(counts[i]));
+      if (level != 0 && counts[i] >= int'(level)) expected = 1'b1;
+    end
+    drain(what);
+    expect_refresh(expected, $sformatf("%s, level %0d, counts %0d and %0d", what, level, first_count, second_count));
+  endtask
+
+  // Two sectors start under one level, and the other is written before either is sent.
+  task automatic refresh_in_flight(input logic [4:0] start_level, input logic [4:0] written_level, input int count);
+    int started;
+    int sent;
+    reg_write(ADDR_CTRL, ctrl_value(start_level, 2'b11));
+    reg_write(ADDR_STATUS, 32'h2);
+    started = frames_started;
+    sent = sectors_out;
+    queue_library(pick_count(count));
+    queue_library(pick_count(count));
+    wait_for("first beats before a level write", 4 * FRAME_BEATS, frames_started, started + 2);
+    reg_write(ADDR_CTRL, ctrl_value(written_level, 2'b11));
+    if (sectors_out != sent) fail("a sector left before the level write in flight completed, so the test does not hold");
+    drain("level written in flight");
+    expect_refresh(written_level != 0 && count >= int'(written_level),
+                   $sformatf("sectors of %0d errors started at level %0d, level %0d written before they were sent",
+                             count, start_level, written_level));
+  endtask
+
+  task automatic test_refresh_levels();
+    int pairs[$];
+    logic [31:0] value;
+    void'(load_case("workload"));
+    void'(load_case("stall"));
+    void'(load_case("dense"));
+    void'(load_case("parity"));
+    sort_library();
+    fs_gap_percent = 0;
+    host_mode = HOST_RANDOM;
+    host_ready_percent = 90;
+
+    // the level reads back, the other bits as before
+    note("refresh: CTRL bits 12:8");
+    reg_write(ADDR_CTRL, 32'h0000_1503);
+    expect_read(ADDR_CTRL, 32'h0000_1503, "refresh: CTRL after writing 00001503");
+    reg_write(ADDR_CTRL, 32'hFFFF_E0FE);
+    expect_read(ADDR_CTRL, 32'h0000_0002, "refresh: CTRL after writing FFFFE0FE");
+    value = test_random();
+    reg_write(ADDR_CTRL, value);
+    expect_read(ADDR_CTRL, ctrl_value(value[12:8], value[1:0]), $sformatf("refresh: CTRL after writing %h", value));
+
+    note("refresh: levels 0, 1, 24 and above");
+    refresh_step(5'd0, 2'b11, TOP_COUNT, 1, "level 0 turns the flag off");
+    refresh_step(5'd1, 2'b11, 0, 0, "no error located");
+    refresh_step(5'd1, 2'b11, 1, -1, "one error");
+
+    // REFRESH is cleared only by a 1 in its own bit
+    reg_write(ADDR_STATUS, 32'h0);
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
+    expect_refresh(1'b1, "after STATUS writes of 00000000 and FFFFFFFD");
+    reg_write(ADDR_STATUS, 32'h2);
+    expect_refresh(1'b0, "after a STATUS write of 00000002");
+
+    refresh_step(5'd24, 2'b11, TOP_COUNT - 1, -1, "one below t");
+    refresh_step(5'd24, 2'b11, TOP_COUNT, -1, "t errors");
+    for (int level = TOP_COUNT + 1; level < 32; level++)
+      refresh_step(5'(level), 2'b11, TOP_COUNT, -1, "level above t");
+
+    // error count equal to the level and one below
+    for (int level = 2; level < TOP_COUNT; level++)
+      if (has_count(level) && has_count(level - 1)) pairs.push_back(level);
+    note($sformatf("refresh: %0d levels have sectors at and one below them", pairs.size()));
+    for (int i = 0; i < 4 && pairs.size() > 0; i++) begin
+      int level;
+      int at;
+      at = pick(0, pairs.size() - 1);
+      level = pairs[at];
+      pairs.delete(at);
+      refresh_step(5'(level), 2'b11, level - 1, -1, "one below the level");
+      refresh_step(5'(level), 2'b11, level, -1, "equal to the level");
+    end
+
+    // the flag ignores both enables
+    note("refresh: COUNT_EN and CORRECT_EN");
+    refresh_step(5'd1, 2'b01, sector_pool[pick_from(library_flips)].error_count, -1, "COUNT_EN 0");
+    model_read(ADDR_SECTORS + 6'(ERROR_BITS));
+    refresh_step(5'd1, 2'b10, sector_pool[pick_from(library_flips)].error_count, -1, "CORRECT_EN 0");
+    refresh_step(5'd1, 2'b00, sector_pool[pick_from(library_flips)].error_count, -1, "COUNT_EN and CORRECT_EN 0");
+    model_read(ADDR_SECTORS + 6'(ERROR_BITS));
+
+    // the level of the core copy at the counting edge applies, not the one at the first beat
+    note("refresh: level written in flight");
+    refresh_in_flight(5'd0, 5'd24, TOP_COUNT);
+    refresh_in_flight(5'd1, 5'd25, TOP_COUNT);
+    reg_write(ADDR_CTRL, 32'h3);
+    model_read_all();
+  endtask
+
+  task automatic test_refresh_framing();
+    void'(load_case("t25"));
+    sort_library();
+    fs_gap_percent = 5;
+    host_mode = HOST_RANDOM;
+    host_ready_percent = 80;
+    reg_write(ADDR_CTRL, ctrl_value(5'd1, 2'b11));
+    reg_write(ADDR_STATUS, 32'h3);
+
+    // frames with errors in their data that are uncorrectable, flagged or discarded
+    for (int i = 0; i < 3; i++) queue_library(pick_uncorrectable());
+    queue_flagged(FRAME_BEATS, 1'b0, 1'b0, pick_from(library_flips));
+    queue_flagged(pick(1, 4), 1'b1, 1'b1, -1);
+    queue_flagged(pick(2, FRAME_BEATS - 1), 1'b1, 1'b0, pick_from(library_flips));
+    queue_flagged(FRAME_BEATS, 1'b0, 1'b0, pick_from(library_flips));
+    queue_flagged(pick(FRAME_BEATS / 2, FRAME_BEATS - 1), 1'b1, 1'b1, pick_from(library_flips), 1);
+    queue_library(pick_uncorrectable());
+    drain("uncorrectable sectors and fragments");
+    expect_refresh(1'b0, "uncorrectable sectors, flagged frames and fragments at level 1");
+    expect_read(ADDR_STATUS, 32'h1, "STATUS after flagged frames at level 1");
+
+    queue_library(pick_from(library_flips));
+    drain("correctable sector after them");
+    expect_refresh(1'b1, "correctable sector after the uncorrectable ones at level 1");
+    reg_write(ADDR_CTRL, 32'h3);
+    model_read_all();
+  endtask
+
+  // with the last word held, the offered sector's error count
+  function automatic int held_count();
+    logic [38:0] last;
+    if (output_wait.size() == 0 || !sectors[output_wait[0]].known) return -1;
+    last = word_store[sectors[output_wait[0]].word_first + SECTOR_WORDS - 1];
+    return last[38] ? -1 : int'(last[37:33]);
+  endfunction
+
+  task automatic wait_last_offered();
+    int waited;
+    waited = 0;
+    while (!(hs_tvalid && hs_tlast) && waited < drain_limit(BUFFERS)) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (!(hs_tvalid && hs_tlast)) fail($sformatf("no last word offered within %0d cycles", waited));
+  endtask
+
+  // Accesses that reg_clk first samples at edges of one phase to core_clk reach the core
+  // through the same synchronizer cycles, so the core acts on each at the same distance
+  // from that edge. The held last word is taken so that its counting edge falls offset
+  // core edges after the last core edge before the sampling edge.
+  localparam int RACE_FIRST = 2;
+  localparam int RACE_LAST = 12;
+  localparam int RACE_SEARCH = 1000;
+  realtime race_phase = -1.0;
+
+  function automatic bit race_phase_at(int reg_edge);
+    realtime phase;
+    phase = phase_in(reg_edge_time(reg_edge), core_start, core_period);
+    return phase - race_phase < 0.001 && race_phase - phase < 0.001;
+  endfunction
+
+  task automatic race_access(input bit write, input logic [5:0] addr, input logic [31:0] wdata,
+                             input int offset, output logic [31:0] rdata);
+    int first;
+    int base_edge;
+    int sent;
+    bit completed;
+    wait_last_offered();
+    first = reg_edges + 8;
+    if (race_phase < 0.0) race_phase = phase_in(reg_edge_time(first), core_start, core_period);
+    while (!race_phase_at(first) && first < reg_edges + RACE_SEARCH) first++;
+    if (!race_phase_at(first)) fail($sformatf("no reg_clk edge within %0d cycles has the phase of the first race", RACE_SEARCH));
+    base_edge = core_edges_before(reg_edge_time(first));
+    sent = sectors_out;
+    hold_release = base_edge + offset - 2;
+    wait_until(reg_edge_time(first - 1) + REG_PERIOD / 4.0);
+    reg_access(write, addr, wdata, 1'b0, 1'b0, rdata, completed);
+    if (access_first_edge != first)
+      fail($sformatf("race access first sampled at reg_clk edge %0d, aimed at %0d", access_first_edge, first));
+    while (sectors_out == sent) @(negedge core_clk);
+    if (last_word_edges[last_word_edges.size() - 1] != hold_release)
+      fail($sformatf("held last word taken at core edge %0d, aimed at %0d",
+                     last_word_edges[last_word_edges.size() - 1], hold_release));
+    hold_release = NEVER_EDGE;
+    core_cycles(4);
+  endtask
+
+  // ERROR_BITS cleared or read against its own increment. A clear keeps an increment of its
+  // own edge and a read returns the value before it, so in both cases the outcome turns at
+  // the first offset whose counting edge is not before the core's acting edge.
+  task automatic race_calibrate(input bit write, output int threshold);
+    bit acted[$];
+    string kind;
+    kind = write ? "clear" : "read";
+    threshold = -1;
+    for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
+      int count;
+      logic [31:0] value;
+      wait_last_offered();
+      count = held_count();
+      if (!write) reg_write(ADDR_SECTORS + 6'(ERROR_BITS), 32'h0);
+      race_access(write, ADDR_SECTORS + 6'(ERROR_BITS), write ? test_random() : 32'h0, offset, value);
+      if (write) reg_read(ADDR_SECTORS + 6'(ERROR_BITS), value);
+      if (value != count && value != 0)
+        fail($sformatf("ERROR_BITS %s at race offset %0d: read %0d, expected 0 or %0d", kind, offset, value, count));
+      acted.push_back(write ? value == count : value == 0);
+      if (threshold < 0 && acted[acted.size() - 1]) threshold = offset;
+    end
+    foreach (acted[i])
+      if (acted[i] != (threshold >= 0 && RACE_FIRST + i >= threshold) || threshold <= RACE_FIRST) begin
+        fail($sformatf("ERROR_BITS %s races give no single acting edge from offset %0d to %0d",
+                       kind, RACE_FIRST, RACE_LAST));
+        threshold = -1;
+        break;
+      end
+    note($sformatf("race: ERROR_BITS %s acts at offset %0d", kind, threshold));
+  endtask
+
+  task automatic test_refresh_host();
+    int sent;
+    int write_edge;
+    int read_edge;
+    void'(load_case("single"));
+    void'(load_case("t24"));
+    sort_library();
+    fs_gap_percent = 0;
+    host_mode = HOST_READY;
+    reg_write(ADDR_CTRL, ctrl_value(5'd1, 2'b11));
+    reg_write(ADDR_STATUS, 32'h2);
+
+    // the flag is set only once the host takes the last word
+    note("refresh: last word held");
+    hold_release = NEVER_EDGE;
+    host_mode = HOST_HOLD_LAST;
+    for (int i = 0; i < 2 * (RACE_LAST - RACE_FIRST + 1) + 3 * 5 + 1; i++) queue_library(pick_from(library_flips));
+    wait_last_offered();
+    core_cycles(300);
+    expect_refresh(1'b0, "last word held by the host");
+    sent = sectors_out;
+    hold_release = core_edges + 2;
+    while (sectors_out == sent) @(negedge core_clk);
+    hold_release = NEVER_EDGE;
+    core_cycles(4);
+    expect_refresh(1'b1, "last word taken");
+    reg_write(ADDR_STATUS, 32'h2);
+
+    note("refresh: races against the counting edge");
+    race_calibrate(1'b1, write_edge);
+    race_calibrate(1'b0, read_edge);
+    if (write_edge < 0 || read_edge < 0) begin
+      host_mode = HOST_READY;
+      drain("races without an acting edge");
+      return;
+    end
+
+    // a set and a clear at one edge leave the flag at 1
+    for (int offset = write_edge - 2; offset <= write_edge + 2; offset++) begin
+      logic [31:0] unused;
+      race_access(1'b1, ADDR_STATUS, 32'h2, offset, unused);
+      expect_refresh(offset >= write_edge,
+                     $sformatf("set at race offset %0d, cleared at %0d", offset, write_edge));
+      reg_write(ADDR_STATUS, 32'h2);
+    end
+
+    // a read sees the flag from the edge after the counting edge, as it sees ERROR_BITS
+    for (int offset = read_edge - 2; offset <= read_edge + 2; offset++) begin
+      logic [31:0] value;
+      race_access(1'b0, ADDR_STATUS, 32'h0, offset, value);
+      if (value[1] !== (offset < read_edge))
+        fail($sformatf("refresh: set at race offset %0d, read at %0d: STATUS read %h, REFRESH expected %b",
+                       offset, read_edge, value, offset < read_edge));
+      reg_write(ADDR_STATUS, 32'h2);
+    end
+
+    // a level written at the counting edge applies from the next edge on
+    reg_write(ADDR_CTRL, ctrl_value(5'd0, 2'b11));
+    for (int offset = write_edge - 2; offset <= write_edge + 2; offset++) begin
+      logic [31:0] unused;
+      race_access(1'b1, ADDR_CTRL, ctrl_value(5'd1, 2'b11), offset, unused);
+      expect_refresh(offset > write_edge,
+                     $sformatf("counted at race offset %0d, level 0 to 1 loaded at %0d", offset, write_edge));
+      reg_write(ADDR_CTRL, ctrl_value(5'd0, 2'b11));
+      reg_write(ADDR_STATUS, 32'h2);
+    end
+
+    host_mode = HOST_READY;
+    drain("races against the counting edge");
+    reg_write(ADDR_CTRL, 32'h3);
+    model_read_all();
+  endtask
+
+  task automatic test_refresh_core_reset();
+    realtime length;
+    length = reset_minimum();
+    fs_gap_percent = 0;
+    host_mode = HOST_READY;
+
+    // a core reset clears the flag, and the register side sends the level again
+    note("refresh: core reset");
+    reg_write(ADDR_CTRL, ctrl_value(5'd1, 2'b11));
+    reg_write(ADDR_STATUS, 32'h2);
+    queue_library(pick_from(library_flips));
+    drain("sector before a core reset");
+    expect_refresh(1'b1, "sector before a core reset");
+    pulse_reset(1'b1, 1'b0, length);
+    wait_until(ctrl_settle);
+    expect_refresh(1'b0, "after a core reset");
+    expect_read(ADDR_CTRL, ctrl_value(5'd1, 2'b11), "refresh: CTRL after a core reset");
+    queue_library(pick_from(library_flips));
+    drain("sector after a core reset");
+    expect_refresh(1'b1, "sector after a core reset, level 1 sent again");
+
+    // With the register side held in reset nothing is sent, so the core copy keeps its reset value.
+    note("refresh: core reset with the register side held in reset");
+    wait_safe();
+    core_rst_n = 1'b0;
+    core_reset_asserted();
+    reg_rst_n = 1'b0;
+    reg_reset_asserted();
+    #(length);
+    wait_safe();
+    core_rst_n = 1'b1;
+    core_reset_released();
+    queue_library(pick_from(library_flips));
+    drain("sector with the register side in reset");
+    wait_safe();
+    reg_rst_n = 1'b1;
+    reg_reset_released();
+    wait_until(ctrl_settle);
+    expect_refresh(1'b0, "sector sent after a core reset with the register side still in reset");
+    expect_read(ADDR_CTRL, 32'h3, "refresh: CTRL after both resets");
+    model_read_all();
+  endtask
+
+  task automatic test_refresh_reg_reset();
+    realtime start;
+    int sent;
+    fs_gap_percent = 0;
+    host_mode = HOST_READY;
+
+    // a sector counted in a register reset takes the level of the core copy
+    note("refresh: register reset");
+    reg_write(ADDR_CTRL, ctrl_value(5'd1, 2'b11));
+    reg_write(ADDR_STATUS, 32'h2);
+    hold_release = NEVER_EDGE;
+    host_mode = HOST_HOLD_LAST;
+    queue_library(pick_from(library_flips));
+    wait_last_offered();
+    wait_safe();
+    start = $realtime;
+    reg_rst_n = 1'b0;
+    reg_reset_asserted();
+    sent = sectors_out;
+    hold_release = core_edges + 4;
+    while (sectors_out == sent) @(negedge core_clk);
+    hold_release = NEVER_EDGE;
+    host_mode = HOST_READY;
+    core_cycles(4);
+    wait_until(start + reset_minimum());
+    wait_safe();
+    reg_rst_n = 1'b1;
+    reg_reset_released();
+    wait_until(ctrl_settle);
+    expect_refresh(1'b1, "sector counted in a register reset, core copy at level 1");
+    expect_read(ADDR_CTRL, 32'h3, "refresh: CTRL after a register reset");
+
+    // once the reset value is sent, level 0 holds in the core
+    reg_write(ADDR_STATUS, 32'h2);
+    queue_library(pick_from(library_flips));
+    drain("sector after a register reset");
+    expect_refresh(1'b0, "sector after a register reset, level 0 sent to the core");
+    model_read_all();
+  endtask
+
   // Each test starts from its own process, since Verilator builds one C++ function per
   // process and the compiler takes far longer over a single function holding all tests.
   bit test_started = 1'b0;
