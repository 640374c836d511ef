module framer (
  input  logic        lane_clk,
  input  logic        lane_reset_n,
  input  logic [15:0] lane_data,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        framer_preset,
  output logic        word_valid,
  output logic [15:0] word_data,
  output logic        word_mark,
  output logic        in_frame
);

  localparam logic [15:0] A1_WORD = 16'hF6F6;
  localparam logic [15:0] A2_WORD = 16'h2828;
  localparam logic [15:0] LAST_POSITION = 16'd38879;

  typedef enum logic [1:0] {
    SEARCH  = 2'd0,
    CONFIRM = 2'd1,
    LOCKED  = 2'd2
  } frame_state_t;

  // preset request, core side
  logic preset_waiting_q;
  logic preset_request_q;
  logic preset_acknowledge_sync;
  logic preset_raise;

  assign preset_raise = preset_waiting_q & ~preset_request_q & ~preset_acknowledge_sync;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      preset_waiting_q <= 1'b0;
      preset_request_q <= 1'b0;
    end else begin
      if (framer_preset) begin
        preset_waiting_q <= 1'b1;
      end else if (preset_raise) begin
        preset_waiting_q <= 1'b0;
      end
      if (preset_raise) begin
        preset_request_q <= 1'b1;
      end else if (preset_acknowledge_sync) begin
        preset_request_q <= 1'b0;
      end
    end
  end

  // preset request, lane side
  logic preset_request_sync;
  logic preset_seen_q;
  logic preset_event;

  synchronizer #(.WIDTH(1), .STAGES(2)) u_preset_request_sync (
    .clock    (lane_clk),
    .data_in  (preset_request_q),
    .data_out (preset_request_sync)
  );

  always_ff @(posedge lane_clk) begin
    preset_seen_q <= preset_request_sync;
  end

  assign preset_event = preset_request_sync & ~preset_seen_q;

  synchronizer #(.WIDTH(1), .STAGES(2)) u_preset_acknowledge_sync (
    .clock    (core_clk),
    .data_in  (preset_seen_q),
    .data_out (preset_acknowledge_sync)
  );

  // input history
  logic [15:0] data_q;
  logic [15:0] previous_q;
  logic [15:0] older_q;

  always_ff @(posedge lane_clk) begin
    data_q <= lane_data;
    previous_q <= data_q;
    older_q <= previous_q;
  end

  // A1 and A2 words at each bit offset
  logic [31:0] search_window;
  logic [15:0] a1_hit;
  logic [15:0] a2_hit;
  logic [15:0] a1_hit_q;
  logic [15:0] a2_hit_q;
  logic [15:0] a1_last_q;

  assign search_window = {previous_q, data_q};

  always_comb begin
    for (int offset = 0; offset < 16; offset++) begin
      a1_hit[offset] = search_window[31-offset -: 16] == A1_WORD;
      a2_hit[offset] = search_window[31-offset -: 16] == A2_WORD;
    end
  end

  always_ff @(posedge lane_clk) begin
    a1_hit_q <= a1_hit;
    a2_hit_q <= a2_hit;
    a1_last_q <= a1_hit_q;
  end

  // the history and hit registers have no reset, so a match waits until they hold four words taken after it
  logic [2:0] words_taken_q;
  logic       history_ready;

  assign history_ready = words_taken_q[2];

  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n) begin
      words_taken_q <= 3'd0;
    end else if (!history_ready) begin
      words_taken_q <= words_taken_q + 3'd1;
    end
  end

  // the last A1 word followed by the first A2 word
  logic [15:0] pattern;
  logic        match_any;
  logic [3:0]  match_offset;

  assign pattern = a1_last_q & a2_hit_q;
  assign match_any = history_ready & (|pattern);

  always_comb begin
    match_offset = 4'd0;
    for (int offset = 15; offset >= 0; offset--) begin
      if (pattern[offset]) begin
        match_offset = 4'(offset);
      end
    end
  end

  // frame state
  frame_state_t state_q;
  frame_state_t state_next;
  logic [3:0]   offset_q;
  logic [15:0]  position_q;
  logic [1:0]   miss_count_q;
  logic         preset_pending_q;
  logic         at_expected;
  logic         expected_match;
  logic         take_match;

  assign at_expected = position_q == 16'd0;
  assign expected_match = pattern[offset_q];
  assign take_match = match_any & (preset_pending_q | (state_q == SEARCH));

  always_comb begin
    state_next = state_q;
    if (preset_pending_q & match_any) begin
      state_next = LOCKED;
    end else begin
      case (state_q)
        SEARCH: begin
          if (match_any) begin
            state_next = CONFIRM;
          end
        end
        CONFIRM: begin
          if (at_expected & expected_match) begin
            state_next = LOCKED;
          end else if (at_expected) begin
            state_next = SEARCH;
          end
        end
        LOCKED: begin
          if (at_expected & ~expected_match & (miss_count_q == 2'd3)) begin
            state_next = SEARCH;
          end
        end
        default: begin
          state_next = SEARCH;
        end
      endcase
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n) begin
      state_q <= SEARCH;
      offset_q <= 4'd0;
      position_q <= 16'd0;
      miss_count_q <= 2'd0;
      preset_pending_q <= 1'b0;
    end else begin
      state_q <= state_next;

      if (take_match) begin
        offset_q <= match_offset;
      end

      if (take_match) begin
        position_q <= 16'd1;
      end else if (position_q == LAST_POSITION) begin
        position_q <= 16'd0;
      end else begin
        position_q <= position_q + 16'd1;
      end

      if (take_match | (state_q != LOCKED)) begin
        miss_count_q <= 2'd0;
      end else if (at_expected) begin
        miss_count_q <= expected_match ? 2'd0 : miss_count_q + 2'd1;
      end

      if (preset_event) begin
        preset_pending_q <= 1'b1;
      end else if (match_any) begin
        preset_pending_q <= 1'b0;
      end
    end
  end

  // aligned output word
  logic [31:0] output_window;
  logic [3:0]  select_offset;
  logic        mark_now;

  assign output_window = {older_q, previous_q};
  assign select_offset = take_match ? match_offset : offset_q;
  assign mark_now = take_match | ((state_q != SEARCH) & at_expected);

  always_ff @(posedge lane_clk) begin
    word_data <= output_window[31 - select_offset -: 16];
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n) begin
      word_valid <= 1'b0;
      word_mark <= 1'b0;
    end else begin
      word_valid <= state_next == LOCKED;
      word_mark <= mark_now & (state_next == LOCKED);
    end
  end

  assign in_frame = word_valid;

endmodule
