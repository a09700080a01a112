module error_list
  import bch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   entry_valid,
  input  logic [GROUP_BITS-1:0]  entry_group,
  input  logic [P-1:0]           entry_mask,
  input  logic                   done_valid,
  input  logic [4:0]             done_count,
  input  logic                   done_uncorrectable,
  input  sector_tag_t            done_tag,
  output logic                   list_free,

  output logic                   sector_valid,
  output sector_tag_t            sector_tag,
  output logic [4:0]             sector_count,
  output logic                   sector_uncorrectable,
  input  logic                   sector_start,
  input  logic                   word_req,
  output logic [31:0]            flip_mask,
  input  logic                   sector_end
);

  localparam int WORD_BITS = 32;
  localparam int SIZE_BITS = $clog2(T + 1);
  localparam int PHASE_BITS = $clog2(P);
  localparam bit WHOLE_GROUPS = WORD_BITS % P == 0;

  // most groups that one word touches, over all words of a sector
  function automatic int span_groups();
    int result;
    int groups;
    result = 0;
    for (int w = 0; w < WORDS; w++) begin
      groups = (WORD_BITS * w + WORD_BITS - 1) / P - (WORD_BITS * w) / P + 1;
      if (groups > result) result = groups;
    end
    return result;
  endfunction

  localparam int SPAN = span_groups();
  localparam int OFFSET_BITS = $clog2(SPAN);

  // the phase of a word is the offset of its first bit in its first group
  function automatic logic [P*GROUP_BITS-1:0] group_steps();
    logic [P*GROUP_BITS-1:0] result;
    for (int phase = 0; phase < P; phase++) begin
      result[phase*GROUP_BITS +: GROUP_BITS] = GROUP_BITS'((phase + WORD_BITS) / P);
    end
    return result;
  endfunction

  function automatic logic [P*PHASE_BITS-1:0] next_phases();
    logic [P*PHASE_BITS-1:0] result;
    for (int phase = 0; phase < P; phase++) begin
      result[phase*PHASE_BITS +: PHASE_BITS] = PHASE_BITS'((phase + WORD_BITS) % P);
    end
    return result;
  endfunction

  localparam logic [P*GROUP_BITS-1:0] GROUP_STEP = group_steps();
  localparam logic [P*PHASE_BITS-1:0] NEXT_PHASE = next_phases();

  logic                                 reading;
  logic [1:0]                           full;
  logic [1:0]                           used_slots;
  logic [1:0][SIZE_BITS-1:0]            size;
  sector_tag_t [1:0]                    slot_tag;
  logic [1:0][4:0]                      slot_count;
  logic [1:0]                           slot_uncorrectable;
  logic [1:0][T-1:0][GROUP_BITS-1:0]    stored_group;
  logic [1:0][T-1:0][P-1:0]             stored_mask;

  logic                                 write_slot;
  logic [SIZE_BITS-1:0]                 write_index;
  logic [1:0]                           entry_write;
  logic [1:0]                           done_write;
  logic [1:0]                           slot_clock;
  logic                                 flip_clock;

  logic [PHASE_BITS-1:0]                phase;
  logic [T-1:0][GROUP_BITS-1:0]         read_group;
  logic [T-1:0][P-1:0]                  read_mask;
  logic [T-1:0]                         stored;
  logic [T-1:0]                         in_word;
  logic [T-1:0]                         selected;
  logic [T-1:0][OFFSET_BITS-1:0]        offset;
  logic [SPAN-1:0][P-1:0]               lane;
  logic [SPAN*P-1:0]                    aligned;
  logic [31:0]                          flip_next;

  // The output always reads slot 0, so the lookup sees flip-flops and no slot multiplexer.
  // Releasing slot 0 moves slot 1 down, with any entry or result that arrives in that cycle.
  assign write_slot = full[0];
  assign write_index = size[write_slot];
  assign entry_write = {entry_valid && write_slot, entry_valid && !write_slot};
  assign done_write = {done_valid && write_slot, done_valid && !write_slot};

  // A result in flight takes the slot it completes. The slots are also counted apart from
  // full, whose first bit selects the write slot for every entry flip-flop.
  assign list_free = used_slots == 2'd0 || (used_slots == 2'd1 && !done_valid);

  // slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      full <= '0;
      used_slots <= '0;
      size <= '0;
    end else begin
      used_slots <= used_slots + 2'(done_valid) - 2'(sector_end);
      if (sector_end) begin
        full[0] <= full[1] || done_write[1];
        full[1] <= 1'b0;
        size[0] <= entry_write[1] ? size[1] + 1'b1 : size[1];
        size[1] <= '0;
      end else begin
        if (done_valid) begin
          full[write_slot] <= 1'b1;
        end
        if (entry_valid) begin
          size[write_slot] <= write_index + 1'b1;
        end
      end

      if (sector_start) begin
        reading <= 1'b1;
      end
      if (sector_end) begin
        reading <= 1'b0;
      end
    end
  end

  // slot clocks
  clock_gate u_slot0_gate (
    .clk(clk),
    .enable(sector_end | entry_write[0] | done_write[0]),
    .test_enable(scan_en),
    .gated_clk(slot_clock[0])
  );

  clock_gate u_slot1_gate (
    .clk(clk),
    .enable(entry_write[1] | done_write[1]),
    .test_enable(scan_en),
    .gated_clk(slot_clock[1])
  );

  always_ff @(posedge slot_clock[0]) begin
    if (sector_end) begin
      slot_tag[0] <= done_write[1] ? done_tag : slot_tag[1];
      slot_count[0] <= done_write[1] ? done_count : slot_count[1];
      slot_uncorrectable[0] <= done_write[1] ? done_uncorrectable : slot_uncorrectable[1];
    end else if (done_write[0]) begin
      slot_tag[0] <= done_tag;
      slot_count[0] <= done_count;
      slot_uncorrectable[0] <= done_uncorrectable;
    end
  end

  always_ff @(posedge slot_clock[1]) begin
    if (done_write[1]) begin
      slot_tag[1] <= done_tag;
      slot_count[1] <= done_count;
      slot_uncorrectable[1] <= done_uncorrectable;
    end
  end

  assign sector_valid = full[0] && !reading;
  assign sector_tag = slot_tag[0];
  assign sector_count = slot_count[0];
  assign sector_uncorrectable = slot_uncorrectable[0];

  // entry store
  for (genvar i = 0; i < T; i++) begin : entry
    logic [GROUP_BITS-1:0] read_slot_group;
    logic [P-1:0]          read_slot_mask;
    logic [GROUP_BITS-1:0] write_slot_group;
    logic [P-1:0]          write_slot_mask;

    always_ff @(posedge slot_clock[0]) begin
      if (sector_end) begin
        read_slot_group <= entry_write[1] && size[1] == SIZE_BITS'(i) ? entry_group : write_slot_group;
        read_slot_mask <= entry_write[1] && size[1] == SIZE_BITS'(i) ? entry_mask : write_slot_mask;
      end else if (entry_write[0] && size[0] == SIZE_BITS'(i)) begin
        read_slot_group <= entry_group;
        read_slot_mask <= entry_mask;
      end
    end

    always_ff @(posedge slot_clock[1]) begin
      if (entry_write[1] && size[1] == SIZE_BITS'(i)) begin
        write_slot_group <= entry_group;
        write_slot_mask <= entry_mask;
      end
    end

    assign stored_group[0][i] = read_slot_group;
    assign stored_mask[0][i] = read_slot_mask;
    assign stored_group[1][i] = write_slot_group;
    assign stored_mask[1][i] = write_slot_mask;
  end

  // Every entry of slot 0 is compared with the word, so no head pointer has to be advanced
  // in the cycle of the lookup.
  assign read_group = stored_group[0];
  assign read_mask = stored_mask[0];

  for (genvar i = 0; i < T; i++) begin : occupied
    assign stored[i] = size[0] > SIZE_BITS'(i);
  end

  // Words are requested in order, so the list counts the requests itself and compares the
  // entries with the next word one cycle ahead. The entries are final
  // by then even for word 0, because sector_valid waits for the result, which follows the last
  // entry, and a request follows sector_start by at least one edge.
  if (WHOLE_GROUPS) begin : whole
    localparam int LANE_BITS = $clog2(WORD_BITS / P);

    logic [7:0] word;
    logic [7:0] word_after;
    logic [7:0] lookup_word;

    assign phase = '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
        word_after <= 8'd1;
      end else if (sector_end) begin
        word <= '0;
        word_after <= 8'd1;
      end else if (word_req) begin
        word <= word_after;
        word_after <= word_after + 8'd1;
      end
    end

    assign lookup_word = word_req ? word_after : word;

    for (genvar i = 0; i < T; i++) begin : entry
      assign in_word[i] = stored[i] && read_group[i][GROUP_BITS-1:LANE_BITS] == lookup_word;
      assign offset[i] = read_group[i][LANE_BITS-1:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        selected <= '0;
      end else begin
        selected <= in_word;
      end
    end
  end else begin : split
    logic [GROUP_BITS-1:0] first_group;
    logic [GROUP_BITS-1:0] lookup_group;
    logic [PHASE_BITS-1:0] lookup_phase;
    logic [T-1:0][GROUP_BITS-1:0] relative;

    // word position, restarted when a slot is released
    always_comb begin
      lookup_group = first_group;
      lookup_phase = phase;
      if (sector_end) begin
        lookup_group = '0;
        lookup_phase = '0;
      end else if (word_req) begin
        lookup_group = first_group + GROUP_STEP[phase*GROUP_BITS +: GROUP_BITS];
        lookup_phase = NEXT_PHASE[phase*PHASE_BITS +: PHASE_BITS];
      end
    end

    for (genvar i = 0; i < T; i++) begin : entry
      assign relative[i] = read_group[i] - lookup_group;
      assign in_word[i] = stored[i] && relative[i] < GROUP_BITS'(SPAN);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          offset[i] <= '0;
        end else begin
          offset[i] <= relative[i][OFFSET_BITS-1:0];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_group <= '0;
        phase <= '0;
        selected <= '0;
      end else begin
        first_group <= lookup_group;
        phase <= lookup_phase;
        selected <= in_word;
      end
    end
  end

  // groups of the word, from the first one it touches
  for (genvar k = 0; k < SPAN; k++) begin : lane_group
    for (genvar b = 0; b < P; b++) begin : lane_bit
      logic [T-1:0] pick;

      for (genvar i = 0; i < T; i++) begin : entry
        assign pick[i] = selected[i] && offset[i] == OFFSET_BITS'(k) && read_mask[i][b];
      end

      assign lane[k][b] = |pick;
    end
  end

  assign aligned = lane >> phase;

  // data bit b of the word goes to byte lane b / 8, most significant bit first
  always_comb begin
    for (int b = 0; b < WORD_BITS; b++) begin
      flip_next[8 * (b / 8) + 7 - b % 8] = aligned[b];
    end
  end

  // The mask is used only in the cycle after a request, when the returning word is corrected,
  // so it loads only at the edge that ends a request cycle.
  clock_gate u_flip_gate (
    .clk(clk),
    .enable(word_req),
    .test_enable(scan_en),
    .gated_clk(flip_clock)
  );

  always_ff @(posedge flip_clock or negedge rst_n) begin
    if (!rst_n) begin
      flip_mask <= '0;
    end else begin
      flip_mask <= flip_next;
    end
  end

endmodule
