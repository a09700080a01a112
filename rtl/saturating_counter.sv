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

  logic [WIDTH:0] sum;

  assign sum = {1'b0, count} + (WIDTH + 1)'(increment);

  // a clear keeps the increment of its own edge, so no event is lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= WIDTH'(increment);
    end else begin
      count <= sum[WIDTH-1:0] | {WIDTH{sum[WIDTH]}};
    end
  end

endmodule
