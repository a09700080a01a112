module error_list
  import bch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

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
  input  logic [7:0]             word_index,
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

  logic [PHASE_BITS-1:0]                phase;
  logic [T-1:0][GROUP_BITS-1:0]         read_group;
  logic [T-1:0][P-1:0]                  read_mask;
  logic [SIZE_BITS-1:0]                 read_size;
  logic [T-1:0]                         in_word;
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

  // a result in flight takes the slot it completes
  assign list_free = 2'(full[0]) + 2'(full[1]) + 2'(done_valid) < 2'd2;

  // slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      full <= '0;
      size <= '0;
    end else begin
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

  always_ff @(posedge clk) begin
    if (sector_end) begin
      slot_tag[0] <= done_write[1] ? done_tag : slot_tag[1];
      slot_count[0] <= done_write[1] ? done_count : slot_count[1];
      slot_uncorrectable[0] <= done_write[1] ? done_uncorrectable : slot_uncorrectable[1];
    end else if (done_write[0]) begin
      slot_tag[0] <= done_tag;
      slot_count[0] <= done_count;
      slot_uncorrectable[0] <= done_uncorrectable;
    end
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
    always_ff @(posedge clk) begin
      if (sector_end) begin
        stored_group[0][i] <= entry_write[1] && size[1] == SIZE_BITS'(i) ? entry_group : stored_group[1][i];
        stored_mask[0][i] <= entry_write[1] && size[1] == SIZE_BITS'(i) ? entry_mask : stored_mask[1][i];
      end else if (entry_write[0] && size[0] == SIZE_BITS'(i)) begin
        stored_group[0][i] <= entry_group;
        stored_mask[0][i] <= entry_mask;
      end
      if (entry_write[1] && size[1] == SIZE_BITS'(i)) begin
        stored_group[1][i] <= entry_group;
        stored_mask[1][i] <= entry_mask;
      end
    end
  end

  // Every entry of slot 0 is compared with the word, so no head pointer has to be advanced
  // in the cycle of the lookup.
  assign read_group = stored_group[0];
  assign read_mask = stored_mask[0];
  assign read_size = size[0];

  if (WHOLE_GROUPS) begin : whole
    localparam int LANE_BITS = $clog2(WORD_BITS / P);

    assign phase = '0;

    for (genvar i = 0; i < T; i++) begin : entry
      assign in_word[i] = read_group[i][GROUP_BITS-1:LANE_BITS] == word_index;
      assign offset[i] = read_group[i][LANE_BITS-1:0];
    end
  end else begin : split
    logic [GROUP_BITS-1:0] first_group;
    logic [T-1:0][GROUP_BITS-1:0] relative;

    // word position, restarted when a slot is released
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_group <= '0;
        phase <= '0;
      end else if (sector_end) begin
        first_group <= '0;
        phase <= '0;
      end else if (word_req) begin
        first_group <= first_group + GROUP_STEP[phase*GROUP_BITS +: GROUP_BITS];
        phase <= NEXT_PHASE[phase*PHASE_BITS +: PHASE_BITS];
      end
    end

    for (genvar i = 0; i < T; i++) begin : entry
      assign relative[i] = read_group[i] - first_group;
      assign in_word[i] = relative[i] < GROUP_BITS'(SPAN);
      assign offset[i] = relative[i][OFFSET_BITS-1:0];
    end
  end

  // groups of the word, from the first one it touches
  always_comb begin
    for (int k = 0; k < SPAN; k++) begin
      lane[k] = '0;
      for (int i = 0; i < T; i++) begin
        if (i < read_size && in_word[i] && offset[i] == OFFSET_BITS'(k)) begin
          lane[k] = lane[k] | read_mask[i];
        end
      end
    end
  end

  assign aligned = lane >> phase;

  // data bit b of the word goes to byte lane b / 8, most significant bit first
  always_comb begin
    for (int b = 0; b < WORD_BITS; b++) begin
      flip_next[8 * (b / 8) + 7 - b % 8] = aligned[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_mask <= '0;
    end else begin
      flip_mask <= flip_next;
    end
  end

endmodule
