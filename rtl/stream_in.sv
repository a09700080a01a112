module stream_in
  import bch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] fs_tdata,
  input  logic        fs_tvalid,
  input  logic        fs_tlast,
  output logic        fs_tready,

  input  logic        correct_en,
  input  logic        count_en,

  input  logic        release_valid,
  input  logic [2:0]  release_buffer,
  input  logic        queue_pop,

  output logic        beat_valid,
  output logic [15:0] beat_data,
  output logic        beat_first,
  output logic        beat_close,
  output logic        close_discard,
  output sector_tag_t beat_tag,

  output logic        wr_valid,
  output logic [2:0]  wr_buffer,
  output logic [8:0]  wr_halfword,
  output logic [15:0] wr_data,

  output logic        fragment_event,
  output logic        fragment_count_en
);

  localparam int RESERVE_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                    in_frame;
  logic [9:0]              beat_count;
  logic                    overrun;
  logic [BUFFERS-1:0]      free;
  logic [2:0]              pointer;
  logic [2:0]              frame_buffer;
  logic                    frame_correct_en;
  logic                    frame_count_en;
  logic [RESERVE_BITS-1:0] reservations;
  logic                    queue_popped;

  logic                    accept;
  logic                    take;
  logic                    final_beat;
  logic                    closing;
  logic                    discard;
  logic [2:0]              alloc_buffer;
  logic [2:0]              buffer;
  logic                    in_frame_next;
  logic [BUFFERS-1:0]      free_idle;
  logic [BUFFERS-1:0]      free_keep;
  logic [BUFFERS-1:0]      free_drop;
  logic [BUFFERS-1:0]      free_next;
  logic [RESERVE_BITS-1:0] reserved_idle;
  logic [RESERVE_BITS-1:0] reserved_keep;
  logic [RESERVE_BITS-1:0] reserved_drop;
  logic [RESERVE_BITS-1:0] reservations_next;
  logic                    ready_idle;
  logic                    ready_keep;
  logic                    ready_drop;
  logic                    ready_next;
  sector_tag_t             tag;

  // framing
  assign accept = fs_tvalid & fs_tready;
  assign take = accept & ~in_frame;
  assign final_beat = beat_count == 10'(FRAME_BEATS - 1);
  assign closing = fs_tlast | final_beat;

  // a short frame right after a frame that ran to beat 533 without tlast is the tail of that frame
  assign discard = overrun & fs_tlast & ~final_beat;

  assign in_frame_next = accept ? ~closing : in_frame;

  // round robin among free buffers
  always_comb begin
    alloc_buffer = pointer;
    for (int offset = BUFFERS - 1; offset >= 0; offset--) begin
      if (free[3'(pointer + 3'(offset))]) begin
        alloc_buffer = 3'(pointer + 3'(offset));
      end
    end
  end

  assign buffer = in_frame ? frame_buffer : alloc_buffer;

  // next state after no beat, a kept beat or a discarded closing beat
  // The beat inputs arrive late in the cycle, so every outcome is prepared from registers and
  // fs_tvalid and fs_tlast only select one.
  always_comb begin
    free_idle = free;
    if (release_valid) begin
      free_idle[release_buffer] = 1'b1;
    end
    free_keep = free_idle;
    if (!in_frame) begin
      free_keep[alloc_buffer] = 1'b0;
    end
    free_drop = free_keep;
    free_drop[buffer] = 1'b1;
  end

  // A reservation ends one edge after its pop, since queue_pop arrives late from the solver
  // handshake. The count is then never below the entries in use, and fs_tready rises at most
  // one cycle later, so the queue still never overflows and its assertion stands.
  assign reserved_idle = reservations - RESERVE_BITS'(queue_popped);
  assign reserved_keep = reserved_idle + RESERVE_BITS'(!in_frame);
  assign reserved_drop = reserved_keep - RESERVE_BITS'(1);

  assign ready_idle = in_frame | ((|free_idle) & (reserved_idle < RESERVE_BITS'(QUEUE_DEPTH)));
  assign ready_keep = (|free_keep) & (reserved_keep < RESERVE_BITS'(QUEUE_DEPTH));
  assign ready_drop = (|free_drop) & (reserved_drop < RESERVE_BITS'(QUEUE_DEPTH));

  always_comb begin
    if (!accept) begin
      free_next = free_idle;
      reservations_next = reserved_idle;
      ready_next = ready_idle;
    end else if (!closing) begin
      free_next = free_keep;
      reservations_next = reserved_keep;
      ready_next = 1'b1;
    end else if (discard) begin
      free_next = free_drop;
      reservations_next = reserved_drop;
      ready_next = ready_drop;
    end else begin
      free_next = free_keep;
      reservations_next = reserved_keep;
      ready_next = ready_keep;
    end
  end

  // sector tag, valid with beat_close
  always_comb begin
    tag.buffer = buffer;
    tag.frame_err = ~(fs_tlast & final_beat);
    tag.halfwords = (beat_count >= 10'(DATA_BEATS - 1)) ? 10'(DATA_BEATS) : beat_count + 10'd1;
    tag.correct_en = in_frame ? frame_correct_en : correct_en;
    tag.count_en = in_frame ? frame_count_en : count_en;
  end

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_tready <= 1'b0;
      in_frame <= 1'b0;
      beat_count <= '0;
      overrun <= 1'b0;
      free <= '1;
      pointer <= '0;
      reservations <= '0;
      queue_popped <= 1'b0;
      frame_buffer <= '0;
      frame_correct_en <= 1'b0;
      frame_count_en <= 1'b0;
    end else begin
      fs_tready <= ready_next;
      in_frame <= in_frame_next;
      free <= free_next;
      reservations <= reservations_next;
      queue_popped <= queue_pop;
      if (accept) begin
        beat_count <= closing ? '0 : beat_count + 10'd1;
      end
      if (accept & closing) begin
        overrun <= final_beat & ~fs_tlast;
      end
      if (take) begin
        pointer <= alloc_buffer + 3'd1;
        frame_buffer <= alloc_buffer;
        frame_correct_en <= correct_en;
        frame_count_en <= count_en;
      end
    end
  end

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_first <= 1'b0;
      beat_close <= 1'b0;
      close_discard <= 1'b0;
      beat_tag <= '0;
      wr_valid <= 1'b0;
      wr_buffer <= '0;
      wr_halfword <= '0;
      fragment_event <= 1'b0;
      fragment_count_en <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_data <= fs_tdata;
      beat_first <= take;
      beat_close <= accept & closing;
      close_discard <= accept & discard;
      wr_valid <= accept & (beat_count < 10'(DATA_BEATS));
      fragment_event <= accept & discard;
      fragment_count_en <= tag.count_en;
      beat_tag <= tag;
      wr_buffer <= buffer;
      wr_halfword <= beat_count[8:0];
    end
  end

  assign wr_data = beat_data;

endmodule
