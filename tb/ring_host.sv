`timescale 1ns / 1ps

module ring_host (
  input  logic       ring_clk,
  output logic [7:0] ring_in,
  input  logic [7:0] ring_out
);

  import hpt_bench_pkg::*;

  // the specification's answer limit
  localparam int TIMEOUT_CYCLES = 256;

  logic [7:0] send_queue [$];
  logic [31:0] received [$];
  longint received_cycle [$];
  longint cycle = 0;
  longint sent_cycle [$];
  logic [7:0] frame_bytes [4];
  int frame_count = 0;
  longint frame_cycle = 0;
  int accesses = 0;

  // lane stream positions when the last request header went out and the last answer ended
  longint request_bits [8];
  longint answer_bits [8];
  realtime request_time = 0;
  realtime answer_time = 0;

  initial ring_in = 8'h00;

  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
    if (send_queue.size() > 0) begin
      if (send_queue.size() % 4 == 0) begin
        request_bits = lane_bit;
        request_time = $realtime;
      end
      ring_in <= send_queue.pop_front();
      sent_cycle.push_back(cycle);
    end else begin
      ring_in <= 8'h00;
    end
  end

  always @(posedge ring_clk) begin
    if (frame_count == 0) begin
      if (ring_out[7]) begin
        frame_bytes[0] = ring_out;
        frame_count = 1;
        frame_cycle = cycle;
      end
    end else begin
      frame_bytes[frame_count] = ring_out;
      frame_count++;
      if (frame_count == 4) begin
        answer_bits = lane_bit;
        answer_time = $realtime;
        received.push_back({frame_bytes[0], frame_bytes[1], frame_bytes[2], frame_bytes[3]});
        received_cycle.push_back(frame_cycle);
        frame_count = 0;
      end
    end
  end

  function automatic void flush();
    received.delete();
    received_cycle.delete();
    sent_cycle.delete();
  endfunction

  task automatic send(logic [7:0] header, logic [15:0] address, logic [7:0] data);
    send_queue.push_back(header);
    send_queue.push_back(address[15:8]);
    send_queue.push_back(address[7:0]);
    send_queue.push_back(data);
  endtask

  // one request and its answer; ok is 0 when no answer came.  With now set
  // the header is driven at once, so that the node samples it at its next edge.
  task automatic access(input bit write, input logic [15:0] address, input logic [7:0] data,
                        output logic [7:0] answer, output bit busy, output bit ok, input bit now = 0,
                        input bit may_drop = 0);
    logic [31:0] frame;
    int waited;
    flush();
    if (now && send_queue.size() == 0) begin
      ring_in = {2'b10, write, 5'd0};
      request_bits = lane_bit;
      request_time = $realtime;
      send_queue.push_back(address[15:8]);
      send_queue.push_back(address[7:0]);
      send_queue.push_back(data);
    end else begin
      send({2'b10, write, 5'd0}, address, data);
    end
    waited = 0;
    while (received.size() == 0 && waited < TIMEOUT_CYCLES) begin
      @(posedge ring_clk);
      waited++;
    end
    ok = 0;
    busy = 0;
    answer = 8'h00;
    accesses++;
    if (received.size() == 0) begin
      if (!may_drop)
        fail($sformatf("ring: no answer to %s of %04h", write ? "write" : "read", address));
      return;
    end
    frame = received.pop_front();
    if (frame[31:30] != 2'b11 || frame[28:24] != 0) begin
      fail($sformatf("ring: bad answer header %02h to %04h", frame[31:24], address));
      return;
    end
    if (frame[23:8] != address) begin
      fail($sformatf("ring: answer for %04h to a request for %04h", frame[23:8], address));
      return;
    end
    busy = frame[29];
    answer = frame[7:0];
    if (write && !busy && answer != data) begin
      fail($sformatf("ring: write of %04h answered with %02h, not %02h", address, answer, data));
      return;
    end
    ok = 1;
  endtask

  // a frame for a node further on: it must come out one cycle later with its hop count lowered
  task automatic forward_check(logic [4:0] hops, logic [15:0] address, logic [7:0] data);
    logic [31:0] frame;
    longint first_sent;
    int waited;
    flush();
    @(posedge ring_clk);
    send({3'b101, hops}, address, data);
    waited = 0;
    while (received.size() == 0 && waited < 50) begin
      @(posedge ring_clk);
      waited++;
    end
    if (received.size() == 0) begin
      fail("ring: a frame for another node was not passed on");
      return;
    end
    frame = received.pop_front();
    first_sent = sent_cycle[0];
    if (frame != {3'b101, hops - 5'd1, address, data})
      fail($sformatf("ring: passed frame %08h, expected %08h", frame, {3'b101, hops - 5'd1, address, data}));
    else if (received_cycle[0] != first_sent + 2)
      fail($sformatf("ring: passed frame took %0d cycles, expected 1", received_cycle[0] - first_sent - 1));
    repeat (20) @(posedge ring_clk);
    if (received.size() != 0)
      fail("ring: a frame for another node was answered");
  endtask

endmodule
