module saturating_counter #(
  parameter int WIDTH = 32,
  parameter int INCREMENT_WIDTH = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [INCREMENT_WIDTH-1:0] increment,
  input  logic                       clear,
  output logic [WIDTH-1:0]           count
);

  // a byte wide low part balances its adder against the incrementer of the high part
  localparam int LOW_WIDTH = INCREMENT_WIDTH > 8 ? INCREMENT_WIDTH : 8;
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  logic [LOW_WIDTH:0]    low_sum;
  logic [HIGH_WIDTH-1:0] high;
  logic [HIGH_WIDTH-1:0] high_next;
  logic                  high_full;
  logic [WIDTH-1:0]      sum;

  // The high part is stepped from the count alone while the increment is added to the low
  // part, and the low carry only selects, so no carry ripples through all 32 bits.
  assign low_sum = {1'b0, count[LOW_WIDTH-1:0]} + (LOW_WIDTH + 1)'(increment);
  assign high = count[WIDTH-1:LOW_WIDTH];
  assign high_next = high + 1'b1;
  assign high_full = &high;

  always_comb begin
    if (!low_sum[LOW_WIDTH]) begin
      sum = {high, low_sum[LOW_WIDTH-1:0]};
    end else if (high_full) begin
      sum = '1;
    end else begin
      sum = {high_next, low_sum[LOW_WIDTH-1:0]};
    end
  end

  // a clear keeps the increment of its own edge, so no event is lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= WIDTH'(increment);
    end else begin
      count <= sum;
    end
  end

endmodule
