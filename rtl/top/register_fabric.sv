module register_fabric (
  input  logic            clock,
  input  logic            reset_n,

  input  logic            request,
  input  logic [15:0]     request_address,
  input  logic            request_write,
  input  logic [7:0]      request_wdata,
  output logic            acknowledge,
  output logic [7:0]      answer_rdata,
  output logic            answer_busy,
  output logic            core_ready,

  output logic [7:0]      reg_valid,
  output logic            reg_write,
  output logic [7:0]      reg_address,
  output logic [7:0]      reg_wdata,
  input  logic [7:0]      reg_ready,
  input  logic [7:0][7:0] reg_rdata,

  input  logic            aligned,
  input  logic            skew_alarm,
  input  logic            alignment_lost,
  input  logic [7:0]      held_lanes,
  input  logic            restart,
  output logic [7:0]      expected_c2,
  output logic            block_count,

  input  logic            sweep_busy,
  output logic            access_start,
  output logic            access_write,
  output logic [9:0]      access_channel,
  output logic [1:0]      access_select,
  output logic            buffer_write,
  output logic [3:0]      buffer_index,
  output logic [7:0]      buffer_wdata,
  input  logic            access_busy,
  input  logic [127:0]    buffer_data
);

  localparam logic [7:0] IdValue = 8'h68;

  typedef enum logic [2:0] {
    Idle,
    Execute,
    Partition,
    Monitor,
    Answer
  } state_t;

  // ring request crossing
  logic request_sync;

  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clock    (clock),
    .data_in  (request),
    .data_out (request_sync)
  );

  // core ready once the sweep is over
  logic core_ready_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      core_ready_q <= 1'b0;
    end
    else begin
      core_ready_q <= ~sweep_busy;
    end
  end

  assign core_ready = core_ready_q;

  // partition answers, north-channel stage
  logic [7:0]      ready_q;
  logic [7:0][7:0] rdata_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready_q <= '0;
    end
    else begin
      ready_q <= reg_ready;
    end
  end

  always_ff @(posedge clock) begin
    rdata_q <= reg_rdata;
  end

  // address decode
  state_t      state_q;
  logic        acknowledge_q;
  logic [15:0] address_q;
  logic        write_q;
  logic [7:0]  wdata_q;
  logic [7:0]  answer_rdata_q;
  logic        answer_busy_q;
  logic        is_top;
  logic        is_partition;
  logic        is_broadcast;
  logic        is_command;
  logic [7:0]  partition_mask;
  logic [7:0]  top_rdata;

  assign is_top = address_q[15:8] == 8'h00;
  assign is_partition = address_q[15:11] == 5'b00010;
  assign is_broadcast = address_q[15:8] == 8'h1F;
  assign is_command = is_top & (address_q[7:0] == 8'h13) & write_q & ((wdata_q == 8'd1) | (wdata_q == 8'd2));

  always_comb begin
    partition_mask = '0;
    if (is_broadcast) begin
      partition_mask = write_q ? 8'hFF : 8'h01;
    end
    else if (is_partition) begin
      partition_mask[address_q[10:8]] = 1'b1;
    end
  end

  // top registers
  logic       skew_sticky_q;
  logic       lost_sticky_q;
  logic [7:0] expected_c2_q;
  logic [7:0] restart_count_q;
  logic       block_count_q;
  logic [9:0] channel_q;
  logic [1:0] select_q;
  logic       top_write;

  assign top_write = (state_q == Execute) & is_top & write_q;

  always_comb begin
    top_rdata = '0;
    case (address_q[7:0])
      8'h00: top_rdata = IdValue;
      8'h01: top_rdata = {4'd0, lost_sticky_q, sweep_busy, skew_sticky_q, aligned};
      8'h02: top_rdata = held_lanes;
      8'h03: top_rdata = expected_c2_q;
      8'h04: top_rdata = restart_count_q;
      8'h05: top_rdata = {7'd0, block_count_q};
      8'h10: top_rdata = channel_q[7:0];
      8'h11: top_rdata = {6'd0, channel_q[9:8]};
      8'h12: top_rdata = {6'd0, select_q};
      8'h13: top_rdata = {7'd0, access_busy};
      default: begin
        if (address_q[7:4] == 4'h2) begin
          top_rdata = buffer_data[8 * address_q[3:0] +: 8];
        end
      end
    endcase
  end

  // sticky bits: a new event wins over a clear in the same cycle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      skew_sticky_q <= 1'b0;
      lost_sticky_q <= 1'b0;
      expected_c2_q <= '0;
      restart_count_q <= '0;
      block_count_q <= 1'b0;
      channel_q <= '0;
      select_q <= '0;
    end
    else begin
      if (skew_alarm) begin
        skew_sticky_q <= 1'b1;
      end
      else if (top_write && address_q[7:0] == 8'h01 && wdata_q[1]) begin
        skew_sticky_q <= 1'b0;
      end

      if (alignment_lost) begin
        lost_sticky_q <= 1'b1;
      end
      else if (top_write && address_q[7:0] == 8'h01 && wdata_q[3]) begin
        lost_sticky_q <= 1'b0;
      end

      if (top_write && address_q[7:0] == 8'h04) begin
        restart_count_q <= {7'd0, restart};
      end
      else if (restart && restart_count_q != 8'hFF) begin
        restart_count_q <= restart_count_q + 8'd1;
      end

      if (top_write && address_q[7:0] == 8'h03) begin
        expected_c2_q <= wdata_q;
      end
      if (top_write && address_q[7:0] == 8'h05) begin
        block_count_q <= wdata_q[0];
      end
      if (top_write && address_q[7:0] == 8'h10) begin
        channel_q[7:0] <= wdata_q;
      end
      if (top_write && address_q[7:0] == 8'h11) begin
        channel_q[9:8] <= wdata_q[1:0];
      end
      if (top_write && address_q[7:0] == 8'h12) begin
        select_q <= wdata_q[1:0];
      end
    end
  end

  assign expected_c2 = expected_c2_q;
  assign block_count = block_count_q;
  assign access_channel = channel_q;
  assign access_select = select_q;

  // request sequencing, one at a time
  logic [7:0] reg_valid_q;
  logic       reg_write_q;
  logic [7:0] reg_address_q;
  logic [7:0] reg_wdata_q;
  logic       access_start_q;
  logic       access_write_q;
  logic       buffer_write_q;
  logic [3:0] buffer_index_q;
  logic [7:0] buffer_wdata_q;
  logic [7:0] partition_rdata;

  always_comb begin
    partition_rdata = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (ready_q[lane]) begin
        partition_rdata = partition_rdata | rdata_q[lane];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state_q <= Idle;
      acknowledge_q <= 1'b0;
      answer_busy_q <= 1'b1;
      answer_rdata_q <= '0;
      reg_valid_q <= '0;
      access_start_q <= 1'b0;
      buffer_write_q <= 1'b0;
    end
    else begin
      access_start_q <= 1'b0;
      buffer_write_q <= 1'b0;
      case (state_q)
        Idle: begin
          if (request_sync) begin
            acknowledge_q <= 1'b1;
            answer_rdata_q <= '0;
            answer_busy_q <= ~core_ready_q;
            state_q <= core_ready_q ? Execute : Answer;
          end
        end
        Execute: begin
          if (is_top) begin
            answer_rdata_q <= top_rdata;
            access_start_q <= is_command;
            access_write_q <= wdata_q == 8'd2;
            buffer_write_q <= write_q & (address_q[7:4] == 4'h2);
            state_q <= is_command ? Monitor : Answer;
          end
          else if (partition_mask != 8'h00) begin
            reg_valid_q <= partition_mask;
            state_q <= Partition;
          end
          else begin
            state_q <= Answer;
          end
        end
        Partition: begin
          reg_valid_q <= reg_valid_q & ~ready_q;
          if ((reg_valid_q & ~ready_q) == 8'h00) begin
            state_q <= Answer;
          end
          if (|ready_q) begin
            answer_rdata_q <= partition_rdata;
          end
        end
        Monitor: begin
          if (!access_start_q && !access_busy) begin
            state_q <= Answer;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            state_q <= Idle;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (state_q == Idle && request_sync) begin
      address_q <= request_address;
      write_q <= request_write;
      wdata_q <= request_wdata;
    end
    if (state_q == Execute) begin
      reg_write_q <= write_q;
      reg_address_q <= address_q[7:0];
      reg_wdata_q <= wdata_q;
      buffer_index_q <= address_q[3:0];
      buffer_wdata_q <= wdata_q;
    end
  end

  assign acknowledge = acknowledge_q;
  assign answer_rdata = answer_rdata_q;
  assign answer_busy = answer_busy_q;

  assign reg_valid = reg_valid_q;
  assign reg_write = reg_write_q;
  assign reg_address = reg_address_q;
  assign reg_wdata = reg_wdata_q;

  assign access_start = access_start_q;
  assign access_write = access_write_q;
  assign buffer_write = buffer_write_q;
  assign buffer_index = buffer_index_q;
  assign buffer_wdata = buffer_wdata_q;

endmodule
