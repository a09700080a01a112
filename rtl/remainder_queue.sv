module remainder_queue
  import bch_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                write_next,
  input  logic [T-1:0][M-1:0] write_remainders,
  input  sector_tag_t         write_tag,
  input  logic                complete,
  input  logic                write_clean,

  output logic                head_valid,
  output logic [T-1:0][M-1:0] head_remainders,
  output sector_tag_t         head_tag,
  output logic                head_clean,
  input  logic                pop
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int LOAD_COPIES = 4;
  localparam int UNITS_PER_COPY = T / LOAD_COPIES;

  logic                  write;
  logic [COUNT_BITS-1:0] count;
  logic                  shift;
  logic                  filling;
  logic [COUNT_BITS-1:0] free_slot;
  logic [COUNT_BITS-1:0] newest;
  logic [COUNT_BITS-1:0] kept_slot;

  logic [T-1:0][M-1:0]   entry_remainders [QUEUE_DEPTH + 1];
  sector_tag_t           entry_tag [QUEUE_DEPTH + 1];
  logic                  entry_clean [QUEUE_DEPTH + 1];

  // Entry 0 is the head, so the syndrome maps start at a register. A pop moves the entries down at
  // the next edge, so that the solver's take does not drive the select lines of all 1,765 bits, and
  // the head reads as empty in that cycle. The clean bit comes from the registered zero flags one edge
  // after the remainders, and an entry is not shown at the head before it has its clean bit.
  assign head_valid = count != '0 && !shift && !(filling && count == COUNT_BITS'(1));
  assign free_slot = count - COUNT_BITS'(shift);
  assign newest = free_slot - COUNT_BITS'(1);
  assign kept_slot = free_slot + COUNT_BITS'(write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      count <= '0;
      shift <= 1'b0;
      filling <= 1'b0;
    end else begin
      write <= write_next;
      count <= free_slot + COUNT_BITS'(write);
      shift <= pop;
      filling <= write;
    end
  end

  // Entries, each clocked only when written or moved. The write selects of an entry are decoded a
  // cycle ahead from write_next and held in copies, each driving the bits of six remainders. The pop
  // comes late from the solver, so it only chooses between two decodes.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                   gated_clock;
    logic [LOAD_COPIES-1:0] load;
    logic [T-1:0][M-1:0]    remainders;
    sector_tag_t            tag;
    logic                   clean;

    for (genvar c = 0; c < LOAD_COPIES; c++) begin : g_load
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          load[c] <= 1'b0;
        end else begin
          load[c] <= write_next && (pop ? kept_slot == COUNT_BITS'(e + 1) : kept_slot == COUNT_BITS'(e));
        end
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(load[0] | shift),
      .test_enable(scan_en),
      .gated_clk(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      for (int u = 0; u < T; u++) begin
        remainders[u] <= load[u / UNITS_PER_COPY] ? write_remainders[u] : entry_remainders[e + 1][u];
      end
      tag <= load[LOAD_COPIES - 1] ? write_tag : entry_tag[e + 1];
    end

    // the newest entry may move down in the edge that completes it
    always_ff @(posedge clk) begin
      if (complete && newest == COUNT_BITS'(e)) begin
        clean <= write_clean;
      end else if (shift) begin
        clean <= entry_clean[e + 1];
      end
    end

    assign entry_remainders[e] = remainders;
    assign entry_tag[e] = tag;
    assign entry_clean[e] = clean;
  end

  // nothing lies above the last entry, so it takes the write data either way
  assign entry_remainders[QUEUE_DEPTH] = write_remainders;
  assign entry_tag[QUEUE_DEPTH] = write_tag;
  assign entry_clean[QUEUE_DEPTH] = 1'b0;

  assign head_remainders = entry_remainders[0];
  assign head_tag = entry_tag[0];
  assign head_clean = entry_clean[0];

  // stream_in reserves an entry at the first beat of every frame, so a write can never find the queue full
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && free_slot == COUNT_BITS'(QUEUE_DEPTH)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
