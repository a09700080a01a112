module syndrome_unit
  import bch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_first,
  input  logic                 beat_close,
  input  logic                 close_discard,
  input  sector_tag_t          beat_tag,

  output logic                 fs_verdict_valid,
  output logic                 fs_verdict_dirty,

  output logic                 verdict_event,
  output logic                 verdict_dirty,
  output logic                 verdict_count_en,
  output logic                 verdict_frame_err,

  output logic                 syn_valid,
  output logic [T-1:0][M-1:0]  syn_odd,
  output logic                 syn_clean,
  output sector_tag_t          syn_tag,
  input  logic                 syn_ready,
  output logic                 queue_pop
);

  localparam int COPIES = 4;
  localparam int UNITS_PER_COPY = T / COPIES;

  // row i marks the remainder bits k for which alpha^(root k) has bit i set
  function automatic logic [M*M-1:0] map_rows(input int root);
    logic [M*M-1:0] rows;
    logic [M-1:0] power;
    for (int k = 0; k < M; k++) begin
      power = gf_pow(root * k);
      for (int i = 0; i < M; i++) begin
        rows[i * M + k] = power[i];
      end
    end
    return rows;
  endfunction

  // copy registers
  logic [COPIES-1:0]                 copy_valid;
  logic [COPIES-1:0]                 copy_close;
  logic [COPIES-1:0][BEAT_BITS-1:0] copy_data;
  logic [COPIES-1:0]                 beat_clock;
  logic                              copy_commit;
  sector_tag_t                       copy_tag;

  // remainder units
  logic [T-1:0][M-1:0]               remainder_next;
  logic [T-1:0]                      zero_next;

  // verdict pipeline
  logic                              flag_valid;
  logic                              flag_frame_err;
  logic                              flag_count_en;
  logic [T-1:0]                      zero_flags;
  logic                              dirty;

  // queue head
  logic [T-1:0][M-1:0]               head_remainders;

  // Copies of the accepted beat, one per group of units, to split the fanout of the 16 beat bits.
  // Synthesis would merge the identical copies, so each is marked keep.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_valid[c] <= 1'b0;
        copy_close[c] <= 1'b0;
        copy_data[c] <= '0;
      end else begin
        copy_valid[c] <= beat_valid;
        copy_close[c] <= beat_close;
        copy_data[c] <= beat_data;
      end
    end

    // The remainders of the group are clocked only for a beat, which also keeps an enable
    // multiplexer out of their one-cycle loop.
    clock_gate u_beat_gate (
      .clk(clk),
      .enable(copy_valid[c]),
      .test_enable(scan_en),
      .gated_clk(beat_clock[c])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_commit <= 1'b0;
      copy_tag <= '0;
    end else begin
      copy_commit <= beat_close & ~close_discard;
      if (beat_close) begin
        copy_tag <= beat_tag;
      end
    end
  end

  for (genvar u = 0; u < T; u++) begin : g_unit
    remainder_unit #(
      .ROOT(2 * u + 1)
    ) u_remainder (
      .clk(beat_clock[u / UNITS_PER_COPY]),
      .rst_n(rst_n),
      .beat_close(copy_close[u / UNITS_PER_COPY]),
      .beat_data(copy_data[u / UNITS_PER_COPY]),
      .remainder_next(remainder_next[u]),
      .zero_next(zero_next[u])
    );
  end

  // zero flags at the closing edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
      flag_frame_err <= 1'b0;
      flag_count_en <= 1'b0;
      zero_flags <= '0;
    end else begin
      flag_valid <= copy_commit;
      if (copy_commit) begin
        flag_frame_err <= copy_tag.frame_err;
        flag_count_en <= copy_tag.count_en;
        zero_flags <= zero_next;
      end
    end
  end

  // verdict
  assign dirty = flag_frame_err | ~&zero_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_verdict_valid <= 1'b0;
      fs_verdict_dirty <= 1'b0;
      verdict_count_en <= 1'b0;
      verdict_frame_err <= 1'b0;
    end else begin
      fs_verdict_valid <= flag_valid;
      fs_verdict_dirty <= flag_valid & dirty;
      verdict_count_en <= flag_valid & flag_count_en;
      verdict_frame_err <= flag_valid & flag_frame_err;
    end
  end

  assign verdict_event = fs_verdict_valid;
  assign verdict_dirty = fs_verdict_dirty;

  // remainder queue, written at the same edge as the zero flags and given the clean bit at the next
  remainder_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_next(beat_close & ~close_discard),
    .write_remainders(remainder_next),
    .write_tag(copy_tag),
    .complete(flag_valid),
    .write_clean(~dirty),
    .head_valid(syn_valid),
    .head_remainders(head_remainders),
    .head_tag(syn_tag),
    .head_clean(syn_clean),
    .pop(queue_pop)
  );

  assign queue_pop = syn_valid & syn_ready;

  // odd syndromes S_j = r_j(alpha^j) of the queue head
  for (genvar u = 0; u < T; u++) begin : g_map
    localparam logic [M*M-1:0] MAP = map_rows(2 * u + 1);

    for (genvar i = 0; i < M; i++) begin : g_bit
      assign syn_odd[u][i] = ^(head_remainders[u] & MAP[i * M +: M]);
    end
  end

endmodule
