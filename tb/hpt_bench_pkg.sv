`timescale 1ns / 1ps

package hpt_bench_pkg;

  localparam int CHANNELS = 768;
  localparam int MAX_FRAMES = 8;
  localparam int LANE_ROW_BYTES = 8640;
  localparam int LANE_FRAME_BYTES = 77760;
  localparam real LANE_PERIOD = 3.215;
  localparam int NORM = 0;
  localparam int AIS = 1;
  localparam int LOP = 2;
  localparam int JUST_INC = 1;
  localparam int JUST_DEC = 2;
  localparam int NO_POH = 15;

  typedef struct packed {
    logic spe;
    logic j1;
    logic ais;
    logic [3:0] poh;
  } mark_t;

  // scenario, loaded from the case file
  int frames = 2;
  int lane_delay [8];
  int lane_phase_ps [8];
  logic [1:0] sched_state [MAX_FRAMES + 1][CHANNELS];
  logic [9:0] sched_pointer [MAX_FRAMES + 1][CHANNELS];
  logic [1:0] sched_just [MAX_FRAMES + 1][CHANNELS];
  logic [15:0] h1h2_override [int];
  logic [7:0] b3_error [int];
  logic [7:0] payload [longint];
  logic [7:0] c2_value [CHANNELS];
  logic [7:0] g1_value [CHANNELS];
  logic [127:0] trace_value [CHANNELS];
  logic [7:0] b3_table [2 * MAX_FRAMES + 1][CHANNELS];
  logic [7:0] scrambler_table [127];
  bit recorded [MAX_FRAMES + 1][CHANNELS];

  // pointer entries written in traffic: new state from a time window on
  bit alt_active [CHANNELS];
  int alt_frame [CHANNELS];
  logic [1:0] alt_state [CHANNELS];
  logic [9:0] alt_pointer [CHANNELS];
  realtime alt_from [CHANNELS];
  realtime alt_to [CHANNELS];
  bit alt_seen [CHANNELS];

  // lane stream control, written by the test and read by the lane sources
  bit arm_request [8];
  bit stop_request [8];
  longint arm_bit [8];
  realtime arm_time [8];

  // an A1 word and an A2 word in place of the line's words from plant_bit on
  bit plant_on [8];
  longint plant_bit [8];

  // lane stream progress, written by the lane sources
  int reference_frame [8];
  realtime reference_time [8];
  realtime reference_arrival [8];
  longint lane_bit [8];

  // mapper progress, written by the scoreboard
  int map_frame = -1;
  int map_row = 0;
  int map_j = 0;
  bit map_aligned = 0;
  bit map_ignore = 0;
  int map_alignments = 0;
  longint map_words = 0;
  int map_gap = 0;

  int failures = 0;

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: %s (at %0t)", message, $realtime);
    if (failures >= 20) begin
      $display("BENCH FAIL: too many failures, stopping");
      $finish;
    end
  endfunction

  function automatic int state_index(int frame, int row);
    int pointer_frame;
    pointer_frame = (row >= 3) ? frame : frame - 1;
    if (pointer_frame + 1 > MAX_FRAMES)
      return MAX_FRAMES;
    return pointer_frame + 1;
  endfunction

  // line content

  function automatic void init_scrambler();
    logic [6:0] state;
    logic bits [127];
    state = 7'h7F;
    for (int i = 0; i < 127; i++) begin
      bits[i] = state[6];
      state = {state[5:0], state[6] ^ state[5]};
    end
    for (int start = 0; start < 127; start++) begin
      logic [7:0] value;
      value = 0;
      for (int i = 0; i < 8; i++)
        value = {value[6:0], bits[(start + i) % 127]};
      scrambler_table[start] = value;
    end
  endfunction

  function automatic logic [7:0] scrambler_byte(int row, int line_column);
    int index;
    if (row == 0 && line_column < 2304)
      return 8'h00;
    index = row * 69120 + line_column - 2304;
    return scrambler_table[(8 * index) % 127];
  endfunction

  function automatic longint place_key(int frame, int row, int column, int channel);
    return ((longint'(frame) * 9 + row) * 90 + column) * CHANNELS + channel;
  endfunction

  // the case's own bytes take the place of filler
  function automatic logic [7:0] filler(int frame, int row, int column, int channel);
    logic [31:0] value;
    if (payload.num() > 0 && payload.exists(place_key(frame, row, column, channel)))
      return payload[place_key(frame, row, column, channel)];
    value = 32'(frame * 40503 + row * 2531 + column * 733 + channel * 1277 + 12345);
    value = value ^ (value >> 13);
    value = value * 32'h5BD1E995;
    value = value ^ (value >> 15);
    return value[7:0];
  endfunction

  function automatic logic [6:0] crc7(logic [127:0] trace);
    logic [6:0] register;
    logic [7:0] data;
    logic feedback;
    register = 0;
    for (int index = 0; index < 16; index++) begin
      data = trace[8 * index +: 8];
      if (index == 0)
        data = data & 8'h80;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = register[6] ^ data[bit_index];
        register = {register[5:0], 1'b0};
        if (feedback)
          register = register ^ 7'h09;
      end
    end
    return register;
  endfunction

  function automatic logic [127:0] default_trace(int channel);
    logic [127:0] trace;
    trace = 0;
    trace[7:0] = 8'h80;
    for (int i = 1; i < 16; i++)
      trace[8 * i +: 8] = 8'(8'h41 + ((channel * 7 + i * 3) % 26));
    trace[6:0] = crc7(trace);
    return trace;
  endfunction

  function automatic mark_t marks(int state, int pointer, int justification, int row, int column);
    mark_t result;
    int position;
    int distance;
    bit decrement_h3;
    result = '{spe: 1'b0, j1: 1'b0, ais: 1'b0, poh: 4'(NO_POH)};
    decrement_h3 = row == 3 && column == 2 && state == NORM && justification == JUST_DEC;
    if (column < 3 && !decrement_h3)
      return result;
    if (state != NORM) begin
      result.ais = 1;
      return result;
    end
    if (row == 3 && column == 3 && justification == JUST_INC)
      return result;
    // after a decrement the H3 byte is the SPE byte before position 0
    position = decrement_h3 ? 782 : ((row + 6) % 9) * 87 + column - 3;
    distance = (position - pointer + 783) % 783;
    result.spe = 1;
    result.j1 = (distance == 0);
    if (distance % 87 == 0)
      result.poh = 4'(distance / 87);
    return result;
  endfunction

  function automatic mark_t scheduled_marks(int frame, int row, int column, int channel);
    int index;
    index = state_index(frame, row);
    return marks(sched_state[index][channel], sched_pointer[index][channel],
                 sched_just[index][channel], row, column);
  endfunction

  function automatic logic [15:0] h1h2(int frame, int channel);
    int key;
    key = frame * 1024 + channel;
    if (h1h2_override.exists(key))
      return h1h2_override[key];
    if (sched_state[frame][channel] == NORM)
      return 16'h6000 | 16'(sched_pointer[frame][channel]);
    if (sched_state[frame][channel] == AIS)
      return 16'hFFFF;
    return 16'h0000;
  endfunction

  function automatic bit repeats_row(int index, int channel, int poh);
    return sched_state[index][channel] == NORM && sched_just[index][channel] == JUST_DEC
           && 782 - int'(sched_pointer[index][channel]) == 87 * poh;
  endfunction

  // the H3 byte of a decrement frame repeats position 782 of its pointer frame, so the
  // path overhead row in it is looked up one frame on from there
  function automatic int overhead_index(int frame, int row, int column, int channel, int poh);
    int index;
    int extra;
    index = state_index(frame, row);
    extra = 0;
    for (int earlier = 1; earlier <= index; earlier++)
      if (repeats_row(earlier, channel, poh) && !(earlier == index && row == 3 && column == 2))
        extra++;
    return index + extra;
  endfunction

  function automatic logic [7:0] spe_byte(int frame, int row, int column, int channel, int poh);
    case (poh)
      0: return trace_value[channel][8 * ((overhead_index(frame, row, column, channel, 0) + 14) % 16) +: 8];
      1: return b3_table[overhead_index(frame, row, column, channel, 1)][channel];
      2: return c2_value[channel];
      3: return g1_value[channel];
      default: return filler(frame, row, column, channel);
    endcase
  endfunction

  function automatic logic [7:0] tx_byte(int frame, int row, int column, int channel);
    int index;
    int key;
    logic [15:0] word;
    mark_t mark;
    if (row == 0 && column < 3) begin
      if (column == 0)
        return 8'hF6;
      if (column == 1)
        return 8'h28;
      return (channel == 0) ? 8'h01 : 8'hCC;
    end
    if (row == 3 && column < 2) begin
      word = h1h2(frame, channel);
      return (column == 0) ? word[15:8] : word[7:0];
    end
    index = state_index(frame, row);
    if (row == 3 && column == 2 && !(sched_state[index][channel] == NORM && sched_just[index][channel] == JUST_DEC))
      return 8'h00;
    if (column < 2 || (column == 2 && row != 3))
      return filler(frame, row, column, channel);
    mark = scheduled_marks(frame, row, column, channel);
    if (!mark.spe)
      return filler(frame, row, column, channel);
    if (mark.poh == 1) begin
      index = overhead_index(frame, row, column, channel, 1);
      key = index * 1024 + channel;
      return b3_table[index][channel] ^ (b3_error.exists(key) ? b3_error[key] : 8'h00);
    end
    return spe_byte(frame, row, column, channel, int'(mark.poh));
  endfunction

  function automatic logic [7:0] line_byte(int frame, int row, int column, int channel);
    return tx_byte(frame, row, column, channel) ^ scrambler_byte(row, column * 768 + channel);
  endfunction

  function automatic void lane_place(int lane, int j, output int column, output int channel);
    int line_column;
    line_column = 16 * (j / 2) + 2 * lane + (j % 2);
    column = line_column / 768;
    channel = line_column % 768;
  endfunction

  function automatic logic [7:0] lane_byte(int lane, longint index);
    int frame;
    int rest;
    int row;
    int j;
    int column;
    int channel;
    frame = int'(index / LANE_FRAME_BYTES);
    rest = int'(index % LANE_FRAME_BYTES);
    row = rest / LANE_ROW_BYTES;
    j = rest % LANE_ROW_BYTES;
    lane_place(lane, j, column, channel);
    return line_byte(frame, row, column, channel);
  endfunction

  // transmitter B3: BIP-8 of the previous SPE, over the whole line from frame 0
  function automatic void build_b3();
    logic [7:0] running;
    logic [7:0] latched;
    logic [7:0] value;
    mark_t mark;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      running = 0;
      latched = 0;
      for (int frame = 0; frame < frames; frame++)
        for (int row = 0; row < 9; row++)
          for (int column = 2; column < 90; column++) begin
            mark = scheduled_marks(frame, row, column, channel);
            if (!mark.spe)
              continue;
            if (mark.poh == 1)
              b3_table[overhead_index(frame, row, column, channel, 1)][channel] = latched;
            value = spe_byte(frame, row, column, channel, int'(mark.poh));
            if (mark.poh == 0) begin
              latched = running;
              running = value;
            end else begin
              running = running ^ value;
            end
          end
    end
  endfunction

  function automatic int channel_of(int lane, int local_channel);
    return 16 * (local_channel / 2) + 2 * lane + (local_channel % 2);
  endfunction

  // case file

  function automatic void load_case(string name);
    int file;
    string text;
    string key;
    int count;
    int a;
    int b;
    int c;
    int d;
    int e;
    logic [127:0] wide;
    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open case file %s", name));
      return;
    end
    for (int g = 0; g <= MAX_FRAMES; g++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        sched_state[g][channel] = 2'(LOP);
        sched_pointer[g][channel] = 0;
        sched_just[g][channel] = 0;
        recorded[g][channel] = 0;
      end
    for (int g = 0; g <= 2 * MAX_FRAMES; g++)
      for (int channel = 0; channel < CHANNELS; channel++)
        b3_table[g][channel] = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      c2_value[channel] = 8'h02;
      g1_value[channel] = 8'h00;
      trace_value[channel] = default_trace(channel);
      alt_active[channel] = 0;
      alt_seen[channel] = 0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      reference_frame[lane] = -1;
      reference_time[lane] = 0;
      reference_arrival[lane] = 0;
      lane_bit[lane] = 0;
      arm_request[lane] = 0;
      stop_request[lane] = 0;
      arm_bit[lane] = 0;
      arm_time[lane] = 0;
      plant_on[lane] = 0;
      plant_bit[lane] = 0;
    end
    while (!$feof(file)) begin
      text = "";
      count = $fgets(text, file);
      if (count <= 0)
        break;
      key = "";
      count = $sscanf(text, "%s", key);
      if (count < 1 || key.len() == 0 || key.substr(0, 0) == "#")
        continue;
      if (key == "frames") begin
        count = $sscanf(text, "%s %d", key, frames);
      end else if (key == "lane") begin
        count = $sscanf(text, "%s %d %d %d", key, a, b, c);
        lane_delay[a] = b;
        lane_phase_ps[a] = c;
      end else if (key == "fill") begin
        logic [63:0] entry;
        count = $sscanf(text, "%s %d %d %d %h", key, a, b, c, entry);
        for (int lane = 0; lane < 8; lane++)
          if (a == 8 || a == lane)
            for (int local_channel = b; local_channel <= c; local_channel++) begin
              sched_state[0][channel_of(lane, local_channel)] = entry[1:0];
              sched_pointer[0][channel_of(lane, local_channel)] = entry[11:2];
            end
      end else if (key == "c2") begin
        count = $sscanf(text, "%s %d %h", key, a, b);
        c2_value[a] = 8'(b);
      end else if (key == "g1") begin
        count = $sscanf(text, "%s %d %h", key, a, b);
        g1_value[a] = 8'(b);
      end else if (key == "trace") begin
        count = $sscanf(text, "%s %d %h", key, a, wide);
        trace_value[a] = wide;
      end else if (key == "h1h2") begin
        count = $sscanf(text, "%s %d %d %h", key, a, b, c);
        h1h2_override[a * 1024 + b] = 16'(c);
      end else if (key == "state") begin
        count = $sscanf(text, "%s %d %d %d %d %d", key, a, b, c, d, e);
        sched_state[a + 1][b] = 2'(c);
        sched_pointer[a + 1][b] = 10'(d);
        sched_just[a + 1][b] = 2'(e);
        recorded[a + 1][b] = 1;
      end else if (key == "b3err") begin
        count = $sscanf(text, "%s %d %d %h", key, a, b, c);
        b3_error[(a + 1) * 1024 + b] = 8'(c);
      end else if (key == "payload") begin
        count = $sscanf(text, "%s %d %d %d %d %h", key, a, b, c, d, e);
        payload[place_key(a, b, c, d)] = 8'(e);
      end
    end
    $fclose(file);
    // pointer frames without a record keep the previous state
    for (int g = 1; g <= MAX_FRAMES; g++)
      for (int channel = 0; channel < CHANNELS; channel++)
        if (!recorded[g][channel]) begin
          sched_state[g][channel] = sched_state[g - 1][channel];
          sched_pointer[g][channel] = sched_pointer[g - 1][channel];
          sched_just[g][channel] = 0;
        end
  endfunction

endpackage
