module remainder_queue
  import bch_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                write,
  input  logic [T-1:0][M-1:0] write_remainders,
  input  sector_tag_t         write_tag,
  input  logic                write_clean,

  output logic                head_valid,
  output logic [T-1:0][M-1:0] head_remainders,
  output sector_tag_t         head_tag,
  output logic                head_clean,
  input  logic                pop
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [QUEUE_DEPTH-1:0]  read_select;
  logic [COUNT_BITS-1:0]   count;
  logic                    full;

  logic [T-1:0][M-1:0]     entry_remainders [QUEUE_DEPTH];
  sector_tag_t             entry_tag [QUEUE_DEPTH];
  logic                    entry_clean [QUEUE_DEPTH];

  assign full = count == COUNT_BITS'(QUEUE_DEPTH);
  assign head_valid = count != '0;

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= QUEUE_DEPTH'(1);
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(pop);
    end
  end

  // entries, each clocked only when written
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                gated_clock;
    logic [T-1:0][M-1:0] remainders;
    sector_tag_t         tag;
    logic                clean;

    clock_gate u_gate (
      .clk(clk),
      .enable(write && write_pointer == POINTER_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      remainders <= write_remainders;
      tag <= write_tag;
      clean <= write_clean;
    end

    assign entry_remainders[e] = remainders;
    assign entry_tag[e] = tag;
    assign entry_clean[e] = clean;
  end

  // head, selected by a one-hot pointer because every select line drives 353 bits
  always_comb begin
    head_remainders = '0;
    head_tag = '0;
    head_clean = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (read_select[e]) begin
        head_remainders = head_remainders | entry_remainders[e];
        head_tag = head_tag | entry_tag[e];
        head_clean = head_clean | entry_clean[e];
      end
    end
  end

  // stream_in reserves an entry at the first beat of every frame, so a write can never find the queue full
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && full));
      assert (!(pop && !head_valid));
    end
  end

endmodule
