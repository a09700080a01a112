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
  function automatic logic [P-1:0][GROUP_BITS-1:0] group_steps();
    logic [P-1:0][GROUP_BITS-1:0] result;
    for (int phase = 0; phase < P; phase++) begin
      result[phase] = GROUP_BITS'((phase + WORD_BITS) / P);
    end
    return result;
  endfunction

  function automatic logic [P-1:0][PHASE_BITS-1:0] next_phases();
    logic [P-1:0][PHASE_BITS-1:0] result;
    for (int phase = 0; phase < P; phase++) begin
      result[phase] = PHASE_BITS'((phase + WORD_BITS) % P);
    end
    return result;
  endfunction

  localparam logic [P-1:0][GROUP_BITS-1:0] GROUP_STEP = group_steps();
  localparam logic [P-1:0][PHASE_BITS-1:0] NEXT_PHASE = next_phases();

  logic                                 write_slot;
  logic                                 read_slot;
  logic                                 reading;
  logic [1:0]                           full;
  logic [1:0][SIZE_BITS-1:0]            size;
  sector_tag_t [1:0]                    slot_tag;
  logic [1:0][4:0]                      slot_count;
  logic [1:0]                           slot_uncorrectable;
  logic [1:0][T-1:0][GROUP_BITS-1:0]    stored_group;
  logic [1:0][T-1:0][P-1:0]             stored_mask;

  logic [SIZE_BITS-1:0]                 write_index;

  logic [PHASE_BITS-1:0]                phase;
  logic [T-1:0][GROUP_BITS-1:0]         read_group;
  logic [T-1:0][P-1:0]                  read_mask;
  logic [T-1:0]                         in_word;
  logic [T-1:0][OFFSET_BITS-1:0]        offset;
  logic [SPAN-1:0][P-1:0]               lane;
  logic [SPAN*P-1:0]                    aligned;
  logic [31:0]                          flip_next;

  // slot handover
  assign list_free = done_valid ? !full[!write_slot] : !full[write_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      reading <= 1'b0;
      full <= '0;
      size <= '0;
    end else begin
      if (entry_valid) begin
        size[write_slot] <= write_index + 1'b1;
      end
      if (done_valid) begin
        full[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end

      if (sector_start) begin
        reading <= 1'b1;
      end
      if (sector_end) begin
        reading <= 1'b0;
        full[read_slot] <= 1'b0;
        size[read_slot] <= '0;
        read_slot <= !read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      slot_tag[write_slot] <= done_tag;
      slot_count[write_slot] <= done_count;
      slot_uncorrectable[write_slot] <= done_uncorrectable;
    end
  end

  assign sector_valid = full[read_slot] & !reading;
  assign sector_tag = slot_tag[read_slot];
  assign sector_count = slot_count[read_slot];
  assign sector_uncorrectable = slot_uncorrectable[read_slot];

  // entry store
  assign write_index = size[write_slot];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < T; i++) begin
        if (entry_valid && write_slot == 1'(s) && write_index == SIZE_BITS'(i)) begin
          stored_group[s][i] <= entry_group;
          stored_mask[s][i] <= entry_mask;
        end
      end
    end
  end

  // Every entry of the read slot is compared with the word, so no head pointer has to be
  // advanced in the cycle of the lookup.
  assign read_group = stored_group[read_slot];
  assign read_mask = stored_mask[read_slot];

  if (WHOLE_GROUPS) begin : whole
    localparam int LANE_BITS = $clog2(WORD_BITS / P);

    assign phase = '0;

    always_comb begin
      for (int i = 0; i < T; i++) begin
        in_word[i] = read_group[i][GROUP_BITS-1:LANE_BITS] == word_index;
        offset[i] = read_group[i][LANE_BITS-1:0];
      end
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
        first_group <= first_group + GROUP_STEP[phase];
        phase <= NEXT_PHASE[phase];
      end
    end

    always_comb begin
      for (int i = 0; i < T; i++) begin
        relative[i] = read_group[i] - first_group;
        in_word[i] = relative[i] < GROUP_BITS'(SPAN);
        offset[i] = relative[i][OFFSET_BITS-1:0];
      end
    end
  end

  // groups of the word, from the first one it touches
  always_comb begin
    for (int k = 0; k < SPAN; k++) begin
      lane[k] = '0;
      for (int i = 0; i < T; i++) begin
        if (i < size[read_slot] && in_word[i] && offset[i] == OFFSET_BITS'(k)) begin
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
