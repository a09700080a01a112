module stream_out
  import bch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sector_valid,
  input  sector_tag_t sector_tag,
  input  logic [4:0]  sector_count,
  input  logic        sector_uncorrectable,
  output logic        sector_start,
  output logic        word_req,
  input  logic [31:0] flip_mask,
  output logic        sector_end,

  output logic        rd_valid,
  output logic [2:0]  rd_buffer,
  output logic [7:0]  rd_word,
  input  logic [31:0] rd_data,

  output logic [31:0] hs_tdata,
  output logic        hs_tvalid,
  output logic        hs_tlast,
  output logic [5:0]  hs_tuser,
  input  logic        hs_tready,

  output logic        release_valid,
  output logic [2:0]  release_buffer,
  output logic        sent_event,
  output logic [4:0]  sent_count,
  output logic        sent_uncorrectable,
  output logic        sent_count_en
);

  // a slot is reused RD_LATENCY + 3 edges after its read is issued
  localparam int FIFO_BITS = $clog2(RD_LATENCY + 3);
  localparam int FIFO_DEPTH = 1 << FIFO_BITS;

  logic                             active;
  logic [2:0]                       buffer;
  logic [9:0]                       halfwords;
  logic                             flip_enable;
  logic                             count_en;
  logic [5:0]                       status;
  logic [8:0]                       issue_index;
  logic [FIFO_BITS:0]               outstanding;
  logic [RD_LATENCY:1]              pipe_valid;
  logic [RD_LATENCY:1][1:0]         pipe_keep;
  logic [1:0]                       rd_keep;
  logic [FIFO_DEPTH-1:0][31:0]      fifo;
  logic [FIFO_BITS:0]               write_pointer;
  logic [FIFO_BITS:0]               read_pointer;
  logic [7:0]                       pop_index;
  logic                             skid_valid;
  logic [31:0]                      skid_data;
  logic                             skid_last;

  logic                             start;
  logic                             issue;
  logic [1:0]                       keep;
  logic                             arrive;
  logic [31:0]                      corrected;
  logic                             nonempty;
  logic                             pop;
  logic [31:0]                      head_data;
  logic                             head_last;
  logic                             load;
  logic                             take_last;
  logic                             skid_clock;
  logic                             host_clock;

  // sector start, after the error list has dropped the previous head
  assign start = ~active & sector_valid & ~sector_end;

  // read issue with credit for every fifo slot
  assign issue = active & ~issue_index[8] & (outstanding < (FIFO_BITS + 1)'(FIFO_DEPTH));

  // half-words beyond a short frame are sent as 0
  assign keep[0] = {1'b0, issue_index[7:0], 1'b0} < halfwords;
  assign keep[1] = {1'b0, issue_index[7:0], 1'b1} < halfwords;

  // returning word
  assign arrive = pipe_valid[RD_LATENCY];
  assign corrected = (rd_data ^ (flip_mask & {32{flip_enable}})) & {{16{pipe_keep[RD_LATENCY][1]}}, {16{pipe_keep[RD_LATENCY][0]}}};

  // fifo head moves on while the skid register is empty, whatever hs_tready does
  assign nonempty = write_pointer != read_pointer;
  assign pop = nonempty & ~skid_valid;
  assign head_data = fifo[read_pointer[FIFO_BITS-1:0]];
  assign head_last = pop_index == 8'hff;

  assign load = ~hs_tvalid | hs_tready;
  assign take_last = hs_tvalid & hs_tready & hs_tlast;

  // sector control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      sector_start <= 1'b0;
      sector_end <= 1'b0;
      buffer <= '0;
      halfwords <= '0;
      flip_enable <= 1'b0;
      count_en <= 1'b0;
      status <= '0;
      release_valid <= 1'b0;
      sent_event <= 1'b0;
    end else begin
      sector_start <= start;
      sector_end <= take_last;
      release_valid <= take_last;
      sent_event <= take_last;
      if (start) begin
        active <= 1'b1;
        buffer <= sector_tag.buffer;
        halfwords <= sector_tag.halfwords;
        flip_enable <= sector_tag.correct_en & ~sector_uncorrectable;
        count_en <= sector_tag.count_en;
        status <= {sector_uncorrectable, sector_count};
      end else if (take_last) begin
        active <= 1'b0;
      end
    end
  end

  assign release_buffer = buffer;
  assign sent_count = status[4:0];
  assign sent_uncorrectable = status[5];
  assign sent_count_en = count_en;

  // read requests and the error list lookup, aligned with rd_data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_index <= '0;
      outstanding <= '0;
      rd_valid <= 1'b0;
      rd_word <= '0;
      rd_keep <= '0;
      pipe_valid <= '0;
      pipe_keep <= '0;
    end else begin
      rd_valid <= issue;
      outstanding <= outstanding + (FIFO_BITS + 1)'(issue) - (FIFO_BITS + 1)'(pop);
      if (start) begin
        issue_index <= '0;
      end else if (issue) begin
        issue_index <= issue_index + 9'd1;
      end
      if (issue) begin
        rd_word <= issue_index[7:0];
        rd_keep <= keep;
      end
      pipe_valid <= {pipe_valid[RD_LATENCY-1:1], rd_valid};
      pipe_keep <= {pipe_keep[RD_LATENCY-1:1], rd_keep};
    end
  end

  assign rd_buffer = buffer;
  assign word_req = pipe_valid[RD_LATENCY-1];

  // return fifo, one clock gate for each entry
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic [31:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(arrive & (write_pointer[FIFO_BITS-1:0] == FIFO_BITS'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= corrected;
    end

    assign fifo[e] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      pop_index <= '0;
    end else begin
      if (arrive) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        pop_index <= pop_index + 8'd1;
      end
    end
  end

  // skid buffer
  // hs_tready only chooses between the output and skid registers, so it drives flip-flops alone.
  // The skid word follows the fifo head whenever the skid register is empty, which keeps its
  // 33 flip-flops off hs_tready.
  clock_gate u_skid_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_last <= 1'b0;
    end else begin
      skid_data <= head_data;
      skid_last <= head_last;
    end
  end

  // Without a word offered, in the skid register or at the fifo head, the output registers hold
  // their zeros. The gate leaves hs_tready out of its enable, so that the port still reaches
  // flip-flops alone.
  clock_gate u_host_gate (
    .clk(clk),
    .enable(hs_tvalid | skid_valid | pop),
    .test_enable(scan_en),
    .gated_clk(host_clock)
  );

  always_ff @(posedge host_clock or negedge rst_n) begin
    if (!rst_n) begin
      hs_tvalid <= 1'b0;
      hs_tdata <= '0;
      hs_tlast <= 1'b0;
      hs_tuser <= '0;
      skid_valid <= 1'b0;
    end else if (load) begin
      skid_valid <= 1'b0;
      if (skid_valid) begin
        hs_tvalid <= 1'b1;
        hs_tdata <= skid_data;
        hs_tlast <= skid_last;
        hs_tuser <= status;
      end else if (pop) begin
        hs_tvalid <= 1'b1;
        hs_tdata <= head_data;
        hs_tlast <= head_last;
        hs_tuser <= status;
      end else begin
        hs_tvalid <= 1'b0;
        hs_tdata <= '0;
        hs_tlast <= 1'b0;
        hs_tuser <= '0;
      end
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

endmodule
