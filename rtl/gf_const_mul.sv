module gf_const_mul
  import bch_pkg::*;
#(
  parameter int COUNT = 1,
  parameter logic [COUNT-1:0][M-1:0] CONSTANTS = '0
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

  typedef logic [GROUP_WIDTH-1:0][SUBSETS-1:0] member_t;
  typedef logic [COUNT-1:0][M-1:0][GROUPS*SUBSETS-1:0] pick_t;

  // bit b of a group belongs to subset v
  function automatic member_t members();
    member_t result;
    for (int b = 0; b < GROUP_WIDTH; b++) begin
      for (int v = 0; v < SUBSETS; v++) begin
        result[b][v] = v[b];
      end
    end
    return result;
  endfunction

  // the subset term of each group that feeds product bit b of constant c
  function automatic pick_t picks();
    pick_t result;
    logic [M-1:0] column;
    logic [GROUPS*GROUP_WIDTH-1:0] row;
    result = '0;
    for (int c = 0; c < COUNT; c++) begin
      for (int b = 0; b < M; b++) begin
        row = '0;
        for (int k = 0; k < M; k++) begin
          column = gf_mul(CONSTANTS[c], M'(1) << k);
          row[k] = column[b];
        end
        for (int g = 0; g < GROUPS; g++) begin
          result[c][b][g * SUBSETS + int'(row[g*GROUP_WIDTH +: GROUP_WIDTH])] = 1'b1;
        end
      end
    end
    return result;
  endfunction

  localparam member_t MEMBER = members();
  localparam pick_t PICK = picks();

  logic [GROUPS*GROUP_WIDTH-1:0] padded;
  logic [GROUPS-1:0][SUBSETS-1:0] term;

  assign padded = (GROUPS * GROUP_WIDTH)'(operand);

  // subset terms
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      term[g] = '0;
      for (int b = 0; b < GROUP_WIDTH; b++) begin
        term[g] = term[g] ^ (MEMBER[b] & {SUBSETS{padded[g * GROUP_WIDTH + b]}});
      end
    end
  end

  // products
  always_comb begin
    for (int c = 0; c < COUNT; c++) begin
      for (int b = 0; b < M; b++) begin
        product[c][b] = ^(term & PICK[c][b]);
      end
    end
  end

endmodule
