module jinsha_bch
  import bch_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  input  logic [15:0]            fs_tdata,
  input  logic                   fs_tvalid,
  input  logic                   fs_tlast,
  output logic                   fs_tready,
  output logic                   fs_verdict_valid,
  output logic                   fs_verdict_dirty,

  output logic [31:0]            hs_tdata,
  output logic                   hs_tvalid,
  output logic                   hs_tlast,
  output logic [5:0]             hs_tuser,
  input  logic                   hs_tready,

  input  logic                   rp_req,
  input  logic                   rp_write,
  input  logic [5:0]             rp_addr,
  input  logic [31:0]            rp_wdata,
  output logic                   rp_ack,
  output logic [31:0]            rp_rdata,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                  core_rst_sync_n;
  logic                  reg_rst_sync_n;

  logic                  correct_en;
  logic                  count_en;

  logic                  beat_valid;
  logic [15:0]           beat_data;
  logic                  beat_first;
  logic                  beat_close;
  logic                  close_discard;
  sector_tag_t           beat_tag;
  logic                  wr_valid;
  logic [2:0]            wr_buffer;
  logic [8:0]            wr_halfword;
  logic [15:0]           wr_data;
  logic                  fragment_event;
  logic                  fragment_count_en;

  logic                  verdict_event;
  logic                  verdict_dirty;
  logic                  verdict_count_en;
  logic                  verdict_frame_err;
  logic                  syn_valid;
  logic [T-1:0][M-1:0]   syn_odd;
  logic                  syn_clean;
  sector_tag_t           syn_tag;
  logic                  syn_ready;
  logic                  queue_pop;

  logic                  loc_valid;
  logic [T:0][M-1:0]     loc_lambda;
  logic [5:0]            loc_degree;
  sector_tag_t           loc_tag;
  logic                  loc_skip;
  logic                  loc_ready;

  logic                  list_free;
  logic                  entry_valid;
  logic [GROUP_BITS-1:0] entry_group;
  logic [P-1:0]          entry_mask;
  logic                  done_valid;
  logic [4:0]            done_count;
  logic                  done_uncorrectable;
  sector_tag_t           done_tag;

  logic                  sector_valid;
  sector_tag_t           sector_tag;
  logic [4:0]            sector_count;
  logic                  sector_uncorrectable;
  logic                  sector_start;
  logic                  word_req;
  logic [31:0]           flip_mask;
  logic                  sector_end;

  logic                  rd_valid;
  logic [2:0]            rd_buffer;
  logic [7:0]            rd_word;
  logic [31:0]           rd_data;

  logic                  release_valid;
  logic [2:0]            release_buffer;
  logic                  sent_event;
  logic [4:0]            sent_count;
  logic                  sent_uncorrectable;
  logic                  sent_count_en;

  // resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_sync_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .raw_rst_n (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (reg_rst_sync_n)
  );

  // input stream and buffers
  stream_in u_stream_in (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .fs_tdata          (fs_tdata),
    .fs_tvalid         (fs_tvalid),
    .fs_tlast          (fs_tlast),
    .fs_tready         (fs_tready),
    .correct_en        (correct_en),
    .count_en          (count_en),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer),
    .queue_pop         (queue_pop),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_first        (beat_first),
    .beat_close        (beat_close),
    .close_discard     (close_discard),
    .beat_tag          (beat_tag),
    .wr_valid          (wr_valid),
    .wr_buffer         (wr_buffer),
    .wr_halfword       (wr_halfword),
    .wr_data           (wr_data),
    .fragment_event    (fragment_event),
    .fragment_count_en (fragment_count_en)
  );

  sector_buffers u_sector_buffers (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_buffer   (wr_buffer),
    .wr_halfword (wr_halfword),
    .wr_data     (wr_data),
    .rd_valid    (rd_valid),
    .rd_buffer   (rd_buffer),
    .rd_word     (rd_word),
    .rd_data     (rd_data)
  );

  // decoder
  syndrome_unit u_syndrome_unit (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_first        (beat_first),
    .beat_close        (beat_close),
    .close_discard     (close_discard),
    .beat_tag          (beat_tag),
    .fs_verdict_valid  (fs_verdict_valid),
    .fs_verdict_dirty  (fs_verdict_dirty),
    .verdict_event     (verdict_event),
    .verdict_dirty     (verdict_dirty),
    .verdict_count_en  (verdict_count_en),
    .verdict_frame_err (verdict_frame_err),
    .syn_valid         (syn_valid),
    .syn_odd           (syn_odd),
    .syn_clean         (syn_clean),
    .syn_tag           (syn_tag),
    .syn_ready         (syn_ready),
    .queue_pop         (queue_pop)
  );

  bm_solver u_bm_solver (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .syn_valid  (syn_valid),
    .syn_odd    (syn_odd),
    .syn_clean  (syn_clean),
    .syn_tag    (syn_tag),
    .syn_ready  (syn_ready),
    .loc_valid  (loc_valid),
    .loc_lambda (loc_lambda),
    .loc_degree (loc_degree),
    .loc_tag    (loc_tag),
    .loc_skip   (loc_skip),
    .loc_ready  (loc_ready)
  );

  chien_search u_chien_search (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .loc_valid          (loc_valid),
    .loc_ready          (loc_ready),
    .loc_lambda         (loc_lambda),
    .loc_degree         (loc_degree),
    .loc_tag            (loc_tag),
    .loc_skip           (loc_skip),
    .list_free          (list_free),
    .entry_valid        (entry_valid),
    .entry_group        (entry_group),
    .entry_mask         (entry_mask),
    .done_valid         (done_valid),
    .done_count         (done_count),
    .done_uncorrectable (done_uncorrectable),
    .done_tag           (done_tag)
  );

  error_list u_error_list (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .entry_valid          (entry_valid),
    .entry_group          (entry_group),
    .entry_mask           (entry_mask),
    .done_valid           (done_valid),
    .done_count           (done_count),
    .done_uncorrectable   (done_uncorrectable),
    .done_tag             (done_tag),
    .list_free            (list_free),
    .sector_valid         (sector_valid),
    .sector_tag           (sector_tag),
    .sector_count         (sector_count),
    .sector_uncorrectable (sector_uncorrectable),
    .sector_start         (sector_start),
    .word_req             (word_req),
    .flip_mask            (flip_mask),
    .sector_end           (sector_end)
  );

  // output stream
  stream_out u_stream_out (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .sector_valid         (sector_valid),
    .sector_tag           (sector_tag),
    .sector_count         (sector_count),
    .sector_uncorrectable (sector_uncorrectable),
    .sector_start         (sector_start),
    .word_req             (word_req),
    .flip_mask            (flip_mask),
    .sector_end           (sector_end),
    .rd_valid             (rd_valid),
    .rd_buffer            (rd_buffer),
    .rd_word              (rd_word),
    .rd_data              (rd_data),
    .hs_tdata             (hs_tdata),
    .hs_tvalid            (hs_tvalid),
    .hs_tlast             (hs_tlast),
    .hs_tuser             (hs_tuser),
    .hs_tready            (hs_tready),
    .release_valid        (release_valid),
    .release_buffer       (release_buffer),
    .sent_event           (sent_event),
    .sent_count           (sent_count),
    .sent_uncorrectable   (sent_uncorrectable),
    .sent_count_en        (sent_count_en)
  );

  // registers
  reg_port u_reg_port (
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_sync_n),
    .rp_req             (rp_req),
    .rp_write           (rp_write),
    .rp_addr            (rp_addr),
    .rp_wdata           (rp_wdata),
    .rp_ack             (rp_ack),
    .rp_rdata           (rp_rdata),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .correct_en         (correct_en),
    .count_en           (count_en),
    .verdict_event      (verdict_event),
    .verdict_dirty      (verdict_dirty),
    .verdict_count_en   (verdict_count_en),
    .verdict_frame_err  (verdict_frame_err),
    .fragment_event     (fragment_event),
    .fragment_count_en  (fragment_count_en),
    .sent_event         (sent_event),
    .sent_count         (sent_count),
    .sent_uncorrectable (sent_uncorrectable),
    .sent_count_en      (sent_count_en),
    .scan_en            (scan_en)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
