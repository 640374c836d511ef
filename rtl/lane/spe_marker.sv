module spe_marker (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [3:0]  stream_row,
  input  logic [6:0]  stream_column,
  input  logic        stream_restart,

  input  logic        read_valid,
  input  logic [7:0]  read_data,
  input  logic [6:0]  read_channel,
  input  logic [1:0]  read_state,
  input  logic [9:0]  read_pointer,
  input  logic [1:0]  read_justification,

  output logic        mark_valid,
  output logic        mark_restart,
  output logic [7:0]  mark_data,
  output logic [6:0]  mark_channel,
  output logic        mark_norm,
  output logic        mark_spe,
  output logic        mark_j1,
  output logic        mark_ais,
  output logic [8:0]  mark_poh
);

  localparam int ROWS = 9;
  localparam int ROW_BYTES = 87;
  localparam int FRAME_POSITIONS = 783;

  // true when a + b + 1 equals k modulo 2048, checked bit by bit without a carry chain
  function automatic logic sum_equals(input logic [10:0] a, input logic [10:0] b, input logic [10:0] k);
    logic [10:0] carry;
    logic [9:0]  carry_out;
    carry = a ^ b ^ k;
    carry_out = (a[9:0] & b[9:0]) | ((a[9:0] | b[9:0]) & carry[9:0]);
    return carry[0] & (carry_out == carry[10:1]);
  endfunction

  // position from row and column, with the three overhead columns taken off in the table
  logic [9:0]  row_start;
  logic [9:0]  position;

  always_comb begin
    case (stream_row)
      4'd3: row_start = 10'd1021;
      4'd4: row_start = 10'd84;
      4'd5: row_start = 10'd171;
      4'd6: row_start = 10'd258;
      4'd7: row_start = 10'd345;
      4'd8: row_start = 10'd432;
      4'd0: row_start = 10'd519;
      4'd1: row_start = 10'd606;
      default: row_start = 10'd693;
    endcase
  end

  // after a decrement the H3 byte is the SPE byte before position 0
  assign position = (stream_row == 4'd3) & (stream_column == 7'd2) ? 10'd782 : row_start + {3'd0, stream_column};

  logic        address_restart_q;
  logic        address_payload_q;
  logic        address_h3_q;
  logic        address_first_q;
  logic [9:0]  address_position_q;

  logic        read_restart_q;
  logic        read_payload_q;
  logic        read_h3_q;
  logic        read_first_q;
  logic [9:0]  read_position_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      address_restart_q <= 1'b0;
      read_restart_q <= 1'b0;
    end else begin
      address_restart_q <= stream_restart;
      read_restart_q <= address_restart_q;
    end
  end

  always_ff @(posedge core_clk) begin
    address_payload_q <= stream_column >= 7'd3;
    address_h3_q <= (stream_row == 4'd3) & (stream_column == 7'd2);
    address_first_q <= (stream_row == 4'd3) & (stream_column == 7'd3);
    address_position_q <= position;
    read_payload_q <= address_payload_q;
    read_h3_q <= address_h3_q;
    read_first_q <= address_first_q;
    read_position_q <= address_position_q;
  end

  // decision
  logic        norm;
  logic        increment;
  logic        decrement;
  logic        payload_spe;
  logic        spe;
  logic [10:0] position_wide;
  logic [10:0] pointer_inverted;
  logic [8:0]  row_hit;

  assign norm = read_state == 2'd0;
  assign increment = read_justification == 2'b01;
  assign decrement = read_justification == 2'b10;
  assign payload_spe = read_valid & norm & read_payload_q & ~(read_first_q & increment);
  assign spe = payload_spe | (read_valid & norm & read_h3_q & decrement);

  // position - pointer against each multiple of 87, with and without the 783 wrap
  assign position_wide = {1'b0, read_position_q};
  assign pointer_inverted = ~{1'b0, read_pointer};
  assign row_hit[0] = read_position_q == read_pointer;

  for (genvar k = 1; k < ROWS; k++) begin : g_row
    localparam logic [10:0] AHEAD = 11'(ROW_BYTES * k);
    localparam logic [10:0] BEHIND = 11'(ROW_BYTES * k - FRAME_POSITIONS);
    assign row_hit[k] = sum_equals(position_wide, pointer_inverted, AHEAD) | sum_equals(position_wide, pointer_inverted, BEHIND);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mark_valid <= 1'b0;
      mark_restart <= 1'b0;
      mark_norm <= 1'b0;
      mark_spe <= 1'b0;
      mark_j1 <= 1'b0;
      mark_ais <= 1'b0;
      mark_poh <= 9'd0;
    end else begin
      mark_valid <= read_valid;
      mark_restart <= read_restart_q;
      mark_norm <= read_valid & norm;
      mark_spe <= spe;
      mark_j1 <= spe & row_hit[0];
      mark_ais <= read_valid & ~norm & read_payload_q;
      mark_poh <= {9{spe}} & row_hit;
    end
  end

  always_ff @(posedge core_clk) begin
    mark_data <= read_data;
    mark_channel <= read_channel;
  end

endmodule
