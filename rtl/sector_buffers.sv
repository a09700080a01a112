module sector_buffers
  import bch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_valid,
  input  logic [2:0]  wr_buffer,
  input  logic [8:0]  wr_halfword,
  input  logic [15:0] wr_data,

  input  logic        rd_valid,
  input  logic [2:0]  rd_buffer,
  input  logic [7:0]  rd_word,
  output logic [31:0] rd_data
);

  localparam int CHANNELS = 2;
  localparam int CHANNEL_BUFFERS = BUFFERS / CHANNELS;

  logic [BUFFERS-1:0] write_select;
  logic [BUFFERS-1:0] read_select;
  logic [BUFFERS-1:0] read_done_next;
  logic [BUFFERS-1:0] read_done;
  logic [BUFFERS-1:0] read_hold;
  logic               merge_valid;
  logic               merge_clock;
  logic [31:0]        read_bus [BUFFERS];
  logic [31:0]        read_merge;

  // one-hot buffer decode
  always_comb begin
    for (int i = 0; i < BUFFERS; i++) begin
      write_select[i] = wr_valid & (wr_buffer == 3'(i));
      read_select[i] = rd_valid & (rd_buffer == 3'(i));
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : channel

    logic [7:0]                 mouth_write_addr;
    logic [15:0]                mouth_write_data;
    logic                       mouth_write_upper;
    logic [7:0]                 mouth_read_addr;
    logic [CHANNEL_BUFFERS-1:0] mouth_write_enable;
    logic [CHANNEL_BUFFERS-1:0] mouth_read_enable;

    // channel mouth registers
    // Every SRAM input of the channel is driven from here, so that the channel wire gives the
    // macro pins their hold time. Keep these at the mouth, never beside the SRAMs.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mouth_write_addr <= '0;
        mouth_write_data <= '0;
        mouth_write_upper <= 1'b0;
        mouth_read_addr <= '0;
        mouth_write_enable <= '0;
        mouth_read_enable <= '0;
      end else begin
        mouth_write_enable <= write_select[c*CHANNEL_BUFFERS +: CHANNEL_BUFFERS];
        mouth_read_enable <= read_select[c*CHANNEL_BUFFERS +: CHANNEL_BUFFERS];
        if (|write_select[c*CHANNEL_BUFFERS +: CHANNEL_BUFFERS]) begin
          mouth_write_addr <= wr_halfword[8:1];
          mouth_write_data <= wr_data;
          mouth_write_upper <= wr_halfword[0];
        end
        if (|read_select[c*CHANNEL_BUFFERS +: CHANNEL_BUFFERS]) begin
          mouth_read_addr <= rd_word;
        end
      end
    end

    for (genvar s = 0; s < CHANNEL_BUFFERS; s++) begin : bank

      logic [31:0] dout;
      logic [31:0] read_data;
      logic        read_clock;

      sram_256x32 u_sram (
        .clk          (clk),
        .enable       (mouth_write_enable[s] | mouth_read_enable[s]),
        .write_enable (mouth_write_enable[s]),
        .read_enable  (mouth_read_enable[s]),
        .addr         (mouth_write_enable[s] ? mouth_write_addr : mouth_read_addr),
        .write_data   ({mouth_write_data, mouth_write_data}),
        .write_mask   ({{16{mouth_write_upper}}, {16{~mouth_write_upper}}}),
        .read_data    (dout)
      );

      // read register beside the macro
      // It is clocked through a gate in the one cycle in which the macro output is valid, so that
      // the late read data meets no enable multiplexer. read_hold then selects that word.
      clock_gate u_read_gate (
        .clk(clk),
        .enable(read_done[c*CHANNEL_BUFFERS + s]),
        .test_enable(scan_en),
        .gated_clk(read_clock)
      );

      always_ff @(posedge read_clock) begin
        read_data <= dout;
      end

      assign read_bus[c*CHANNEL_BUFFERS + s] = read_data;

    end

    assign read_done_next[c*CHANNEL_BUFFERS +: CHANNEL_BUFFERS] = mouth_read_enable;

  end

  // read bus selection and register
  always_comb begin
    read_merge = '0;
    for (int i = 0; i < BUFFERS; i++) begin
      read_merge = read_merge | (read_bus[i] & {32{read_hold[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= '0;
      read_hold <= '0;
      merge_valid <= 1'b0;
    end else begin
      read_done <= read_done_next;
      read_hold <= read_done;
      merge_valid <= |read_done;
    end
  end

  // rd_data keeps its last word between reads, which the output unit never takes. The enable is a
  // copy of the OR of read_hold, so that the worst path, through the merge, gains no load.
  clock_gate u_merge_gate (
    .clk(clk),
    .enable(merge_valid),
    .test_enable(scan_en),
    .gated_clk(merge_clock)
  );

  always_ff @(posedge merge_clock or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= read_merge;
    end
  end

endmodule
