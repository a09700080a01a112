module gf_const_mul
  import bch_pkg::*;
#(
  parameter int COUNT = 1,
  parameter logic [COUNT-1:0][M-1:0] CONSTANTS = '0
) (
  input  logic [M-1:0]             operand,
  output logic [COUNT-1:0][M-1:0]  product
);

  // Every product bit is an XOR of operand bits. The operand is cut into groups of four,
  // the XOR of each subset of a group is formed once, and every row of every constant
  // picks one subset per group, so all constants share the subset terms.
  localparam int GROUP_WIDTH = 4;
  localparam int GROUPS = (M + GROUP_WIDTH - 1) / GROUP_WIDTH;
  localparam int SUBSETS = 1 << GROUP_WIDTH;
  localparam int HALF_MASK = (1 << (GROUP_WIDTH / 2)) - 1;

  // column k of the matrix is constant * alpha^k
  function automatic logic [M-1:0][M-1:0] columns(input logic [M-1:0] constant);
    logic [M-1:0][M-1:0] result;
    for (int k = 0; k < M; k++) begin
      result[k] = gf_mul(constant, M'(1) << k);
    end
    return result;
  endfunction

  function automatic logic [GROUPS*GROUP_WIDTH-1:0] row(input logic [M-1:0][M-1:0] matrix, input int bit_index);
    logic [GROUPS*GROUP_WIDTH-1:0] result;
    result = '0;
    for (int k = 0; k < M; k++) begin
      result[k] = matrix[k][bit_index];
    end
    return result;
  endfunction

  logic [GROUPS*GROUP_WIDTH-1:0] padded;
  logic [GROUPS-1:0][SUBSETS-1:0] term;

  assign padded = (GROUPS * GROUP_WIDTH)'(operand);

  // subset terms, at most two XOR levels deep
  for (genvar g = 0; g < GROUPS; g++) begin : group
    assign term[g][0] = 1'b0;
    for (genvar v = 1; v < SUBSETS; v++) begin : subset
      localparam int LOW = v & HALF_MASK;
      localparam int HIGH = v & ~HALF_MASK;
      if ((v & (v - 1)) == 0) begin : single
        assign term[g][v] = padded[g * GROUP_WIDTH + $clog2(v)];
      end else if (LOW != 0 && HIGH != 0) begin : split
        assign term[g][v] = term[g][LOW] ^ term[g][HIGH];
      end else begin : pair
        assign term[g][v] = term[g][v & (v - 1)] ^ term[g][v & ~(v - 1)];
      end
    end
  end

  // products
  for (genvar c = 0; c < COUNT; c++) begin : constant
    localparam logic [M-1:0][M-1:0] MATRIX = columns(CONSTANTS[c]);
    for (genvar b = 0; b < M; b++) begin : out_bit
      localparam logic [GROUPS*GROUP_WIDTH-1:0] ROW = row(MATRIX, b);
      logic [GROUPS-1:0] picked;
      for (genvar g = 0; g < GROUPS; g++) begin : group
        assign picked[g] = term[g][ROW[g*GROUP_WIDTH +: GROUP_WIDTH]];
      end
      assign product[c][b] = ^picked;
    end
  end

endmodule
