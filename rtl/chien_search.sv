module chien_search
  import bch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   loc_valid,
  output logic                   loc_ready,
  input  logic [T:0][M-1:0]      loc_lambda,
  input  logic [5:0]             loc_degree,
  input  sector_tag_t            loc_tag,
  input  logic                   loc_skip,

  input  logic                   list_free,

  output logic                   entry_valid,
  output logic [GROUP_BITS-1:0]  entry_group,
  output logic [P-1:0]           entry_mask,

  output logic                   done_valid,
  output logic [4:0]             done_count,
  output logic                   done_uncorrectable,
  output sector_tag_t            done_tag
);

  localparam int FIRST_POSITION = CODE_BITS - 1;
  localparam int LAST_GROUP = SEARCH_CYCLES - 1;
  localparam int LAST_VALID = DATA_BITS - LAST_GROUP * P;
  localparam int POP_BITS = $clog2(P + 1);
  localparam int PARTS = 3;
  localparam int PART_SIZE = (T + PARTS - 1) / PARTS;

  // Register j holds lambda_j alpha^(gPj) in search cycle g, so it loads lambda_j without a
  // preload multiply. Position 8527 - gP - p then uses the constant alpha^((p - 8527) j).
  // Index P holds the step alpha^(Pj).
  function automatic logic [(P+1)*M-1:0] search_constants(input int j);
    logic [(P+1)*M-1:0] result;
    for (int p = 0; p < P; p++) begin
      result[p*M +: M] = gf_pow((p - FIRST_POSITION) * j);
    end
    result[P*M +: M] = gf_pow(P * j);
    return result;
  endfunction

  logic                     accept;
  logic                     load;
  logic                     busy;
  logic                     searching;
  logic [GROUP_BITS-1:0]    search_group;
  logic [M-1:0]             constant_term;
  logic [T:1][M-1:0]        term;
  logic [T:1][P:0][M-1:0]   product;

  logic [5:0]               degree;
  sector_tag_t              tag;
  logic                     held_clock;
  logic [PARTS-1:0]         live;
  logic [PARTS-1:0]         live_next;
  logic [PARTS-1:0]         term_clock;
  logic [PARTS-1:0]         sum_clock;

  logic [PARTS-1:0][P-1:0][M-1:0] partial;
  logic [PARTS-1:0][P-1:0][M-1:0] partial_sum;
  logic                     sum_valid;
  logic                     sum_last;
  logic [GROUP_BITS-1:0]    sum_group;

  logic [P-1:0]             found;
  logic [P-1:0]             root;
  logic                     root_last;
  logic [GROUP_BITS-1:0]    root_group;
  logic [POP_BITS-1:0]      root_pop;
  logic [4:0]               entry_count;
  logic                     entry_room;
  logic [5:0]               data_roots;
  logic                     roots_last;

  logic [5:0]               parity_roots;
  logic                     correctable;

  // locator handover
  assign loc_ready = !busy && list_free;
  assign accept = loc_valid && loc_ready;

  // a locator waits, so the registers of the search follow it
  assign load = !busy && loc_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      searching <= 1'b0;
      search_group <= '0;
    end else begin
      if (accept && !loc_skip) begin
        busy <= 1'b1;
      end else if (roots_last) begin
        busy <= 1'b0;
      end

      if (accept && !loc_skip) begin
        searching <= 1'b1;
      end else if (searching) begin
        searching <= search_group != GROUP_BITS'(LAST_GROUP);
      end
      search_group <= searching ? search_group + 1'b1 : '0;
    end
  end

  // Like the term registers, these follow the holding register while a locator waits, so that
  // only a few flip-flops wait for the late accept.
  clock_gate u_held_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(held_clock)
  );

  always_ff @(posedge held_clock) begin
    constant_term <= loc_lambda[0];
    degree <= loc_degree;
    tag <= loc_tag;
  end

  // A part whose eight coefficients are all zero stays zero through the search, so its term
  // registers and its partial sums are not clocked. The flags are taken with the terms.
  for (genvar k = 0; k < PARTS; k++) begin : part_live
    logic [PART_SIZE-1:0] nonzero;

    for (genvar i = 0; i < PART_SIZE; i++) begin : coefficient
      if (k * PART_SIZE + i < T) begin : used
        assign nonzero[i] = |loc_lambda[k * PART_SIZE + i + 1];
      end else begin : unused
        assign nonzero[i] = 1'b0;
      end
    end

    assign live_next[k] = |nonzero;

    clock_gate u_term_gate (
      .clk(clk),
      .enable(load | (searching & live[k])),
      .test_enable(scan_en),
      .gated_clk(term_clock[k])
    );

    // the first search cycle clears the sums of a part that is not live
    clock_gate u_sum_gate (
      .clk(clk),
      .enable(searching & (live[k] | search_group == '0)),
      .test_enable(scan_en),
      .gated_clk(sum_clock[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end else if (load) begin
      live <= live_next;
    end
  end

  // term registers, loaded while a locator waits
  for (genvar j = 1; j <= T; j++) begin : coefficient
    localparam logic [(P+1)*M-1:0] CONSTANTS = search_constants(j);

    gf_const_mul #(
      .COUNT(P + 1),
      .CONSTANTS(CONSTANTS)
    ) u_products (
      .operand(term[j]),
      .product(product[j])
    );

    logic [M-1:0] value;

    always_ff @(posedge term_clock[(j - 1) / PART_SIZE]) begin
      value <= searching ? product[j][P] : loc_lambda[j];
    end

    assign term[j] = value;
  end

  // The sum of the 24 products of a position is registered in three parts, since a single tree
  // gathers from every multiplier block and is too deep for one cycle.
  for (genvar k = 0; k < PARTS; k++) begin : part
    for (genvar p = 0; p < P; p++) begin : position
      logic [PART_SIZE-1:0][M-1:0] addend;
      logic [M-1:0] total;

      for (genvar i = 0; i < PART_SIZE; i++) begin : coefficient
        if (k * PART_SIZE + i < T) begin : used
          assign addend[i] = product[k * PART_SIZE + i + 1][p];
        end else begin : unused
          assign addend[i] = '0;
        end
      end

      always_comb begin
        total = '0;
        for (int i = 0; i < PART_SIZE; i++) begin
          total = total ^ addend[i];
        end
      end

      assign partial[k][p] = total;
    end
  end

  for (genvar k = 0; k < PARTS; k++) begin : part_sum
    logic [P-1:0][M-1:0] sum;

    always_ff @(posedge sum_clock[k]) begin
      sum <= partial[k];
    end

    assign partial_sum[k] = sum;
  end

  always_ff @(posedge clk) begin
    sum_group <= search_group;
    root_group <= sum_group;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      root <= '0;
      root_last <= 1'b0;
    end else begin
      sum_valid <= searching;
      sum_last <= searching && search_group == GROUP_BITS'(LAST_GROUP);
      root <= found;
      root_last <= sum_last;
    end
  end

  // zero detectors
  // Positions below 336 in the last group belong to the parity evaluator.
  for (genvar p = 0; p < P; p++) begin : detector
    logic [PARTS-1:0][M-1:0] addend;
    logic [M-1:0] total;

    for (genvar k = 0; k < PARTS; k++) begin : part
      assign addend[k] = partial_sum[k][p];
    end

    always_comb begin
      total = constant_term;
      for (int k = 0; k < PARTS; k++) begin
        total = total ^ addend[k];
      end
    end

    assign found[p] = sum_valid && total == '0 && (p < LAST_VALID || !sum_last);
  end

  always_comb begin
    root_pop = '0;
    for (int p = 0; p < P; p++) begin
      root_pop = root_pop + POP_BITS'(root[p]);
    end
  end

  assign entry_room = entry_count != 5'(T);

  // A slot holds 24 entries. Roots beyond them also make the count differ from L.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_count <= '0;
      data_roots <= '0;
      roots_last <= 1'b0;
    end else begin
      entry_valid <= (|root) && entry_room;
      roots_last <= root_last;
      if (!busy) begin
        entry_count <= '0;
        data_roots <= '0;
      end else begin
        if ((|root) && entry_room) begin
          entry_count <= entry_count + 1'b1;
        end
        data_roots <= data_roots + 6'(root_pop);
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_group <= root_group;
    entry_mask <= root;
  end

  // parity positions
  chien_parity #(
    .PARTS(PARTS)
  ) u_parity (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(accept && !loc_skip),
    .lambda(loc_lambda[T:1]),
    .constant_term(constant_term),
    .live(live),
    .root_count(parity_roots)
  );

  // Only the zero locator has more than 24 roots. It saturates the parity count, so the
  // data count may wrap without making the sector correctable.
  assign correctable = !tag.frame_err && degree <= 6'(T) && 7'(data_roots) + 7'(parity_roots) == 7'(degree);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_count <= '0;
      done_uncorrectable <= 1'b0;
    end else begin
      done_valid <= roots_last || (accept && loc_skip);
      if (accept && loc_skip) begin
        done_count <= '0;
        done_uncorrectable <= loc_tag.frame_err;
      end else if (roots_last) begin
        done_count <= correctable ? data_roots[4:0] : '0;
        done_uncorrectable <= !correctable;
      end
    end
  end

  // The next locator is accepted in the done cycle at the earliest, so the held tag is valid.
  assign done_tag = tag;

endmodule
