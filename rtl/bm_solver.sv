module bm_solver
  import bch_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                syn_valid,
  input  logic [T-1:0][M-1:0] syn_odd,
  input  logic                syn_clean,
  input  sector_tag_t         syn_tag,
  output logic                syn_ready,

  output logic                loc_valid,
  output logic [T:0][M-1:0]   loc_lambda,
  output logic [5:0]          loc_degree,
  output sector_tag_t         loc_tag,
  output logic                loc_skip,
  input  logic                loc_ready
);

  // An iteration takes 7 steps. Steps 0 to 4 take lambda in rows of six for the discrepancy and scale
  // it by gamma in place. Step 5 adds delta times the correction into lambda_13..24 and step 6 into
  // lambda_2..12, with gamma delta on its spare multiplier. The split fills both steps only at t = 24.
  localparam int LANES = 6;
  localparam int ROWS = T / LANES + 1;
  localparam int MULTIPLIERS = 2 * LANES;
  localparam int STEP_HIGH = ROWS;
  localparam int STEP_LOW = ROWS + 1;
  localparam int STEPS = ROWS + 2;
  localparam int HIGH_BASE = T + 1 - MULTIPLIERS;

  // S5..S25 wait in the unused top of the window, S27..S47 in the store
  localparam int RING_ITERATIONS = (T - 2) / 2;
  localparam int STORE_BASE = RING_ITERATIONS + 2;
  localparam int STORE_DEPTH = T - STORE_BASE;

  // row i marks the bits k for which alpha^(2k) has bit i set
  function automatic logic [M*M-1:0] square_rows();
    logic [M*M-1:0] rows;
    logic [M-1:0] power;
    for (int k = 0; k < M; k++) begin
      power = gf_pow(2 * k);
      for (int i = 0; i < M; i++) begin
        rows[i * M + k] = power[i];
      end
    end
    return rows;
  endfunction

  localparam logic [M*M-1:0] SQUARE = square_rows();

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DONE
  } state_t;

  state_t        state;
  logic [STEPS-1:0] step;
  logic [4:0]    iteration;
  logic [M-1:0]  gamma;
  logic [M-1:0]  delta;
  logic [5:0]    length;
  sector_tag_t   work_tag;

  logic [M-1:0]  lambda [T+1];
  logic [M-1:0]  correction [2:T];
  logic [M-1:0]  window [T+1];
  logic [M-1:0]  store [STORE_DEPTH];

  logic          hold_free;
  logic          skip_sector;
  logic          start;
  logic          pass;
  logic          finish;
  logic          hold_load;
  logic          row_phase;
  logic          high_step;
  logic          low_step;
  logic          update;
  logic          first_nonzero;

  logic [LANES-1:0][M-1:0]       lambda_row;
  logic [LANES-1:0][M-1:0]       window_row;
  logic [MULTIPLIERS-1:0][M-1:0] product;
  logic [M-1:0]                  partial;
  logic [M-1:0]                  square_in;
  logic [M-1:0]                  square_out;

  logic          window_clock;
  logic          store_clock;
  logic          hold_clock;

  // control
  assign hold_free = ~loc_valid | loc_ready;
  assign skip_sector = syn_clean | syn_tag.frame_err;
  assign syn_ready = (state == IDLE) & (hold_free | ~skip_sector);
  assign start = syn_valid & syn_ready & ~skip_sector;
  assign pass = syn_valid & syn_ready & skip_sector;
  assign finish = (state == DONE) & hold_free;
  assign hold_load = pass | finish;

  // one-hot step, zero outside a run
  assign row_phase = |step[ROWS-1:0];
  assign high_step = step[STEP_HIGH];
  assign low_step = step[STEP_LOW];

  assign update = (delta != '0) & (length <= 6'(iteration));
  assign first_nonzero = syn_odd[0] != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      iteration <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            step <= STEPS'(1);
            iteration <= 5'd1;
          end
        end
        RUN: begin
          step <= {step[STEPS-2:0], step[STEPS-1]};
          if (low_step) begin
            iteration <= iteration + 5'd1;
            if (iteration == 5'(T - 1)) begin
              state <= DONE;
              step <= '0;
            end
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // operands of the current row
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lambda_row[j] = '0;
      window_row[j] = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (r * LANES + j <= T && step[r]) begin
          lambda_row[j] = lambda_row[j] | lambda[r * LANES + j];
          window_row[j] = window_row[j] | window[r * LANES + j];
        end
      end
    end
  end

  // multipliers
  for (genvar p = 0; p < MULTIPLIERS; p++) begin : g_multiplier
    logic [M-1:0] row_operand_a;
    logic [M-1:0] low_operand;
    logic [M-1:0] operand_a;
    logic [M-1:0] operand_b;

    if (p < LANES) begin : g_window
      assign row_operand_a = window_row[p];
    end else begin : g_gamma_row
      assign row_operand_a = gamma & {M{row_phase}};
    end

    if (p == 0) begin : g_gamma
      assign low_operand = gamma;
    end else begin : g_correction
      assign low_operand = correction[p + 1];
    end

    assign operand_a = row_operand_a | (delta & {M{high_step | low_step}});
    assign operand_b = lambda_row[p % LANES] | (correction[HIGH_BASE + p] & {M{high_step}}) | (low_operand & {M{low_step}});

    gf_multiplier u_multiplier (
      .a(operand_a),
      .b(operand_b),
      .product(product[p])
    );
  end

  // discrepancy
  always_comb begin
    partial = '0;
    for (int j = 0; j < LANES; j++) begin
      partial = partial ^ product[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta <= '0;
    end else if (row_phase) begin
      delta <= step[0] ? partial : delta ^ partial;
    end
  end

  // gamma, length and tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gamma <= '0;
      length <= '0;
      work_tag <= '0;
    end else if (start) begin
      gamma <= first_nonzero ? syn_odd[0] : M'(1);
      length <= 6'(first_nonzero);
      work_tag <= syn_tag;
    end else if (low_step & update) begin
      gamma <= product[0];
      length <= {iteration, 1'b1} - length;
    end
  end

  // Lambda and the correction are kept modulo x^25. This is exact while L is at most 24, because the
  // degree of lambda never exceeds L. An update needs L <= r <= 23, so once L passes 24 it never changes
  // again, and the truncated coefficients only reach a locator that is uncorrectable anyway.

  // locator, each coefficient clocked only when written
  for (genvar k = 0; k <= T; k++) begin : g_lambda
    localparam int ROW = k / LANES;
    localparam bit IN_HIGH = k >= HIGH_BASE;
    localparam bit IN_LOW = k >= 2 && k < HIGH_BASE;
    localparam int HIGH_INDEX = IN_HIGH ? k - HIGH_BASE : 0;
    localparam int LOW_INDEX = IN_LOW ? k - 1 : 0;

    logic         enable;
    logic         gated_clock;
    logic [M-1:0] next;
    logic [M-1:0] initial_value;
    logic [M-1:0] coefficient;
    logic [M-1:0] scaled;
    logic [M-1:0] high_term;
    logic [M-1:0] low_term;

    if (k == 0) begin : g_one
      assign initial_value = M'(1);
    end else if (k == 1) begin : g_first
      assign initial_value = syn_odd[0];
    end else begin : g_zero
      assign initial_value = '0;
    end

    assign scaled = product[LANES + k % LANES];
    assign high_term = product[HIGH_INDEX];
    assign low_term = product[LOW_INDEX];

    assign enable = start | step[ROW] | (high_step & IN_HIGH) | (low_step & IN_LOW);

    always_comb begin
      if (start) begin
        next = initial_value;
      end else if (high_step) begin
        next = coefficient ^ high_term;
      end else if (low_step) begin
        next = coefficient ^ low_term;
      end else begin
        next = scaled;
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clock)
    );

    always_ff @(posedge gated_clock or negedge rst_n) begin
      if (!rst_n) begin
        coefficient <= '0;
      end else begin
        coefficient <= next;
      end
    end

    assign lambda[k] = coefficient;
  end

  // Correction polynomial, stored already multiplied by x. Lambda holds gamma times its old value by
  // the time the correction takes it, so gamma becomes gamma delta to keep both on one scale.
  for (genvar k = 2; k <= T; k++) begin : g_correction
    localparam bit IN_HIGH = k >= HIGH_BASE + 2;

    logic         enable;
    logic         gated_clock;
    logic [M-1:0] next;
    logic [M-1:0] kept;
    logic [M-1:0] coefficient;

    if (k >= 4) begin : g_shift
      assign kept = correction[k - 2];
    end else begin : g_empty
      assign kept = '0;
    end

    assign enable = start | (IN_HIGH ? high_step : low_step);

    always_comb begin
      if (start) begin
        next = M'(first_nonzero ? k == 2 : k == 3);
      end else if (update) begin
        next = lambda[k - 2];
      end else begin
        next = kept;
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      coefficient <= next;
    end

    assign correction[k] = coefficient;
  end

  // even syndromes by squaring
  assign square_in = start ? syn_odd[0] : window[iteration];

  for (genvar i = 0; i < M; i++) begin : g_square
    assign square_out[i] = ^(square_in & SQUARE[i * M +: M]);
  end

  // Syndrome window, window[k] = S(2r+1-k) in iteration r. It moves up two places per iteration and takes
  // S(2r+2) and S(2r+3) at the bottom. Places above 2r hold S5..S25 on their way round, harmlessly, because
  // the lambda coefficients there are zero while the length is at most 24.
  clock_gate u_window_gate (
    .clk(clk),
    .enable(start | low_step),
    .test_enable(scan_en),
    .gated_clk(window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (start) begin
      for (int k = 0; k <= T; k++) begin
        if (k == 0) begin
          window[k] <= syn_odd[1];
        end else if (k == 1) begin
          window[k] <= square_out;
        end else if (k == 2) begin
          window[k] <= syn_odd[0];
        end else if (k % 2 == 1 && k < T) begin
          window[k] <= syn_odd[(T + 3 - k) / 2];
        end else begin
          window[k] <= '0;
        end
      end
    end else begin
      for (int k = 2; k <= T; k++) begin
        window[k] <= window[k - 2];
      end
      window[1] <= square_out;
      window[0] <= (iteration <= 5'(RING_ITERATIONS)) ? window[T - 1] : store[0];
    end
  end

  // odd syndromes S27..S47
  clock_gate u_store_gate (
    .clk(clk),
    .enable(start | (low_step & (iteration > 5'(RING_ITERATIONS)))),
    .test_enable(scan_en),
    .gated_clk(store_clock)
  );

  always_ff @(posedge store_clock) begin
    if (start) begin
      for (int i = 0; i < STORE_DEPTH; i++) begin
        store[i] <= syn_odd[STORE_BASE + i];
      end
    end else begin
      for (int i = 0; i < STORE_DEPTH - 1; i++) begin
        store[i] <= store[i + 1];
      end
      store[STORE_DEPTH - 1] <= '0;
    end
  end

  // holding register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loc_valid <= 1'b0;
    end else begin
      loc_valid <= hold_load | (loc_valid & ~loc_ready);
    end
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock or negedge rst_n) begin
    if (!rst_n) begin
      loc_lambda <= '0;
      loc_degree <= '0;
      loc_tag <= '0;
      loc_skip <= 1'b0;
    end else begin
      for (int k = 0; k <= T; k++) begin
        loc_lambda[k] <= lambda[k];
      end
      loc_degree <= pass ? '0 : length;
      loc_tag <= pass ? syn_tag : work_tag;
      loc_skip <= pass;
    end
  end

endmodule
