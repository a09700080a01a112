module gf_const_mul
  import bch_pkg::*;
#(
  parameter int COUNT = 1,
  parameter logic [COUNT*M-1:0] CONSTANTS = '0
) (
  input  logic [M-1:0]             operand,
  output logic [COUNT-1:0][M-1:0]  product
);

  // The operand is cut into groups of four bits, and the XOR of every subset of a group is
  // formed once. Each product bit then takes one subset term per group, so all constants of
  // the instance share the subset terms.
  localparam int GROUP_WIDTH = 4;
  localparam int GROUPS = (M + GROUP_WIDTH - 1) / GROUP_WIDTH;
  localparam int SUBSETS = 1 << GROUP_WIDTH;
  localparam int TERMS = GROUPS * SUBSETS;

  // bit b of a group belongs to subset v
  function automatic logic [GROUP_WIDTH*SUBSETS-1:0] members();
    logic [GROUP_WIDTH*SUBSETS-1:0] result;
    for (int b = 0; b < GROUP_WIDTH; b++) begin
      for (int v = 0; v < SUBSETS; v++) begin
        result[b * SUBSETS + v] = v[b];
      end
    end
    return result;
  endfunction

  // the subset term of each group that feeds product bit b of constant c
  function automatic logic [COUNT*M*TERMS-1:0] picks();
    logic [COUNT*M*TERMS-1:0] result;
    logic [M-1:0] column;
    logic [GROUPS*GROUP_WIDTH-1:0] row;
    result = '0;
    for (int c = 0; c < COUNT; c++) begin
      for (int b = 0; b < M; b++) begin
        row = '0;
        for (int k = 0; k < M; k++) begin
          column = gf_mul(CONSTANTS[c*M +: M], M'(1) << k);
          row[k] = column[b];
        end
        for (int g = 0; g < GROUPS; g++) begin
          result[(c * M + b) * TERMS + g * SUBSETS + int'(row[g*GROUP_WIDTH +: GROUP_WIDTH])] = 1'b1;
        end
      end
    end
    return result;
  endfunction

  localparam logic [GROUP_WIDTH*SUBSETS-1:0] MEMBER = members();
  localparam logic [COUNT*M*TERMS-1:0] PICK = picks();

  logic [GROUPS*GROUP_WIDTH-1:0] padded;
  logic [TERMS-1:0] term;

  assign padded = (GROUPS * GROUP_WIDTH)'(operand);

  // subset terms
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      term[g*SUBSETS +: SUBSETS] = '0;
      for (int b = 0; b < GROUP_WIDTH; b++) begin
        term[g*SUBSETS +: SUBSETS] = term[g*SUBSETS +: SUBSETS] ^ (MEMBER[b*SUBSETS +: SUBSETS] & {SUBSETS{padded[g * GROUP_WIDTH + b]}});
      end
    end
  end

  // products
  for (genvar c = 0; c < COUNT; c++) begin : constant
    for (genvar b = 0; b < M; b++) begin : out_bit
      assign product[c][b] = ^(term & PICK[(c * M + b) * TERMS +: TERMS]);
    end
  end

endmodule
