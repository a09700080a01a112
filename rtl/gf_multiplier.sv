module gf_multiplier
  import bch_pkg::*;
(
  input  logic [M-1:0] a,
  input  logic [M-1:0] b,
  output logic [M-1:0] product
);

  localparam int SPAN = 2 * M - 1;

  // row i marks the powers x^n (n < SPAN) whose residue has bit i set
  function automatic logic [M*SPAN-1:0] reduction_rows();
    logic [M*SPAN-1:0] rows;
    logic [M-1:0] residue;
    rows = '0;
    for (int n = 0; n < SPAN; n++) begin
      residue = gf_pow(n);
      for (int i = 0; i < M; i++) begin
        rows[i * SPAN + n] = residue[i];
      end
    end
    return rows;
  endfunction

  localparam logic [M*SPAN-1:0] REDUCTION = reduction_rows();

  logic [SPAN-1:0] full;

  // polynomial product
  for (genvar n = 0; n < SPAN; n++) begin : g_column
    logic [M-1:0] terms;

    for (genvar i = 0; i < M; i++) begin : g_term
      if (n - i >= 0 && n - i < M) begin : g_and
        assign terms[i] = a[i] & b[n - i];
      end else begin : g_none
        assign terms[i] = 1'b0;
      end
    end

    assign full[n] = ^terms;
  end

  // reduction modulo the field polynomial
  for (genvar i = 0; i < M; i++) begin : g_reduce
    assign product[i] = ^(full & REDUCTION[i * SPAN +: SPAN]);
  end

endmodule
