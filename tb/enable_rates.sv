// share of cycles with the enable high, for every clock gate
module enable_rate (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;
  string  name;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1) enabled++;
  end

  final begin
    name = $sformatf("%m");
    name = name.substr(18, name.len() - 8);
    $display("gate %-52s enable %6.2f%% of %0d cycles", name, 100.0 * enabled / cycles, cycles);
  end

endmodule

// share of cycles in which a free-running bank takes a new value
module change_rate #(
  parameter string NAME = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] previous;
  longint           cycles = 0;
  longint           changed = 0;

  always @(posedge clk) begin
    cycles++;
    if (cycles > 1 && value !== previous) changed++;
    previous = value;
  end

  final $display("bank %-52s change %6.2f%% of %0d cycles, %0d flip-flops", NAME, 100.0 * changed / cycles, cycles, WIDTH);

endmodule

bind clock_gate enable_rate u_rate (.clk(clk), .enable(enable));

// banks of the core that stay free-running
bind stream_in change_rate #(.NAME("u_stream_in input register"), .WIDTH(45)) u_input_rate (
  .clk(clk),
  .value({beat_data, beat_tag, wr_buffer, wr_halfword, fragment_count_en})
);

bind error_list change_rate #(.NAME("u_error_list selected and word"), .WIDTH(40)) u_lookup_rate (
  .clk(clk),
  .value({selected, whole.word, whole.word_after})
);

bind chien_search change_rate #(.NAME("u_chien_search group pipeline"), .WIDTH(38)) u_group_rate (
  .clk(clk),
  .value({sum_group, root_group, entry_group, entry_mask})
);

bind sector_buffers change_rate #(.NAME("u_sector_buffers channel 0 mouth"), .WIDTH(41)) u_mouth0_rate (
  .clk(clk),
  .value({channel[0].mouth_write_addr, channel[0].mouth_write_data, channel[0].mouth_write_upper,
          channel[0].mouth_read_addr, channel[0].mouth_write_enable, channel[0].mouth_read_enable})
);

bind sector_buffers change_rate #(.NAME("u_sector_buffers channel 1 mouth"), .WIDTH(41)) u_mouth1_rate (
  .clk(clk),
  .value({channel[1].mouth_write_addr, channel[1].mouth_write_data, channel[1].mouth_write_upper,
          channel[1].mouth_read_addr, channel[1].mouth_write_enable, channel[1].mouth_read_enable})
);
