module remainder_unit
  import bch_pkg::*;
#(
  parameter int ROOT = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 beat_close,
  input  logic [BEAT_BITS-1:0] beat_data,

  output logic [M-1:0]         remainder_next,
  output logic                 zero_next
);

  localparam int SPAN = M + BEAT_BITS;
  localparam logic [M:0] MINIMAL = gf_minpoly(ROOT);

  // row i marks the terms x^n (n < SPAN) whose residue modulo the minimal polynomial has bit i set
  function automatic logic [M*SPAN-1:0] update_rows();
    logic [M*SPAN-1:0] rows;
    logic [M-1:0] residue;
    rows = '0;
    residue = 1;
    for (int n = 0; n < SPAN; n++) begin
      for (int i = 0; i < M; i++) begin
        rows[i * SPAN + n] = residue[i];
      end
      residue = residue[M-1] ? ((residue << 1) ^ MINIMAL[M-1:0]) : (residue << 1);
    end
    return rows;
  endfunction

  localparam logic [M*SPAN-1:0] UPDATE = update_rows();

  logic [M-1:0]         remainder;
  logic [BEAT_BITS-1:0] chunk;
  logic [SPAN-1:0]      dividend;

  // the earlier byte of a beat carries the higher degrees
  assign chunk = {beat_data[7:0], beat_data[15:8]};

  assign dividend = {remainder, chunk};

  for (genvar i = 0; i < M; i++) begin : g_bit
    assign remainder_next[i] = ^(dividend & UPDATE[i * SPAN +: SPAN]);
  end

  assign zero_next = ~|remainder_next;

  // clk runs only for an accepted beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else begin
      remainder <= beat_close ? '0 : remainder_next;
    end
  end

endmodule
