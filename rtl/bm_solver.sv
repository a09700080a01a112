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

  // An iteration takes 8 steps. Steps 0 to 4 take lambda in rows of six for the discrepancy and scale
  // it by gamma in place. Step 5 decides the update while delta settles into the operand registers.
  // Step 6 adds delta times the correction into lambda_2..12, with gamma delta on its spare
  // multiplier, and step 7 into lambda_13..24. Every multiplier reads its own operand registers,
  // which are loaded one step ahead.
  localparam int LANES = 6;
  localparam int ROWS = T / LANES + 1;
  localparam int MULTIPLIERS = 2 * LANES;
  localparam int STEP_DECIDE = ROWS;
  localparam int STEP_LOW = ROWS + 1;
  localparam int STEP_HIGH = ROWS + 2;
  localparam int STEPS = ROWS + 3;
  localparam int HIGH_BASE = T + 1 - MULTIPLIERS;

  // S5..S25 wait in the unused top of the window, S27..S47 in the store
  localparam int RING_ITERATIONS = (T - 2) / 2;
  localparam int STORE_BASE = RING_ITERATIONS + 2;
  localparam int STORE_DEPTH = T - STORE_BASE;

  // copies of the correction selects, each for a group of coefficients
  localparam int CORRECTION_GROUPS = 4;
  localparam int CORRECTION_GROUP_SIZE = (T - 1 + CORRECTION_GROUPS - 1) / CORRECTION_GROUPS;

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

  // control state, one-hot
  logic                idle;
  logic                init;
  logic                prime;
  logic [STEPS-1:0]    step;
  logic                done;
  logic                idle_next;
  logic                init_next;
  logic                prime_next;
  logic [STEPS-1:0]    step_next;
  logic                done_next;

  logic [4:0]          iteration;
  logic [T-1:0]        position;
  logic                last_iteration;
  logic                ring;
  logic [M-1:0]        gamma;
  logic [M-1:0]        delta;
  logic [5:0]          length;
  logic                decision;
  logic                update;
  logic                first_nonzero;
  sector_tag_t         work_tag;

  logic [M-1:0]        lambda [T+1];
  logic [M-1:0]        correction [2:T];
  logic [T:0][M-1:0]   window;
  logic [STORE_DEPTH-1:0][M-1:0] store;
  logic [M-1:0]        square_source;
  logic [M-1:0]        square_window;
  logic [M-1:0]        square_out;

  logic                hold_free;
  logic                skip_sector;
  logic                take;
  logic                start;
  logic                pass;
  logic                finish;
  logic                hold_load;

  logic [MULTIPLIERS-1:0][M-1:0] operand_a;
  logic [MULTIPLIERS-1:0][M-1:0] operand_b;
  logic [MULTIPLIERS-1:0][M-1:0] product;
  logic [M-1:0]                  partial;

  // Select copies. Each drives one group of operand, coefficient or window registers, so that no
  // flip-flop drives hundreds of select pins. Each copy sits in its own process marked keep, as
  // synthesis would merge them otherwise.
  logic [LANES-1:0][ROWS-1:0]   load_row;
  logic [LANES-1:0]             load_low;
  logic [LANES-1:0]             load_high;
  logic [ROWS-1:0]              scale_row;
  logic [ROWS-1:0]              correct_low;
  logic [ROWS-1:0]              correct_high;
  logic [CORRECTION_GROUPS-1:0] capture;
  logic [CORRECTION_GROUPS-1:0] shift;
  logic [ROWS+1:0]              loading;

  logic          window_clock;
  logic          even_clock;
  logic          store_clock;
  logic          square_clock;
  logic          hold_clock;

  // handshakes
  assign hold_free = ~loc_valid | loc_ready;
  assign skip_sector = syn_clean | syn_tag.frame_err;
  assign syn_ready = idle & (hold_free | ~skip_sector);
  assign take = syn_valid & syn_ready;
  assign start = take & ~skip_sector;
  assign pass = take & skip_sector;
  assign finish = done & hold_free;
  assign hold_load = pass | finish;

  // control
  // The last iteration is read from the one-hot position register rather than decoded from the
  // iteration count, so the step chain's next state starts at a flip-flop.
  assign last_iteration = position[T-1];

  always_comb begin
    idle_next = (idle & ~start) | finish;
    init_next = start;
    prime_next = init;
    step_next = {step[STEPS-2:0], prime | (step[STEP_HIGH] & ~last_iteration)};
    done_next = (step[STEP_HIGH] & last_iteration) | (done & ~hold_free);
  end

  // kept apart from the select copies, which share its next state
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
      init <= 1'b0;
      prime <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      idle <= idle_next;
      init <= init_next;
      prime <= prime_next;
      step <= step_next;
      done <= done_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iteration <= '0;
    end else if (init) begin
      iteration <= 5'd1;
    end else if (step[STEP_HIGH]) begin
      iteration <= iteration + 5'd1;
    end
  end

  // One-hot copy of the iteration count, position[r] set in iteration r. It selects the square's
  // source in the window with one AND-OR level, where the binary count drove a five-level select
  // tree through fan-out buffers, and it gives last_iteration.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= T'(1);
    end else if (init) begin
      position <= T'(2);
    end else if (step[STEP_HIGH]) begin
      position <= {position[T-2:0], 1'b0};
    end
  end

  // select copies
  for (genvar j = 0; j < LANES; j++) begin : g_lane_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_row[j] <= '0;
        load_low[j] <= 1'b0;
        load_high[j] <= 1'b0;
      end else begin
        load_row[j] <= {step_next[ROWS-2:0], step_next[STEP_HIGH] | prime_next};
        load_low[j] <= step_next[STEP_DECIDE];
        load_high[j] <= step_next[STEP_LOW];
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scale_row[r] <= 1'b0;
        correct_low[r] <= 1'b0;
        correct_high[r] <= 1'b0;
      end else begin
        scale_row[r] <= step_next[r];
        correct_low[r] <= step_next[STEP_LOW];
        correct_high[r] <= step_next[STEP_HIGH];
      end
    end
  end

  for (genvar g = 0; g < ROWS + 2; g++) begin : g_window_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loading[g] <= 1'b1;
      end else begin
        loading[g] <= idle_next;
      end
    end
  end

  // The update decision (delta nonzero and 2L <= 2r) is taken in the decide step and held for the
  // low step, in which every correction coefficient is written.
  assign decision = (delta != '0) & (length <= {1'b0, iteration});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
    end else begin
      update <= step[STEP_DECIDE] & decision;
    end
  end

  for (genvar g = 0; g < CORRECTION_GROUPS; g++) begin : g_correction_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[g] <= 1'b0;
        shift[g] <= 1'b0;
      end else begin
        capture[g] <= step[STEP_DECIDE] & decision;
        shift[g] <= step[STEP_DECIDE] & ~decision;
      end
    end
  end

  // operand registers, loaded one step ahead
  for (genvar p = 0; p < MULTIPLIERS; p++) begin : g_multiplier
    localparam int LANE = p % LANES;

    logic [M-1:0] next_a;
    logic [M-1:0] next_b;
    logic [M-1:0] low_operand;

    if (p == 0) begin : g_gamma
      assign low_operand = gamma;
    end else begin : g_correction
      assign low_operand = correction[p + 1];
    end

    always_comb begin
      next_a = delta & {M{load_low[LANE] | load_high[LANE]}};
      next_b = (low_operand & {M{load_low[LANE]}}) | (correction[HIGH_BASE + p] & {M{load_high[LANE]}});
      for (int r = 0; r < ROWS; r++) begin
        if (r * LANES + LANE <= T) begin
          if (p < LANES) begin
            next_a = next_a | (window[r * LANES + LANE] & {M{load_row[LANE][r]}});
          end else begin
            next_a = next_a | (gamma & {M{load_row[LANE][r]}});
          end
          next_b = next_b | (lambda[r * LANES + LANE] & {M{load_row[LANE][r]}});
        end
      end
    end

    // no reset, as every select is low after reset and the registers clear at the first edge
    always_ff @(posedge clk) begin
      operand_a[p] <= next_a;
      operand_b[p] <= next_b;
    end

    gf_multiplier u_multiplier (
      .a(operand_a[p]),
      .b(operand_b[p]),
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
    end else if (|step[ROWS-1:0]) begin
      delta <= partial ^ (delta & {M{~step[0]}});
    end
  end

  // gamma, length and tag
  assign first_nonzero = window[2] != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gamma <= '0;
      length <= '0;
    end else if (init) begin
      gamma <= first_nonzero ? window[2] : M'(1);
      length <= 6'(first_nonzero);
    end else if (update) begin
      gamma <= product[0];
      length <= {iteration, 1'b1} - length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_tag <= '0;
    end else if (start) begin
      work_tag <= syn_tag;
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
    localparam int CORRECTING = IN_HIGH ? k - HIGH_BASE : (IN_LOW ? k - 1 : 0);

    logic         correct;
    logic         enable;
    logic         gated_clock;
    logic [M-1:0] next;
    logic [M-1:0] initial_value;
    logic [M-1:0] coefficient;

    if (k == 0) begin : g_one
      assign initial_value = M'(1);
    end else if (k == 1) begin : g_first
      assign initial_value = window[2];
    end else begin : g_zero
      assign initial_value = '0;
    end

    if (IN_HIGH) begin : g_high
      assign correct = correct_high[ROW];
    end else if (IN_LOW) begin : g_low
      assign correct = correct_low[ROW];
    end else begin : g_fixed
      assign correct = 1'b0;
    end

    // the selects are exclusive, and all are low in the init step, where only lambda_0 and lambda_1 are not zero
    assign next = (product[LANES + k % LANES] & {M{scale_row[ROW]}})
                | ((coefficient ^ product[CORRECTING]) & {M{correct}})
                | (initial_value & {M{init}});
    assign enable = init | scale_row[ROW] | correct;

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
  // the time the correction takes it, so gamma becomes gamma delta to keep both on one scale. Every
  // coefficient is written in the low step, when the operands of both correction steps have been read
  // and lambda_0..22 still hold their scaled values.
  for (genvar k = 2; k <= T; k++) begin : g_correction
    localparam int GROUP = (k - 2) / CORRECTION_GROUP_SIZE;

    logic         enable;
    logic         gated_clock;
    logic [M-1:0] next;
    logic [M-1:0] kept;
    logic [M-1:0] initial_value;
    logic [M-1:0] coefficient;

    if (k >= 4) begin : g_shift
      assign kept = correction[k - 2];
    end else begin : g_empty
      assign kept = '0;
    end

    if (k == 2) begin : g_first
      assign initial_value = M'(first_nonzero);
    end else if (k == 3) begin : g_second
      assign initial_value = M'(!first_nonzero);
    end else begin : g_zero
      assign initial_value = '0;
    end

    assign next = (lambda[k - 2] & {M{capture[GROUP]}})
                | (kept & {M{shift[GROUP]}})
                | (initial_value & {M{init}});
    assign enable = init | capture[GROUP] | shift[GROUP];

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

  // Even syndromes by squaring. The source S(r+1) is taken into its own register in the decide step,
  // and S1 at the take, so the square is written into window[1] with no select in front.
  for (genvar i = 0; i < M; i++) begin : g_square
    assign square_out[i] = ^(square_source & SQUARE[i * M +: M]);
  end

  clock_gate u_square_gate (
    .clk(clk),
    .enable(start | step[STEP_DECIDE]),
    .test_enable(scan_en),
    .gated_clk(square_clock)
  );

  always_comb begin
    square_window = '0;
    for (int r = 0; r < T; r++) begin
      square_window |= window[r] & {M{position[r]}};
    end
  end

  always_ff @(posedge square_clock) begin
    square_source <= loading[ROWS + 1] ? syn_odd[0] : square_window;
  end

  // Syndrome window, window[k] = S(2r+1-k) in iteration r. It moves up two places per iteration and takes
  // S(2r+2) and S(2r+3) at the bottom. Places above 2r hold S5..S25 on their way round, harmlessly, because
  // the lambda coefficients there are zero while the length is at most 24. The window is loaded at the
  // take straight from the syndrome maps, and window[1] gets S2 in the init step.
  assign ring = iteration <= 5'(RING_ITERATIONS);

  clock_gate u_window_gate (
    .clk(clk),
    .enable(start | step[STEP_LOW]),
    .test_enable(scan_en),
    .gated_clk(window_clock)
  );

  clock_gate u_even_gate (
    .clk(clk),
    .enable(init | step[STEP_LOW]),
    .test_enable(scan_en),
    .gated_clk(even_clock)
  );

  for (genvar k = 0; k <= T; k++) begin : g_window
    localparam int GROUP = k / LANES;

    if (k == 1) begin : g_even
      always_ff @(posedge even_clock) begin
        window[k] <= square_out;
      end
    end else if (k == 0) begin : g_bottom
      always_ff @(posedge window_clock) begin
        window[k] <= loading[GROUP] ? syn_odd[1] : (ring ? window[T - 1] : store[0]);
      end
    end else if (k == 2) begin : g_first
      always_ff @(posedge window_clock) begin
        window[k] <= loading[GROUP] ? syn_odd[0] : window[k - 2];
      end
    end else if (k % 2 == 1 && k < T) begin : g_ring
      always_ff @(posedge window_clock) begin
        window[k] <= loading[GROUP] ? syn_odd[(T + 3 - k) / 2] : window[k - 2];
      end
    end else begin : g_empty
      always_ff @(posedge window_clock) begin
        window[k] <= window[k - 2] & {M{~loading[GROUP]}};
      end
    end
  end

  // odd syndromes S27..S47
  clock_gate u_store_gate (
    .clk(clk),
    .enable(start | (step[STEP_LOW] & ~ring)),
    .test_enable(scan_en),
    .gated_clk(store_clock)
  );

  always_ff @(posedge store_clock) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (i < STORE_DEPTH - 1) begin
        store[i] <= loading[ROWS + i / LANES] ? syn_odd[STORE_BASE + i] : store[i + 1];
      end else begin
        store[i] <= syn_odd[STORE_BASE + i] & {M{loading[ROWS + i / LANES]}};
      end
    end
  end

  // The holding register loads from idle only for a token, so idle selects the token's fields and
  // the late loc_ready reaches nothing but the clock gate and loc_valid.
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
      loc_degree <= idle ? '0 : length;
      loc_tag <= idle ? syn_tag : work_tag;
      loc_skip <= idle;
    end
  end

endmodule
