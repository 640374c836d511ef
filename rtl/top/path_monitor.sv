module path_monitor (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            test_mode,
  input  logic [7:0]      expected_c2,
  input  logic            block_count,

  input  logic [7:0]      ev_valid,
  input  logic [7:0][2:0] ev_type,
  input  logic [7:0][6:0] ev_channel,
  input  logic [7:0][7:0] ev_data,
  output logic [7:0]      ev_ready,

  output logic            sweep_busy,

  input  logic            access_start,
  input  logic            access_write,
  input  logic [9:0]      access_channel,
  input  logic [1:0]      access_select,
  input  logic            buffer_write,
  input  logic [3:0]      buffer_index,
  input  logic [7:0]      buffer_wdata,
  output logic            access_busy,
  output logic [127:0]    buffer_data
);

  // sweep of every entry after reset, one entry a cycle
  logic       sweep_active_q;
  logic [7:0] sweep_address_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sweep_active_q <= 1'b1;
      sweep_address_q <= '0;
    end
    else if (sweep_active_q) begin
      sweep_address_q <= sweep_address_q + 8'd1;
      if (sweep_address_q == 8'd255) begin
        sweep_active_q <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweep_active_q;

  // read and write slots alternate in every bank
  logic read_slot_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_slot_q <= 1'b0;
    end
    else begin
      read_slot_q <= ~read_slot_q;
    end
  end

  // event arbiter
  logic [2:0]      offer_valid;
  logic [2:0][2:0] offer_operation;
  logic [2:0][7:0] offer_entry;
  logic [2:0][7:0] offer_data;
  logic [2:0]      offer_take;
  logic            query_pending;
  logic [1:0]      access_bank;
  logic [7:0]      access_entry;

  event_arbiter u_event_arbiter (
    .clock           (clock),
    .reset_n         (reset_n),
    .enable          (~sweep_active_q),
    .ev_valid        (ev_valid),
    .ev_type         (ev_type),
    .ev_channel      (ev_channel),
    .ev_data         (ev_data),
    .ev_ready        (ev_ready),
    .offer_valid     (offer_valid),
    .offer_operation (offer_operation),
    .offer_entry     (offer_entry),
    .offer_data      (offer_data),
    .offer_take      (offer_take),
    .query_bank      (access_bank),
    .query_entry     (access_entry),
    .query_pending   (query_pending)
  );

  // monitor access: entry = channel div 3 and bank = channel mod 3, one quotient bit a cycle
  logic       access_dividing_q;
  logic       access_valid_channel_q;
  logic [3:0] divide_count_q;
  logic [9:0] quotient_q;
  logic [1:0] remainder_q;
  logic [2:0] partial;
  logic       quotient_bit;
  logic       access_pending_q;
  logic       access_running_q;
  logic       access_write_q;
  logic [1:0] access_select_q;
  logic [2:0] bank_issue_valid;
  logic [2:0][7:0] bank_issue_entry;
  logic       issue_match;
  logic       access_eligible;
  logic [2:0] access_take;
  logic [2:0] access_done;
  logic [2:0] access_read_valid;
  logic [2:0][127:0] access_rdata;

  assign partial = {remainder_q, quotient_q[9]};
  assign quotient_bit = partial >= 3'd3;
  assign access_bank = remainder_q;
  assign access_entry = quotient_q[7:0];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      access_dividing_q <= 1'b0;
    end
    else if (access_start) begin
      access_dividing_q <= 1'b1;
    end
    else if (divide_count_q == 4'd1) begin
      access_dividing_q <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (access_start) begin
      quotient_q <= access_channel;
      remainder_q <= '0;
      divide_count_q <= 4'd10;
      access_valid_channel_q <= access_channel < 10'd768;
      access_write_q <= access_write;
      access_select_q <= access_select;
    end
    else if (access_dividing_q) begin
      quotient_q <= {quotient_q[8:0], quotient_bit};
      remainder_q <= quotient_bit ? 2'(partial - 3'd3) : partial[1:0];
      divide_count_q <= divide_count_q - 4'd1;
    end
  end

  // an access waits until no event of its channel is held in the arbiter or an issue register
  assign issue_match = bank_issue_valid[access_bank] & (bank_issue_entry[access_bank] == access_entry);
  assign access_eligible = access_pending_q & ~query_pending & ~issue_match;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      access_pending_q <= 1'b0;
      access_running_q <= 1'b0;
    end
    else begin
      if (access_dividing_q && divide_count_q == 4'd1) begin
        access_pending_q <= access_valid_channel_q;
      end
      else if (|access_take) begin
        access_pending_q <= 1'b0;
      end
      if (|access_take) begin
        access_running_q <= 1'b1;
      end
      else if (|access_done) begin
        access_running_q <= 1'b0;
      end
    end
  end

  assign access_busy = access_dividing_q | access_pending_q | access_running_q;

  // access data buffer
  logic [127:0] buffer_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      buffer_q <= '0;
    end
    else if (|access_read_valid) begin
      buffer_q <= access_rdata[0] | access_rdata[1] | access_rdata[2];
    end
    else if (buffer_write) begin
      // bytes are decoded one by one, because a variable part-select write becomes a shift
      // with a negative offset in the Yosys netlist, which Verilator truncates to byte 0
      for (int i = 0; i < 16; i++) begin
        if (buffer_index == 4'(i)) begin
          buffer_q[8 * i +: 8] <= buffer_wdata;
        end
      end
    end
  end

  assign buffer_data = buffer_q;

  // banks
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    localparam logic [1:0] BankId = 2'(bank);
    logic [127:0] bank_rdata;

    monitor_bank u_bank (
      .clock             (clock),
      .reset_n           (reset_n),
      .test_mode         (test_mode),
      .read_slot         (read_slot_q),
      .sweep_active      (sweep_active_q),
      .sweep_address     (sweep_address_q),
      .expected_c2       (expected_c2),
      .block_count       (block_count),
      .event_valid       (offer_valid[bank]),
      .event_operation   (offer_operation[bank]),
      .event_entry       (offer_entry[bank]),
      .event_data        (offer_data[bank]),
      .event_take        (offer_take[bank]),
      .access_valid      (access_eligible & (access_bank == BankId)),
      .access_write      (access_write_q),
      .access_select     (access_select_q),
      .access_entry      (access_entry),
      .access_wdata      (buffer_q),
      .access_take       (access_take[bank]),
      .access_read_valid (access_read_valid[bank]),
      .access_rdata      (bank_rdata),
      .access_done       (access_done[bank]),
      .issue_valid       (bank_issue_valid[bank]),
      .issue_entry       (bank_issue_entry[bank])
    );

    assign access_rdata[bank] = access_read_valid[bank] ? bank_rdata : '0;
  end

endmodule
