`timescale 1ns / 1ps

module lane_source #(
  parameter int LANE = 0
) (
  input  logic        lane_clk,
  output logic [15:0] lane_data
);

  import hpt_bench_pkg::*;

  bit running = 0;
  longint next_bit = 0;

  initial lane_data = 16'h0000;

  function automatic logic [15:0] word_at(longint bit_index);
    longint byte_index;
    int offset;
    logic [23:0] bytes;
    if (plant_on[LANE] && bit_index == plant_bit[LANE])
      return 16'hF6F6;
    if (plant_on[LANE] && bit_index == plant_bit[LANE] + 16)
      return 16'h2828;
    byte_index = bit_index >>> 3;
    offset = int'(bit_index & 7);
    bytes = {lane_byte(LANE, byte_index), lane_byte(LANE, byte_index + 1), lane_byte(LANE, byte_index + 2)};
    return bytes[23 - offset -: 16];
  endfunction

  // a stream starts at the first edge at or after its arm time
  always @(posedge lane_clk) begin
    longint reference_bit;
    longint frame;
    if (stop_request[LANE]) begin
      stop_request[LANE] = 0;
      running = 0;
    end
    if (arm_request[LANE] && $realtime >= arm_time[LANE]) begin
      arm_request[LANE] = 0;
      running = 1;
      next_bit = arm_bit[LANE];
    end
    if (running) begin
      lane_data <= word_at(next_bit);
      frame = (next_bit + 16) / (8 * LANE_FRAME_BYTES);
      reference_bit = frame * 8 * LANE_FRAME_BYTES + 8 * 96;
      if (reference_bit >= next_bit && reference_bit < next_bit + 16) begin
        reference_frame[LANE] = int'(frame);
        reference_time[LANE] = $realtime;
        // the reference byte's first bit, one bit being a sixteenth of the word's cycle
        reference_arrival[LANE] = $realtime + real'(reference_bit - next_bit) * LANE_PERIOD / 16.0;
      end
      lane_bit[LANE] = next_bit;
      next_bit = next_bit + 16;
    end else begin
      lane_data <= 16'h0000;
    end
  end

endmodule
