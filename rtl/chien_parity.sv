module chien_parity
  import bch_pkg::*;
#(
  parameter int PARTS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic [T:1][M-1:0]     lambda,
  input  logic [M-1:0]          constant_term,
  input  logic [PARTS-1:0]      live,

  output logic [5:0]            root_count
);

  // Positions are tested upward from 0, which lets the registers load lambda_j with no
  // preload multiply. The order is free because only the number of roots is used.
  localparam int INDEX_BITS = $clog2(PARITY_BITS);
  localparam int PART_SIZE = (T + PARTS - 1) / PARTS;

  logic                 active;
  logic [T:1][M-1:0]    term;
  logic [T:1][M-1:0]    stepped;
  logic [INDEX_BITS-1:0] position;
  logic [M-1:0]         sum;
  logic                 root;
  logic [PARTS-1:0]     term_clock;

  // The terms load at the start, when the search takes its locator and its live flags, and
  // step only in live parts, since a zero term stays zero.
  for (genvar k = 0; k < PARTS; k++) begin : part
    clock_gate u_term_gate (
      .clk(clk),
      .enable(start | (active & live[k])),
      .test_enable(scan_en),
      .gated_clk(term_clock[k])
    );
  end

  // term registers
  for (genvar j = 1; j <= T; j++) begin : coefficient
    localparam logic [M-1:0] STEP = gf_pow(-j);

    gf_const_mul #(
      .COUNT(1),
      .CONSTANTS(STEP)
    ) u_step (
      .operand(term[j]),
      .product(stepped[j])
    );

    logic [M-1:0] value;

    always_ff @(posedge term_clock[(j - 1) / PART_SIZE]) begin
      value <= active ? stepped[j] : lambda[j];
    end

    assign term[j] = value;
  end

  // locator value at the current position
  always_comb begin
    sum = constant_term;
    for (int j = 1; j <= T; j++) begin
      sum = sum ^ term[j];
    end
  end

  // position counter and root count
  // A root is counted one cycle after its test, which still ends long before the data search.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= '0;
      root <= 1'b0;
      root_count <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (active) begin
        active <= position != INDEX_BITS'(PARITY_BITS - 1);
      end
      position <= active ? position + 1'b1 : '0;
      root <= active && sum == '0;

      if (start) begin
        root_count <= '0;
      end else if (root && root_count != '1) begin
        root_count <= root_count + 1'b1;
      end
    end
  end

endmodule
