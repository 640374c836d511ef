module monitor_bank (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         read_slot,
  input  logic         sweep_active,
  input  logic [7:0]   sweep_address,
  input  logic [7:0]   expected_c2,
  input  logic         block_count,

  input  logic         event_valid,
  input  logic [2:0]   event_operation,
  input  logic [7:0]   event_entry,
  input  logic [7:0]   event_data,
  output logic         event_take,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [1:0]   access_select,
  input  logic [7:0]   access_entry,
  input  logic [127:0] access_wdata,
  output logic         access_take,
  output logic         access_read_valid,
  output logic [127:0] access_rdata,
  output logic         access_done,

  output logic         issue_valid,
  output logic [7:0]   issue_entry
);

  localparam logic [2:0] OpJ1 = 3'd0;
  localparam logic [2:0] OpB3 = 3'd1;
  localparam logic [2:0] OpC2 = 3'd2;
  localparam logic [2:0] OpG1 = 3'd3;
  localparam logic [2:0] OpPointer = 3'd4;
  localparam logic [2:0] OpRead = 3'd6;
  localparam logic [2:0] OpWrite = 3'd7;

  localparam logic [1:0] SelectExpected = 2'd0;
  localparam logic [1:0] SelectReceived = 2'd1;
  localparam logic [1:0] SelectState = 2'd2;
  localparam logic [1:0] SelectCounters = 2'd3;

  // issue register, filled while empty, a monitor access first
  logic       issue_valid_q;
  logic [2:0] issue_operation_q;
  logic [7:0] issue_entry_q;
  logic [7:0] issue_data_q;
  logic [1:0] issue_select_q;
  logic       fill;

  assign fill = ~issue_valid_q;
  assign access_take = fill & access_valid;
  assign event_take = fill & ~access_valid;

  // the slot of an entry is free once the writes of the two events ahead of it are done
  logic       stage2_valid_q;
  logic [7:0] stage2_entry_q;
  logic       stage4_state_write_q;
  logic [7:0] stage4_entry_q;
  logic       hazard;
  logic       issue;

  assign hazard = (stage2_valid_q & (stage2_entry_q == issue_entry_q)) | (stage4_state_write_q & (stage4_entry_q == issue_entry_q));
  assign issue = read_slot & issue_valid_q & ~hazard & ~sweep_active;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      issue_valid_q <= 1'b0;
    end
    else if (fill) begin
      issue_valid_q <= access_valid | event_valid;
    end
    else if (issue) begin
      issue_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (access_take) begin
      issue_operation_q <= access_write ? OpWrite : OpRead;
      issue_entry_q <= access_entry;
      issue_select_q <= access_select;
    end
    else if (event_take) begin
      issue_operation_q <= event_operation;
      issue_entry_q <= event_entry;
      issue_data_q <= event_data;
      issue_select_q <= SelectExpected;
    end
  end

  assign issue_valid = issue_valid_q;
  assign issue_entry = issue_entry_q;

  // memories read per operation
  logic is_read_expected;
  logic is_read_received;
  logic is_read_state;
  logic is_read_counters;

  assign is_read_expected = (issue_operation_q == OpJ1) | ((issue_operation_q == OpRead) & (issue_select_q == SelectExpected));
  assign is_read_received = (issue_operation_q == OpJ1) | ((issue_operation_q == OpRead) & (issue_select_q == SelectReceived));
  assign is_read_state = (issue_operation_q == OpJ1) | (issue_operation_q == OpC2) | (issue_operation_q == OpG1) | (issue_operation_q == OpPointer) | ((issue_operation_q == OpRead) & (issue_select_q == SelectState));
  assign is_read_counters = (issue_operation_q == OpB3) | (issue_operation_q == OpG1) | (issue_operation_q == OpPointer) | ((issue_operation_q == OpRead) & (issue_select_q == SelectCounters));

  // operation pipeline: read, read data, update, write, wait, state write
  logic       stage1_valid_q;
  logic [2:0] stage1_operation_q;
  logic [7:0] stage1_entry_q;
  logic [7:0] stage1_data_q;
  logic [1:0] stage1_select_q;
  logic [2:0] stage2_operation_q;
  logic [7:0] stage2_data_q;
  logic [1:0] stage2_select_q;
  logic       stage3_valid_q;
  logic [2:0] stage3_operation_q;
  logic [7:0] stage3_entry_q;
  logic [1:0] stage3_select_q;
  logic       stage5_state_write_q;
  logic [7:0] stage5_entry_q;

  // memories written per operation
  logic is_write_expected;
  logic is_write_received;
  logic is_write_state;
  logic is_write_counters;

  assign is_write_expected = (stage3_operation_q == OpWrite) & (stage3_select_q == SelectExpected);
  assign is_write_received = (stage3_operation_q == OpJ1) | ((stage3_operation_q == OpWrite) & (stage3_select_q == SelectReceived));
  assign is_write_state = (stage3_operation_q == OpJ1) | (stage3_operation_q == OpC2) | (stage3_operation_q == OpG1) | (stage3_operation_q == OpPointer) | ((stage3_operation_q == OpWrite) & (stage3_select_q == SelectState));
  assign is_write_counters = (stage3_operation_q == OpB3) | (stage3_operation_q == OpG1) | (stage3_operation_q == OpPointer) | ((stage3_operation_q == OpWrite) & (stage3_select_q == SelectCounters));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
      stage4_state_write_q <= 1'b0;
      stage5_state_write_q <= 1'b0;
    end
    else begin
      stage1_valid_q <= issue;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
      stage4_state_write_q <= stage3_valid_q & is_write_state;
      stage5_state_write_q <= stage4_state_write_q;
    end
  end

  always_ff @(posedge clock) begin
    stage1_operation_q <= issue_operation_q;
    stage1_entry_q <= issue_entry_q;
    stage1_data_q <= issue_data_q;
    stage1_select_q <= issue_select_q;
    stage2_operation_q <= stage1_operation_q;
    stage2_entry_q <= stage1_entry_q;
    stage2_data_q <= stage1_data_q;
    stage2_select_q <= stage1_select_q;
    stage3_operation_q <= stage2_operation_q;
    stage3_entry_q <= stage2_entry_q;
    stage3_select_q <= stage2_select_q;
    stage4_entry_q <= stage3_entry_q;
    stage5_entry_q <= stage4_entry_q;
  end

  // memories
  logic [127:0] window_q;
  logic [63:0]  counters_q;
  logic [31:0]  final_state_q;
  logic [127:0] expected_rdata;
  logic [127:0] received_rdata;
  logic [31:0]  state_rdata;
  logic [63:0]  counters_rdata;
  logic         trace_write;
  logic [7:0]   trace_address;
  logic         expected_enable;
  logic         expected_write;
  logic         received_enable;
  logic         received_write;
  logic         state_enable;
  logic         state_write;
  logic [7:0]   state_address;
  logic         counters_enable;
  logic         counters_write;

  assign trace_write = stage3_valid_q & (is_write_expected | is_write_received | is_write_counters);
  assign trace_address = sweep_active ? sweep_address : (trace_write ? stage3_entry_q : issue_entry_q);

  assign expected_write = sweep_active | (stage3_valid_q & is_write_expected);
  assign expected_enable = expected_write | (issue & is_read_expected);
  assign received_write = sweep_active | (stage3_valid_q & is_write_received);
  assign received_enable = received_write | (issue & is_read_received);
  assign counters_write = sweep_active | (stage3_valid_q & is_write_counters);
  assign counters_enable = counters_write | (issue & is_read_counters);

  assign state_write = sweep_active | stage5_state_write_q;
  assign state_enable = state_write | (issue & is_read_state);
  assign state_address = sweep_active ? sweep_address : (stage5_state_write_q ? stage5_entry_q : issue_entry_q);

  sram_1p_256x128 u_expected (
    .clock        (clock),
    .test_mode    (test_mode),
    .enable       (expected_enable),
    .write_enable (expected_write),
    .address      (trace_address),
    .write_data   (window_q),
    .read_data    (expected_rdata)
  );

  sram_1p_256x128 u_received (
    .clock        (clock),
    .test_mode    (test_mode),
    .enable       (received_enable),
    .write_enable (received_write),
    .address      (trace_address),
    .write_data   (window_q),
    .read_data    (received_rdata)
  );

  sram_1p_256x32 u_state (
    .clock        (clock),
    .test_mode    (test_mode),
    .enable       (state_enable),
    .write_enable (state_write),
    .address      (state_address),
    .write_data   (final_state_q),
    .read_data    (state_rdata)
  );

  sram_1p_256x64 u_counters (
    .clock        (clock),
    .test_mode    (test_mode),
    .enable       (counters_enable),
    .write_enable (counters_write),
    .address      (trace_address),
    .write_data   (counters_q),
    .read_data    (counters_rdata)
  );

  // read data straight into registers
  logic [127:0] expected_q;
  logic [127:0] received_q;
  logic [31:0]  state_q;
  logic [63:0]  read_counters_q;

  always_ff @(posedge clock) begin
    expected_q <= expected_rdata;
    received_q <= received_rdata;
    state_q <= state_rdata;
    read_counters_q <= counters_rdata;
  end

  // update: trace window and run
  logic [127:0] shifted_window;
  logic [5:0]   run;
  logic [5:0]   next_run;
  logic [6:0]   crc;
  logic         mismatch;

  assign shifted_window = {stage2_data_q, received_q[127:8]};
  assign run = state_q[5:0];

  always_comb begin
    if (stage2_data_q != received_q[7:0]) begin
      next_run = '0;
    end
    else if (run >= 6'd32) begin
      next_run = 6'd32;
    end
    else begin
      next_run = run + 6'd1;
    end
  end

  trace_check u_trace_check (
    .window   (shifted_window),
    .expected (expected_q),
    .crc      (crc),
    .mismatch (mismatch)
  );

  // update: c2 and rdi persistence over five equal frames
  // the count includes the first observation, so the idle candidate 0x00 with count 0 still needs five frames
  logic       c2_equal;
  logic [2:0] c2_count;
  logic       c2_accept;
  logic       unequipped;
  logic       label_mismatch;
  logic       rdi;
  logic       rdi_equal;
  logic [2:0] rdi_count;
  logic       rdi_accept;

  assign c2_equal = stage2_data_q == state_q[15:8];
  assign c2_count = c2_equal ? (state_q[18:16] >= 3'd5 ? 3'd5 : state_q[18:16] + 3'd1) : 3'd1;
  assign c2_accept = c2_count == 3'd5;
  assign unequipped = stage2_data_q == 8'h00;
  assign label_mismatch = (stage2_data_q != 8'h00) & (stage2_data_q != 8'h01) & (stage2_data_q != expected_c2);

  assign rdi = stage2_data_q[3];
  assign rdi_equal = rdi == state_q[21];
  assign rdi_count = rdi_equal ? (state_q[24:22] >= 3'd5 ? 3'd5 : state_q[24:22] + 3'd1) : 3'd1;
  assign rdi_accept = rdi_count == 3'd5;

  // update: counters
  logic [3:0]  remote_errors;
  logic [15:0] b3_errors;
  logic [15:0] rei_count;
  logic [15:0] increments;
  logic [15:0] decrements;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [3:0] amount);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'd0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // increments are prepared a cycle early, while the memories are read
  logic [3:0] b3_amount_q;
  logic       b3_block_q;
  logic [3:0] b3_amount;
  logic [3:0] rei_amount_q;
  logic       increment_q;
  logic       decrement_q;

  assign remote_errors = stage1_data_q[7:4] > 4'd8 ? 4'd0 : stage1_data_q[7:4];

  // the amount register shares its flops with stage2_data_q and the pointer bits, so the block count
  // keeps the mode in a flop of its own and selects at the adder
  always_ff @(posedge clock) begin
    b3_amount_q <= stage1_data_q[3:0];
    b3_block_q <= block_count;
    rei_amount_q <= block_count ? {3'd0, remote_errors != 4'd0} : remote_errors;
    increment_q <= stage1_data_q[2];
    decrement_q <= stage1_data_q[3];
  end

  assign b3_amount = b3_block_q ? {3'd0, b3_amount_q != 4'd0} : b3_amount_q;
  assign b3_errors = saturating_add(read_counters_q[15:0], b3_amount);
  assign rei_count = saturating_add(read_counters_q[31:16], rei_amount_q);
  assign increments = saturating_add(read_counters_q[47:32], {3'd0, increment_q});
  assign decrements = saturating_add(read_counters_q[63:48], {3'd0, decrement_q});

  // update: new entry images
  logic [127:0] next_window;
  logic [31:0]  next_state;
  logic [63:0]  next_counters;
  logic [31:0]  state_update_q;
  logic [6:0]   crc_q;
  logic         mismatch_q;

  always_comb begin
    next_window = shifted_window;
    next_state = state_q;
    next_counters = read_counters_q;
    case (stage2_operation_q)
      OpJ1: begin
        next_state[5:0] = next_run;
      end
      OpB3: begin
        next_counters[15:0] = b3_errors;
      end
      OpC2: begin
        next_state[15:8] = stage2_data_q;
        next_state[18:16] = c2_count;
        if (c2_accept) begin
          next_state[19] = label_mismatch;
          next_state[20] = unequipped;
        end
      end
      OpG1: begin
        next_state[21] = rdi;
        next_state[24:22] = rdi_count;
        if (rdi_accept) begin
          next_state[25] = rdi;
        end
        next_counters[31:16] = rei_count;
      end
      OpPointer: begin
        next_state[26] = stage2_data_q[1:0] == 2'd1;
        next_state[27] = stage2_data_q[1:0] == 2'd2;
        next_counters[47:32] = increments;
        next_counters[63:48] = decrements;
      end
      OpWrite: begin
        next_window = access_wdata;
        next_state = access_wdata[31:0];
        next_counters = access_wdata[63:0];
      end
      default: begin
      end
    endcase
  end

  // update registers are read only in the cycle after they load, and hold zero for the sweep
  always_ff @(posedge clock) begin
    if (!reset_n || sweep_active) begin
      window_q <= '0;
      counters_q <= '0;
    end
    else begin
      window_q <= next_window;
      counters_q <= next_counters;
    end
  end

  always_ff @(posedge clock) begin
    state_update_q <= next_state;
    crc_q <= crc;
    mismatch_q <= mismatch;
  end

  // trace acceptance one cycle after the update
  logic        trace_accept;

  assign trace_accept = (stage3_operation_q == OpJ1) & (crc_q == window_q[6:0]) & window_q[7] & state_update_q[5];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      final_state_q <= '0;
    end
    else if (stage3_valid_q) begin
      final_state_q <= state_update_q;
      if (trace_accept) begin
        final_state_q[6] <= 1'b1;
        final_state_q[7] <= mismatch_q;
      end
    end
  end

  // monitor access results
  always_comb begin
    case (stage2_select_q)
      SelectExpected: access_rdata = expected_q;
      SelectReceived: access_rdata = received_q;
      SelectState: access_rdata = {96'd0, state_q};
      default: access_rdata = {64'd0, read_counters_q};
    endcase
  end

  assign access_read_valid = stage2_valid_q & (stage2_operation_q == OpRead);
  assign access_done = stage3_valid_q & ((stage3_operation_q == OpRead) | (stage3_operation_q == OpWrite));

endmodule
