package bch_pkg;

  // code
  localparam int M = 14;
  localparam int T = 24;
  localparam int FIELD_ORDER = 16383;
  localparam logic [M:0] PRIM_POLY = 15'h4443;
  localparam int PARITY_BITS = 336;
  localparam int DATA_BITS = 8192;
  localparam int CODE_BITS = 8528;

  // stream framing
  localparam int BEAT_BITS = 16;
  localparam int FRAME_BEATS = 533;
  localparam int DATA_BEATS = 512;
  localparam int WORDS = 256;

  // search width, set from the first synthesis
  localparam int P = 8;
  localparam int SEARCH_CYCLES = (DATA_BITS + P - 1) / P;
  localparam int GROUP_BITS = $clog2(SEARCH_CYCLES);

  // buffers and queue
  localparam int BUFFERS = 8;
  localparam int QUEUE_DEPTH = 5;

  // register map
  localparam logic [5:0] ADDR_CTRL = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_SECTORS = 6'h02;
  localparam logic [5:0] ADDR_DIRTY = 6'h03;
  localparam logic [5:0] ADDR_ERROR_BITS = 6'h04;
  localparam logic [5:0] ADDR_UNCORRECTABLE = 6'h05;
  localparam logic [5:0] ADDR_FRAME_ERRORS = 6'h06;
  localparam logic [5:0] ADDR_ID = 6'h07;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
  localparam logic [31:0] ID_VALUE = {16'h4243, 8'(T), 8'(P)};

  // scan
  localparam int SCAN_CHAINS = 8;

  // sector token, carried with each sector from its first beat to its last output word
  typedef struct packed {
    logic [2:0] buffer;
    logic       frame_err;
    logic [9:0] halfwords;
    logic       correct_en;
    logic       count_en;
  } sector_tag_t;

  // GF(2^14) arithmetic for constant functions
  function automatic logic [M-1:0] gf_mul(input logic [M-1:0] a, input logic [M-1:0] b);
    logic [M-1:0] product;
    logic [M-1:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < M; i++) begin
      if (b[i]) product = product ^ shifted;
      shifted = shifted[M-1] ? ((shifted << 1) ^ PRIM_POLY[M-1:0]) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic logic [M-1:0] gf_pow(input int exponent);
    logic [M-1:0] result;
    logic [M-1:0] base;
    int e;
    e = exponent % FIELD_ORDER;
    if (e < 0) e = e + FIELD_ORDER;
    result = 14'd1;
    base = 14'd2;
    while (e > 0) begin
      if (e % 2 == 1) result = gf_mul(result, base);
      base = gf_mul(base, base);
      e = e / 2;
    end
    return result;
  endfunction

  // minimal polynomial of alpha^j over GF(2), bit k is the coefficient of x^k
  function automatic logic [M:0] gf_minpoly(input int j);
    logic [M-1:0] coef [M+1];
    logic [M-1:0] root;
    logic [M:0] result;
    for (int k = 0; k <= M; k++) coef[k] = '0;
    coef[0] = 14'd1;
    for (int c = 0; c < M; c++) begin
      root = gf_pow(j * (1 << c));
      for (int k = M; k > 0; k--) coef[k] = coef[k-1] ^ gf_mul(coef[k], root);
      coef[0] = gf_mul(coef[0], root);
    end
    for (int k = 0; k <= M; k++) result[k] = coef[k][0];
    return result;
  endfunction

  // sector buffer read, rd_valid to rd_data in cycles
  localparam int RD_LATENCY = 4;

endpackage
