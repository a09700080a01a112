module reg_port
  import bch_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rp_req,
  input  logic        rp_write,
  input  logic [5:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        correct_en,
  output logic        count_en,
  input  logic        verdict_event,
  input  logic        verdict_dirty,
  input  logic        verdict_count_en,
  input  logic        verdict_frame_err,
  input  logic        fragment_event,
  input  logic        fragment_count_en,
  input  logic        sent_event,
  input  logic [4:0]  sent_count,
  input  logic        sent_uncorrectable,
  input  logic        sent_count_en,

  input  logic        scan_en
);

  // register side state
  logic [1:0]  ctrl;
  logic        load_pending;
  logic        request;
  logic        transfer_host;
  logic        ack_level;
  logic        ack_seen;
  logic        ctrl_loaded_level;

  // register to core payload, no reset
  logic        request_write;
  logic [2:0]  request_register;
  logic [1:0]  request_data;

  // core side state
  logic        request_level;
  logic        request_seen;
  logic        take;
  logic        ack;
  logic        ctrl_loaded;
  logic [1:0]  ctrl_copy;
  logic        frame_err;
  logic [31:0] sectors;
  logic [31:0] dirty;
  logic [31:0] error_bits;
  logic [31:0] uncorrectable;
  logic [31:0] frame_errors;

  // core to register payload, no reset
  logic [31:0] read_payload;

  // crossings
  sync_2ff request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_level)
  );

  sync_2ff ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(ack),
    .q(ack_level)
  );

  sync_2ff ctrl_loaded_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(ctrl_loaded),
    .q(ctrl_loaded_level)
  );

  // access decode
  logic core_access;
  logic local_access;
  logic handshake_idle;
  logic resend_start;
  logic host_start;
  logic ack_valid;
  logic respond;
  logic response_clock;
  logic [31:0] local_data;

  assign core_access = (rp_addr >= ADDR_STATUS && rp_addr <= ADDR_FRAME_ERRORS) || (rp_addr == ADDR_CTRL && rp_write);
  assign local_access = rp_req && !rp_ack && !core_access;
  assign handshake_idle = !load_pending && !request && !ack_level && !ack_seen;
  // the core is sent CTRL whenever it does not hold a copy from this side, which covers a core
  // reset and, through the synchronizer's reset value, the first edge after a register reset
  assign resend_start = handshake_idle && !ctrl_loaded_level;
  assign host_start = handshake_idle && !resend_start && rp_req && !rp_ack && core_access;

  // an acknowledge counts only when seen at two edges in a row, because a core reset can cut
  // it to a runt whose read payload was loaded at the same edge and may be corrupt
  assign ack_valid = request && ack_level && ack_seen;
  assign respond = local_access || (ack_valid && transfer_host);

  always_comb begin
    local_data = '0;
    if (!rp_write && rp_addr == ADDR_CTRL) local_data = {30'd0, ctrl};
    if (!rp_write && rp_addr == ADDR_ID) local_data = ID_VALUE;
  end

  // transfer control
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      load_pending <= 1'b0;
      request <= 1'b0;
      transfer_host <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_level;
      load_pending <= resend_start || host_start;
      if (resend_start || host_start) transfer_host <= host_start;
      if (load_pending) request <= 1'b1;
      if (ack_valid) request <= 1'b0;
    end
  end

  // register side CTRL
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      ctrl <= CTRL_RESET[1:0];
    end else if (host_start && rp_addr == ADDR_CTRL) begin
      ctrl <= rp_wdata[1:0];
    end
  end

  // the payload enable is a lone flip-flop, so that an asynchronous reset cannot glitch it
  always_ff @(posedge reg_clk) begin
    if (load_pending) begin
      request_write <= !transfer_host || rp_write;
      request_register <= transfer_host ? rp_addr[2:0] : ADDR_CTRL[2:0];
      request_data <= (transfer_host && rp_addr != ADDR_CTRL) ? rp_wdata[1:0] : ctrl;
    end
  end

  // host response
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      rp_ack <= 1'b0;
    end else begin
      rp_ack <= respond;
    end
  end

  // rp_rdata is 0 outside the acknowledge cycle, so it is clocked only for that cycle and the next
  clock_gate u_response_gate (
    .clk(reg_clk),
    .enable(respond | rp_ack),
    .test_enable(scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      rp_rdata <= '0;
    end else begin
      if (local_access) begin
        rp_rdata <= local_data;
      end else if (ack_valid && transfer_host && !request_write) begin
        rp_rdata <= read_payload;
      end else begin
        rp_rdata <= '0;
      end
    end
  end

  // core handshake
  // take is registered so that the core acts on the payload from a lone flip-flop, and only
  // after the request has been seen at two edges in a row
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      take <= 1'b0;
      ack <= 1'b0;
    end else begin
      request_seen <= request_level;
      take <= request_level && request_seen && !ack && !take;
      if (take) begin
        ack <= 1'b1;
      end else if (!request_level) begin
        ack <= 1'b0;
      end
    end
  end

  // core actions
  logic write_strobe;
  logic [7:0] write_select;

  assign write_strobe = take && request_write;

  always_comb begin
    write_select = '0;
    write_select[request_register] = write_strobe;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_copy <= CTRL_RESET[1:0];
      ctrl_loaded <= 1'b0;
    end else if (write_select[ADDR_CTRL[2:0]]) begin
      ctrl_copy <= request_data;
      ctrl_loaded <= 1'b1;
    end
  end

  assign correct_en = ctrl_copy[0];
  assign count_en = ctrl_copy[1];

  // status
  logic frame_err_set;

  assign frame_err_set = (verdict_event && verdict_frame_err) || fragment_event;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_err <= 1'b0;
    end else if (frame_err_set) begin
      frame_err <= 1'b1;
    end else if (write_select[ADDR_STATUS[2:0]] && request_data[0]) begin
      frame_err <= 1'b0;
    end
  end

  // counters
  logic       sector_increment;
  logic       dirty_increment;
  logic [4:0] error_bits_increment;
  logic       uncorrectable_increment;
  logic [1:0] frame_errors_increment;
  logic       counter_event;
  logic       counter_clock;

  assign sector_increment = verdict_event && verdict_count_en;
  assign dirty_increment = verdict_event && verdict_count_en && verdict_dirty;
  assign frame_errors_increment = 2'(verdict_event && verdict_count_en && verdict_frame_err)
                                + 2'(fragment_event && fragment_count_en);

  // Output events are registered before their counters, since the wire from the output unit
  // and the adder do not fit in one cycle. ERROR_BITS and UNCORRECTABLE count one edge later.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_bits_increment <= '0;
      uncorrectable_increment <= 1'b0;
    end else begin
      error_bits_increment <= (sent_event && sent_count_en && !sent_uncorrectable) ? sent_count : 5'd0;
      uncorrectable_increment <= sent_event && sent_count_en && sent_uncorrectable;
    end
  end

  // A counter holds while it has no increment, so the counters are clocked only for an event or a
  // take, which is the only edge that can clear them. DIRTY counts only with SECTORS.
  assign counter_event = take | sector_increment | (|error_bits_increment) | uncorrectable_increment
                       | (|frame_errors_increment);

  clock_gate u_counter_gate (
    .clk(core_clk),
    .enable(counter_event),
    .test_enable(scan_en),
    .gated_clk(counter_clock)
  );

  saturating_counter sectors_counter (
    .clk(counter_clock),
    .rst_n(core_rst_n),
    .increment(sector_increment),
    .clear(write_select[ADDR_SECTORS[2:0]]),
    .count(sectors)
  );

  saturating_counter dirty_counter (
    .clk(counter_clock),
    .rst_n(core_rst_n),
    .increment(dirty_increment),
    .clear(write_select[ADDR_DIRTY[2:0]]),
    .count(dirty)
  );

  saturating_counter #(.INCREMENT_WIDTH(5)) error_bits_counter (
    .clk(counter_clock),
    .rst_n(core_rst_n),
    .increment(error_bits_increment),
    .clear(write_select[ADDR_ERROR_BITS[2:0]]),
    .count(error_bits)
  );

  saturating_counter uncorrectable_counter (
    .clk(counter_clock),
    .rst_n(core_rst_n),
    .increment(uncorrectable_increment),
    .clear(write_select[ADDR_UNCORRECTABLE[2:0]]),
    .count(uncorrectable)
  );

  saturating_counter #(.INCREMENT_WIDTH(2)) frame_errors_counter (
    .clk(counter_clock),
    .rst_n(core_rst_n),
    .increment(frame_errors_increment),
    .clear(write_select[ADDR_FRAME_ERRORS[2:0]]),
    .count(frame_errors)
  );

  // snapshot, loaded by the lone take flip-flop for the same reason as the request payload
  logic [31:0] snapshot;

  always_comb begin
    case (request_register)
      ADDR_STATUS[2:0]: snapshot = {31'd0, frame_err};
      ADDR_SECTORS[2:0]: snapshot = sectors;
      ADDR_DIRTY[2:0]: snapshot = dirty;
      ADDR_ERROR_BITS[2:0]: snapshot = error_bits;
      ADDR_UNCORRECTABLE[2:0]: snapshot = uncorrectable;
      ADDR_FRAME_ERRORS[2:0]: snapshot = frame_errors;
      default: snapshot = '0;
    endcase
  end

  logic payload_clock;

  clock_gate u_payload_gate (
    .clk(core_clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    read_payload <= snapshot;
  end

endmodule
