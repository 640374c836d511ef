`timescale 1ns / 1ps

module hpt_tb;

  import hpt_bench_pkg::*;

  localparam real RING_PERIOD = 6.4;
  localparam int LANE_RESET_CYCLES = 32;
  localparam int CORE_RESET_CYCLES = 219;
  localparam int RING_RESET_CYCLES = 16;
  localparam int PREROLL_BYTES = 256;
  localparam int DRAIN_CYCLES = 600;
  localparam int ALIGN_TIMEOUT = 6000;
  localparam int EXIT_CYCLE_LIMIT = 100000;
  localparam real EXIT_SKEW_BYTES = 24.0;
  localparam real EXIT_PHASE_SPACING_PS = 100.0;
  localparam real LINE_GBPS_GOAL = 39.8;
  localparam logic [63:0] IDLE_ENTRY = 64'h2;
  localparam int MODE_WINDOW_CYCLES = 8192;
  localparam int ZONE_OLD = 0;
  localparam int ZONE_NEW = 1;
  localparam int ZONE_INSIDE = 2;
  localparam int ZONE_EDGE = 3;
  localparam int ZONE_NONE = 4;
  localparam int PLANTED = 0;
  localparam int PLANT_LEAD_WORDS = 200;
  localparam int LAST_A1_BYTE = 94;
  localparam int BEFORE_PATTERN_BYTES = -1500;
  localparam int AFTER_PATTERN_BYTES = 500;
  localparam int ROUND_GAP_BYTES = 8000;

  // clocks and resets

  real core_period = 0.941;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic [7:0] lane_clk = 0;
  bit [7:0] lane_pause = 0;
  bit core_pause = 0;
  bit ring_pause = 0;
  bit clocks_go = 0;
  longint core_cycles = 0;

  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic [7:0] lane_rst_n = 0;

  logic [15:0] lane_data [8];
  logic [7:0] ring_in;
  logic [7:0] ring_out;
  logic map_valid;
  logic [63:0] map_data;
  logic [7:0] map_spe;
  logic [7:0] map_j1;
  logic [7:0] map_ais;
  logic [203:0] scan_out;

  initial begin
    int total_ps;
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.941;
    total_ps = $rtoi(core_period * 1000.0 + 0.5);
    high = (total_ps / 2) / 1000.0;
    low = (total_ps - total_ps / 2) / 1000.0;
    wait (clocks_go);
    // a paused core clock keeps its phase
    forever begin
      #(low);
      if (!core_pause)
        core_clk = 1;
      #(high) core_clk = 0;
    end
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  initial begin
    wait (clocks_go);
    #1.3;
    forever begin
      if (!ring_pause)
        ring_clk = 1;
      #(RING_PERIOD / 2.0) ring_clk = 0;
      #(RING_PERIOD / 2.0);
    end
  end

  // a paused lane clock keeps its phase
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    initial begin
      wait (clocks_go);
      #(lane_phase_ps[lane] / 1000.0);
      forever begin
        if (!lane_pause[lane])
          lane_clk[lane] = 1;
        #1.607 lane_clk[lane] = 0;
        #1.608;
      end
    end

    lane_source #(.LANE(lane)) u_source (
      .lane_clk  (lane_clk[lane]),
      .lane_data (lane_data[lane])
    );
  end

  // design

  hpt_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lane_clk0    (lane_clk[0]),
    .lane_clk1    (lane_clk[1]),
    .lane_clk2    (lane_clk[2]),
    .lane_clk3    (lane_clk[3]),
    .lane_clk4    (lane_clk[4]),
    .lane_clk5    (lane_clk[5]),
    .lane_clk6    (lane_clk[6]),
    .lane_clk7    (lane_clk[7]),
    .lane_rst_n0  (lane_rst_n[0]),
    .lane_rst_n1  (lane_rst_n[1]),
    .lane_rst_n2  (lane_rst_n[2]),
    .lane_rst_n3  (lane_rst_n[3]),
    .lane_rst_n4  (lane_rst_n[4]),
    .lane_rst_n5  (lane_rst_n[5]),
    .lane_rst_n6  (lane_rst_n[6]),
    .lane_rst_n7  (lane_rst_n[7]),
    .lane_data0   (lane_data[0]),
    .lane_data1   (lane_data[1]),
    .lane_data2   (lane_data[2]),
    .lane_data3   (lane_data[3]),
    .lane_data4   (lane_data[4]),
    .lane_data5   (lane_data[5]),
    .lane_data6   (lane_data[6]),
    .lane_data7   (lane_data[7]),
    .map_valid    (map_valid),
    .map_data     (map_data),
    .map_spe      (map_spe),
    .map_j1       (map_j1),
    .map_ais      (map_ais),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (204'd0),
    .scan_out     (scan_out)
  );

  ring_host u_ring (
    .ring_clk (ring_clk),
    .ring_in  (ring_in),
    .ring_out (ring_out)
  );

  map_scoreboard u_scoreboard (
    .core_clk  (core_clk),
    .map_valid (map_valid),
    .map_data  (map_data),
    .map_spe   (map_spe),
    .map_j1    (map_j1),
    .map_ais   (map_ais)
  );

  // no mapper word may come while quiet is set
  bit quiet = 0;

  always @(posedge core_clk)
    if (quiet && map_valid === 1'b1)
      fail("mapper: valid word while the core is in reset or alignment is lost");

  // case actions, read from the same case file as the scenario

  typedef struct {
    int target;
    int first;
    int last;
    logic [63:0] entry;
  } fill_t;

  typedef struct {
    int channel;
    int select;
    logic [127:0] value;
    logic [127:0] other;
    logic [127:0] mask;
    int at_frame;
    int at_row;
    int at_j;
    int frame;
    int row;
    int column;
    bit has_other;
    int event_lane;
    int event_index;
    int zone;
  } monitor_t;

  typedef struct {
    int channel;
    int lane;
    int index;
    int zone;
  } mode_byte_t;

  typedef struct {
    int round;
    int lane;
    int kind;
    int sample_edge;
    int cycles;
    int frame;
    int in_frame;
  } framer_reset_t;

  typedef struct {
    int lane;
    int local_channel;
    logic [63:0] value;
    logic [63:0] mask;
    int frame;
    int row;
    int j;
  } pointer_t;

  fill_t fills [$];
  monitor_t monitor_writes [$];
  monitor_t monitor_checks [$];
  monitor_t monitor_either [$];
  pointer_t pointer_checks [$];
  pointer_t pointer_writes [$];
  fill_t traffic_fills [$];
  pointer_t traffic_fill_at [$];
  int restart_delay [8];
  logic [23:0] register_writes [$];
  logic [31:0] register_checks [$];
  int checkpoint_frame = 1;
  int checkpoint_row = 0;
  int checkpoint_j = 0;
  bit freeze_set = 0;
  int freeze_frame = 0;
  int freeze_row = 0;
  int freeze_j = 0;
  string test_name = "workload";
  int seed = 1;

  // write of PM_CONTROL in traffic, and the bytes placed against it
  bit mode_write_set = 0;
  int mode_frame = 0;
  int mode_row = 0;
  int mode_j = 0;
  logic [7:0] mode_value = 0;
  bit mode_written = 0;
  longint mode_request_bits [8];
  longint mode_answer_bits [8];
  mode_byte_t mode_bytes [$];
  int zone_count [3];

  // core reset in traffic, and the frame on which the lanes start again
  bit core_reset_set = 0;
  int core_reset_frame = 0;
  int core_reset_row = 0;
  int core_reset_j = 0;
  int restart_frame = 0;

  // lane resets against the framer
  framer_reset_t framer_resets [$];

  function automatic void load_actions(string name);
    int file;
    string text;
    string key;
    int count;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int g;
    int h;
    int k;
    int lane;
    int index;
    int zone;
    logic [127:0] wide_other;
    mode_byte_t mode_record;
    logic [63:0] entry;
    logic [63:0] mask;
    logic [127:0] wide;
    logic [127:0] wide_mask;
    fill_t fill_record;
    monitor_t monitor_record;
    pointer_t pointer_record;
    file = $fopen(name, "r");
    if (file == 0)
      return;
    while (!$feof(file)) begin
      text = "";
      count = $fgets(text, file);
      if (count <= 0)
        break;
      key = "";
      count = $sscanf(text, "%s", key);
      if (count < 1)
        continue;
      if (key == "fill") begin
        count = $sscanf(text, "%s %d %d %d %h", key, a, b, c, entry);
        fill_record.target = a;
        fill_record.first = b;
        fill_record.last = c;
        fill_record.entry = entry;
        fills.push_back(fill_record);
      end else if (key == "reg") begin
        count = $sscanf(text, "%s %h %h", key, a, b);
        register_writes.push_back({a[15:0], b[7:0]});
      end else if (key == "monwrite") begin
        count = $sscanf(text, "%s %d %d %h", key, a, b, wide);
        monitor_record.channel = a;
        monitor_record.select = b;
        monitor_record.value = wide;
        monitor_writes.push_back(monitor_record);
      end else if (key == "ptrwrite") begin
        count = $sscanf(text, "%s %d %d %h %d %d %d", key, a, b, entry, c, d, e);
        pointer_record.lane = a;
        pointer_record.local_channel = b;
        pointer_record.value = entry;
        pointer_record.mask = '1;
        pointer_record.frame = c;
        pointer_record.row = d;
        pointer_record.j = e;
        pointer_writes.push_back(pointer_record);
      end else if (key == "ptrfill") begin
        count = $sscanf(text, "%s %d %d %d %h %d %d %d", key, a, b, c, entry, d, e, f);
        fill_record.target = a;
        fill_record.first = b;
        fill_record.last = c;
        fill_record.entry = entry;
        traffic_fills.push_back(fill_record);
        pointer_record.frame = d;
        pointer_record.row = e;
        pointer_record.j = f;
        traffic_fill_at.push_back(pointer_record);
      end else if (key == "restart_delay") begin
        count = $sscanf(text, "%s %d %d", key, a, b);
        restart_delay[a] = b;
      end else if (key == "sample") begin
        count = $sscanf(text, "%s %d %d %h", key, a, b, c);
        if (lane_byte(a, longint'(b)) != 8'(c))
          fail($sformatf("bench line generator differs from the model at lane %0d byte %0d: %02h, model %02h",
                         a, b, lane_byte(a, longint'(b)), c));
      end else if (key == "checkpoint") begin
        count = $sscanf(text, "%s %d %d %d", key, checkpoint_frame, checkpoint_row, checkpoint_j);
      end else if (key == "freeze") begin
        count = $sscanf(text, "%s %d %d %d", key, freeze_frame, freeze_row, freeze_j);
        freeze_set = 1;
      end else if (key == "expect_ptr") begin
        count = $sscanf(text, "%s %d %d %h %h", key, a, b, entry, mask);
        pointer_record.lane = a;
        pointer_record.local_channel = b;
        pointer_record.value = entry;
        pointer_record.mask = mask;
        pointer_checks.push_back(pointer_record);
      end else if (key == "expect_mon" || key == "expect_mon_either") begin
        if (key == "expect_mon") begin
          count = $sscanf(text, "%s %d %d %h %h %d %d %d %d %d %d", key, a, b, wide, wide_mask, g, h, k, d, e, f);
        end else begin
          count = $sscanf(text, "%s %d %d %h %h %d %d %d", key, a, b, wide, wide_mask, d, e, f);
          g = 0;
          h = 0;
          k = 0;
        end
        monitor_record.at_frame = g;
        monitor_record.at_row = h;
        monitor_record.at_j = k;
        monitor_record.channel = a;
        monitor_record.select = b;
        monitor_record.value = wide;
        monitor_record.frame = d;
        monitor_record.row = e;
        monitor_record.column = f;
        monitor_record.has_other = 0;
        if (key == "expect_mon") begin
          monitor_record.mask = wide_mask;
          monitor_checks.push_back(monitor_record);
        end else begin
          monitor_record.other = wide_mask;
          monitor_record.mask = '1;
          monitor_either.push_back(monitor_record);
        end
      end else if (key == "expect_mode") begin
        count = $sscanf(text, "%s %d %h %h %h %d %d %d %d %d %d %d %d %d", key, a, wide, wide_other, wide_mask,
                        g, h, k, d, e, f, lane, index, zone);
        monitor_record.channel = a;
        monitor_record.select = 3;
        monitor_record.value = wide;
        monitor_record.other = wide_other;
        monitor_record.mask = wide_mask;
        monitor_record.at_frame = g;
        monitor_record.at_row = h;
        monitor_record.at_j = k;
        monitor_record.frame = d;
        monitor_record.row = e;
        monitor_record.column = f;
        monitor_record.has_other = 1;
        monitor_record.event_lane = lane;
        monitor_record.event_index = index;
        monitor_record.zone = zone;
        monitor_checks.push_back(monitor_record);
      end else if (key == "mode_byte") begin
        count = $sscanf(text, "%s %d %d %d %d", key, a, lane, index, zone);
        mode_record.channel = a;
        mode_record.lane = lane;
        mode_record.index = index;
        mode_record.zone = zone;
        mode_bytes.push_back(mode_record);
      end else if (key == "mode_write") begin
        count = $sscanf(text, "%s %d %d %d %h", key, mode_frame, mode_row, mode_j, a);
        mode_value = a[7:0];
        mode_write_set = 1;
      end else if (key == "core_reset") begin
        count = $sscanf(text, "%s %d %d %d %d", key, core_reset_frame, core_reset_row, core_reset_j, restart_frame);
        core_reset_set = 1;
      end else if (key == "expect_reg") begin
        count = $sscanf(text, "%s %h %h %h", key, a, b, c);
        register_checks.push_back({a[15:0], b[7:0], c[7:0]});
      end else if (key == "framer_reset") begin
        framer_reset_t reset_record;
        count = $sscanf(text, "%s %d %d %d %d %d %d %d", key, reset_record.round, reset_record.lane,
                        reset_record.kind, reset_record.sample_edge, reset_record.cycles, reset_record.frame,
                        reset_record.in_frame);
        framer_resets.push_back(reset_record);
      end
    end
    $fclose(file);
  endfunction

  // register access through the ring

  function automatic logic [15:0] partition_address(int lane, int register);
    return 16'(16'h1000 + 16'h100 * lane + register);
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [7:0] data,
                            output logic [7:0] answer);
    bit busy;
    bit ok;
    for (int attempt = 0; attempt < 400; attempt++) begin
      u_ring.access(write, address, data, answer, busy, ok);
      if (!ok)
        return;
      if (!busy)
        return;
      wait_core(40);
    end
    fail($sformatf("ring: %04h stayed busy", address));
  endtask

  task automatic reg_write(logic [15:0] address, logic [7:0] data);
    logic [7:0] answer;
    reg_access(1, address, data, answer);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [7:0] data);
    reg_access(0, address, 8'h00, data);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [7:0] value, logic [7:0] mask, string what);
    logic [7:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %04h read %02h, expected %02h under mask %02h", what, address, data, value, mask));
  endtask

  // pointer SRAM access

  logic [63:0] pointer_buffer [8];
  bit [7:0] pointer_buffer_known = 0;

  task automatic pointer_wait(int lane);
    logic [7:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_read(partition_address(lane, 8'h11), status);
      if (status[7:1] !== 7'd0)
        fail($sformatf("partition %0d: PTR_COMMAND read %02h", lane, status));
      if (!status[0])
        return;
    end
    fail($sformatf("partition %0d: pointer command stayed busy", lane));
  endtask

  task automatic pointer_load(int target, int first, int last, logic [63:0] entry);
    pointer_load_registers(target, first, last, entry);
    reg_write(((target == 8) ? 16'h1F00 : partition_address(target, 0)) + 16'h11, (first == last) ? 8'h02 : 8'h03);
  endtask

  task automatic pointer_load_registers(int target, int first, int last, logic [63:0] entry);
    bit same;
    logic [15:0] base;
    base = (target == 8) ? 16'h1F00 : partition_address(target, 0);
    for (int i = 0; i < 8; i++) begin
      same = 1;
      for (int lane = 0; lane < 8; lane++)
        if ((target == 8 || target == lane)
            && !(pointer_buffer_known[lane] && pointer_buffer[lane][8 * i +: 8] == entry[8 * i +: 8]))
          same = 0;
      if (!same)
        reg_write(base + 16'(8'h18 + i), entry[8 * i +: 8]);
    end
    for (int lane = 0; lane < 8; lane++)
      if (target == 8 || target == lane) begin
        pointer_buffer[lane] = entry;
        pointer_buffer_known[lane] = 1;
      end
    reg_write(base + 16'h10, 8'(first));
    if (first != last)
      reg_write(base + 16'h12, 8'(last));
  endtask

  // only the bytes under the mask are read, so the buffer is known only after a full read
  task automatic pointer_read(input int lane, input int local_channel, output logic [63:0] entry,
                              input logic [63:0] mask = '1);
    logic [7:0] data;
    entry = 0;
    reg_write(partition_address(lane, 8'h10), 8'(local_channel));
    reg_write(partition_address(lane, 8'h11), 8'h01);
    for (int i = 0; i < 8; i++)
      if (mask[8 * i +: 8] != 0) begin
        reg_read(partition_address(lane, 8'h18 + i), data);
        entry[8 * i +: 8] = data;
      end
    pointer_buffer[lane] = entry;
    pointer_buffer_known[lane] = (mask == '1);
  endtask

  task automatic pointer_expect(int lane, int local_channel, logic [63:0] value, logic [63:0] mask, string what);
    logic [63:0] entry;
    pointer_read(lane, local_channel, entry, mask);
    if ((entry & mask) !== (value & mask))
      fail($sformatf("%s: pointer entry of partition %0d channel %0d (line channel %0d) is %016h, expected %016h under mask %016h",
                     what, lane, local_channel, channel_of(lane, local_channel), entry, value, mask));
  endtask

  // path monitor access

  int monitor_channel_cached = -1;
  int monitor_select_cached = -1;

  function automatic int monitor_bytes(int select);
    return (select < 2) ? 16 : (select == 2) ? 4 : 8;
  endfunction

  task automatic monitor_point(int channel, int select);
    if (monitor_channel_cached < 0 || channel[7:0] != monitor_channel_cached[7:0])
      reg_write(16'h0010, 8'(channel));
    if (monitor_channel_cached < 0 || channel[9:8] != monitor_channel_cached[9:8])
      reg_write(16'h0011, 8'(channel >> 8));
    monitor_channel_cached = channel;
    if (select != monitor_select_cached) begin
      reg_write(16'h0012, 8'(select));
      monitor_select_cached = select;
    end
  endtask

  task automatic monitor_write(int channel, int select, logic [127:0] value);
    monitor_point(channel, select);
    for (int i = 0; i < monitor_bytes(select); i++)
      reg_write(16'(16'h0020 + i), value[8 * i +: 8]);
    reg_write(16'h0013, 8'h02);
  endtask

  task automatic monitor_fetch(input int count, output logic [127:0] value, input logic [127:0] mask = '1);
    logic [7:0] data;
    value = 0;
    for (int i = 0; i < count; i++)
      if (mask[8 * i +: 8] != 0) begin
        reg_read(16'(16'h0020 + i), data);
        value[8 * i +: 8] = data;
      end
  endtask

  task automatic monitor_read(input int channel, input int select, output logic [127:0] value,
                              input logic [127:0] mask = '1);
    monitor_point(channel, select);
    reg_write(16'h0013, 8'h01);
    monitor_fetch(monitor_bytes(select), value, mask);
  endtask

  // mapper position of a channel's byte, for ordering readbacks against events
  function automatic bit mapper_reached(int frame, int row, int j);
    if (map_frame != frame)
      return map_frame > frame;
    if (map_row != row)
      return map_row > row;
    return map_j >= j;
  endfunction

  function automatic int local_of(int channel);
    return 2 * (channel / 16) + (channel % 2);
  endfunction

  // zone of a lane byte at the pins against the write of PM_CONTROL, from the lane words on the pins
  // at the request and at the answer; a byte that either test cannot place counts as inside
  function automatic int measured_zone(int lane, int index);
    real ahead;
    ahead = real'(mode_request_bits[lane] - (8 * longint'(index) + 7)) * LANE_PERIOD / 16.0;
    if (ahead >= MODE_WINDOW_CYCLES * core_period)
      return ZONE_OLD;
    if (8 * longint'(index) >= mode_answer_bits[lane] + 32)
      return ZONE_NEW;
    return ZONE_INSIDE;
  endfunction

  function automatic string zone_name(int zone);
    case (zone)
      ZONE_OLD: return "before the window";
      ZONE_NEW: return "after the answer";
      ZONE_INSIDE: return "inside the window";
      ZONE_EDGE: return "at an edge of the window";
      default: return "away from the window";
    endcase
  endfunction

  // a byte placed in a zone by the model must be measured there; a byte at an edge takes the measured zone
  function automatic int placed_zone(int channel, int lane, int index, int zone, string what);
    int measured;
    if (zone == ZONE_NONE)
      return ZONE_OLD;
    if (!mode_written) begin
      fail($sformatf("%s: channel %0d is checked against a write of PM_CONTROL that was not made", what, channel));
      return ZONE_OLD;
    end
    measured = measured_zone(lane, index);
    zone_count[measured]++;
    if (zone != ZONE_EDGE && measured != zone)
      fail($sformatf("%s: the byte of channel %0d at lane %0d byte %0d was placed %s but came %s",
                     what, channel, lane, index, zone_name(zone), zone_name(measured)));
    return measured;
  endfunction

  task automatic monitor_expect(monitor_t check, string what);
    logic [127:0] value;
    int zone;
    bit match;
    monitor_read(check.channel, check.select, value, check.mask);
    zone = check.has_other ? placed_zone(check.channel, check.event_lane, check.event_index, check.zone, what)
                           : ZONE_OLD;
    match = (value & check.mask) === (check.value & check.mask);
    if (zone == ZONE_NEW)
      match = (value & check.mask) === (check.other & check.mask);
    else if (zone == ZONE_INSIDE)
      match = match || (value & check.mask) === (check.other & check.mask);
    if (!match && check.has_other && check.zone == ZONE_NONE)
      fail($sformatf("%s: monitor channel %0d counters are %016h, expected %016h under mask %016h with no byte near the write",
                     what, check.channel, value[63:0], check.value[63:0], check.mask[63:0]));
    else if (!match && check.has_other)
      fail($sformatf("%s: monitor channel %0d counters are %016h under mask %016h; with its byte %s, %016h counts it by the old value and %016h by the new one",
                     what, check.channel, value[63:0], check.mask[63:0], zone_name(zone), check.value[63:0],
                     check.other[63:0]));
    else if (!match)
      fail($sformatf("%s: monitor channel %0d select %0d is %032h, expected %032h under mask %032h",
                     what, check.channel, check.select, value, check.value, check.mask));
    if (check.frame < frames && mapper_reached(check.frame, check.row, check.column * 96 + local_of(check.channel)))
      fail($sformatf("%s: readback of monitor channel %0d came after its next event", what, check.channel));
  endtask

  // setup and streams

  task automatic wait_ready(string what);
    logic [7:0] data;
    reg_read(16'h0000, data);
    if (data !== 8'h68)
      fail($sformatf("%s: ID read %02h", what, data));
    monitor_channel_cached = -1;
    monitor_select_cached = -1;
  endtask

  task automatic load_state();
    pointer_buffer_known = 0;
    foreach (fills[i])
      pointer_load(fills[i].target, fills[i].first, fills[i].last, fills[i].entry);
    for (int lane = 0; lane < 8; lane++)
      pointer_wait(lane);
  endtask

  task automatic setup(string what);
    wait_ready(what);
    foreach (register_writes[i])
      reg_write(register_writes[i][23:8], register_writes[i][7:0]);
    foreach (monitor_writes[i])
      monitor_write(monitor_writes[i].channel, monitor_writes[i].select, monitor_writes[i].value);
    load_state();
  endtask

  task automatic preset(int target);
    reg_write((target == 8) ? 16'h1F01 : partition_address(target, 1), 8'h01);
  endtask

  task automatic clear_sticky();
    reg_write(16'h0001, 8'h0A);
    reg_write(16'h1F00, 8'h16);
  endtask

  task automatic start_lane(int lane, longint first_byte, int delay_bits, realtime when);
    map_ignore = 0;
    arm_bit[lane] = 8 * first_byte - longint'(delay_bits);
    arm_time[lane] = when;
    arm_request[lane] = 1;
    lane_bit[lane] = arm_bit[lane];
  endtask

  function automatic realtime next_start();
    return ($floor($realtime / LANE_PERIOD) + 2.0) * LANE_PERIOD;
  endfunction

  task automatic start_streams(int frame, int preroll);
    realtime when;
    when = next_start();
    for (int lane = 0; lane < 8; lane++)
      start_lane(lane, longint'(frame) * LANE_FRAME_BYTES - preroll, lane_delay[lane], when);
  endtask

  // time until the lanes reach the A1 bytes of a frame, in core cycles
  function automatic int cycles_to_frame(int frame);
    longint earliest;
    earliest = lane_bit[0];
    for (int lane = 1; lane < 8; lane++)
      if (lane_bit[lane] > earliest)
        earliest = lane_bit[lane];
    return int'((longint'(frame) * LANE_FRAME_BYTES * 8 - earliest) / 16 * 3215 / 941);
  endfunction

  // skew between the references of the frame that the lanes aligned on, in lane bytes
  real aligned_skew = 0;

  function automatic void measure_skew(string what);
    int earliest;
    int latest;
    earliest = 0;
    latest = 0;
    for (int lane = 1; lane < 8; lane++) begin
      if (reference_arrival[lane] < reference_arrival[earliest])
        earliest = lane;
      if (reference_arrival[lane] > reference_arrival[latest])
        latest = lane;
    end
    aligned_skew = (reference_arrival[latest] - reference_arrival[earliest]) / (LANE_PERIOD / 2.0);
    $display("%s: %0.2f bytes of skew from lane %0d to lane %0d", what, aligned_skew, earliest, latest);
  endfunction

  task automatic wait_alignment(int frame, string what);
    int alignments;
    int waited;
    int limit;
    alignments = map_alignments;
    waited = 0;
    limit = ALIGN_TIMEOUT + cycles_to_frame(frame);
    while (map_alignments == alignments && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (map_alignments == alignments)
      fail($sformatf("%s: no alignment on frame %0d", what, frame));
    else if (map_frame != frame)
      fail($sformatf("%s: aligned on frame %0d, expected %0d", what, map_frame, frame));
    else
      measure_skew(what);
  endtask

  task automatic wait_position(int frame, int row, int j, string what);
    while (!mapper_reached(frame, row, j)) begin
      @(posedge core_clk);
      if (!map_aligned && map_gap > 1000) begin
        fail($sformatf("%s: mapper stopped before frame %0d row %0d byte %0d", what, frame, row, j));
        return;
      end
    end
  endtask

  task automatic bring_up(string what, bit map_checks = 0);
    core_rst_n = 0;
    ring_rst_n = 0;
    lane_rst_n = 0;
    clocks_go = 1;
    fork
      begin
        #(LANE_RESET_CYCLES * LANE_PERIOD);
        lane_rst_n = 8'hFF;
      end
      begin
        #(RING_RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1;
      end
      begin
        wait_core(CORE_RESET_CYCLES);
        core_rst_n = 1;
      end
    join
    wait_core(20);
    u_scoreboard.enabled = 1;
    if (map_checks)
      register_map_checks(what);
    setup(what);
  endtask

  task automatic align(int frame, string what);
    preset(8);
    wait_core(30);
    start_streams(frame, PREROLL_BYTES);
    wait_alignment(frame, what);
    wait_core(50);
    clear_sticky();
  endtask

  // every lane clock stops before the case's freeze point, so that a long readback sees no later event
  task automatic stop_lanes(string what);
    if (mapper_reached(freeze_frame, freeze_row, freeze_j))
      fail($sformatf("%s: the line passed frame %0d row %0d byte %0d before the lanes were stopped",
                     what, freeze_frame, freeze_row, freeze_j));
    note($sformatf("%s: lanes stopped at frame %0d row %0d byte %0d", what, map_frame, map_row, map_j));
    lane_pause = 8'hFF;
    map_ignore = 1;
    wait_core(DRAIN_CYCLES);
  endtask

  task automatic frozen_readbacks(string what);
    wait_position(checkpoint_frame, checkpoint_row, checkpoint_j, what);
    wait_core(DRAIN_CYCLES);
    foreach (register_checks[i])
      reg_expect(register_checks[i][31:16], register_checks[i][15:8], register_checks[i][7:0], what);
    stop_lanes(what);
    foreach (pointer_checks[i])
      pointer_expect(pointer_checks[i].lane, pointer_checks[i].local_channel, pointer_checks[i].value,
                     pointer_checks[i].mask, what);
    foreach (monitor_checks[i]) begin
      if (!mapper_reached(monitor_checks[i].at_frame, monitor_checks[i].at_row, monitor_checks[i].at_j))
        fail($sformatf("%s: monitor check of channel %0d is due after the lanes stop", what, monitor_checks[i].channel));
      monitor_expect(monitor_checks[i], what);
    end
  endtask

  // monitor checks wait for their own point of the line, the rest follow the last
  task automatic readbacks(string what);
    longint first_cycle;
    int first_access;
    first_cycle = core_cycles;
    first_access = u_ring.accesses;
    if (freeze_set)
      frozen_readbacks(what);
    else
      traffic_readbacks(what);
    note($sformatf("%s: %0d ring accesses in %0d core cycles of readback", what, u_ring.accesses - first_access,
                   core_cycles - first_cycle));
  endtask

  task automatic traffic_readbacks(string what);
    foreach (monitor_checks[i]) begin
      if (!mapper_reached(monitor_checks[i].at_frame, monitor_checks[i].at_row, monitor_checks[i].at_j)) begin
        wait_position(monitor_checks[i].at_frame, monitor_checks[i].at_row, monitor_checks[i].at_j, what);
        wait_core(DRAIN_CYCLES);
      end
      monitor_expect(monitor_checks[i], what);
    end
    if (!mapper_reached(checkpoint_frame, checkpoint_row, checkpoint_j)) begin
      wait_position(checkpoint_frame, checkpoint_row, checkpoint_j, what);
      wait_core(DRAIN_CYCLES);
    end
    foreach (pointer_checks[i])
      pointer_expect(pointer_checks[i].lane, pointer_checks[i].local_channel, pointer_checks[i].value,
                     pointer_checks[i].mask, what);
    foreach (register_checks[i])
      reg_expect(register_checks[i][31:16], register_checks[i][15:8], register_checks[i][7:0], what);
  endtask

  // resets of one domain, released at a chosen phase of another clock

  task automatic release_at_phase(int clock, real fraction);
    case (clock)
      0: begin
        @(posedge core_clk);
        #(core_period * fraction);
      end
      1: begin
        @(posedge lane_clk[0]);
        #(LANE_PERIOD * fraction);
      end
      default: begin
        @(posedge ring_clk);
        #(RING_PERIOD * fraction);
      end
    endcase
  endtask

  task automatic lane_reset(int lane, real fraction);
    lane_rst_n[lane] = 0;
    #(LANE_RESET_CYCLES * LANE_PERIOD + LANE_PERIOD);
    release_at_phase(0, fraction);
    lane_rst_n[lane] = 1;
  endtask

  task automatic all_lanes_reset(real fraction);
    lane_rst_n = 0;
    #(LANE_RESET_CYCLES * LANE_PERIOD + LANE_PERIOD);
    release_at_phase(0, fraction);
    lane_rst_n = 8'hFF;
  endtask

  task automatic core_reset(real fraction);
    core_rst_n = 0;
    #(CORE_RESET_CYCLES * core_period);
    release_at_phase(1, fraction);
    core_rst_n = 1;
  endtask

  task automatic ring_reset(real fraction);
    ring_rst_n = 0;
    #(RING_RESET_CYCLES * RING_PERIOD + RING_PERIOD);
    release_at_phase(0, fraction);
    ring_rst_n = 1;
  endtask

  // every reset at its minimum length, released together
  task automatic all_resets(real fraction);
    lane_rst_n = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    fork
      begin
        #(LANE_RESET_CYCLES * LANE_PERIOD + LANE_PERIOD);
        lane_rst_n = 8'hFF;
      end
      begin
        #(RING_RESET_CYCLES * RING_PERIOD + RING_PERIOD);
        ring_rst_n = 1;
      end
      begin
        #(CORE_RESET_CYCLES * core_period);
        release_at_phase(2, fraction);
        core_rst_n = 1;
      end
    join
  endtask

  // one attempt in the first ring cycle after a reset ends; a busy answer is
  // accepted, a wrong one never.  The ring node takes bytes only from the
  // fourth edge after its own reset, so there a missing answer is accepted
  // and the host asks again.
  task automatic first_read(logic [15:0] address, logic [7:0] value, logic [7:0] mask, string what,
                            bit ring = 0);
    logic [7:0] answer;
    bit busy;
    bit ok;
    u_ring.access(0, address, 8'h00, answer, busy, ok, 1, ring);
    if (!ok && ring)
      reg_read(address, answer);
    else if (!ok)
      fail($sformatf("%s: no answer to the first access after reset", what));
    else if (busy)
      return;
    if ((answer & mask) !== (value & mask))
      fail($sformatf("%s: first access after reset read %02h from %04h, expected %02h under mask %02h",
                     what, answer, address, value, mask));
  endtask

  task automatic partition_flags_clear(string what);
    for (int lane = 0; lane < 8; lane++)
      reg_expect(partition_address(lane, 0), 8'h00, 8'h06, what);
  endtask

  // the ends of the swept ranges, and one spare pointer entry
  task automatic idle_checks(string what);
    logic [127:0] value;
    pointer_expect(0, 0, IDLE_ENTRY, '1, what);
    pointer_expect(7, 95, IDLE_ENTRY, '1, what);
    pointer_expect(3, 127, IDLE_ENTRY, '1, what);
    for (int select = 1; select < 4; select++) begin
      monitor_read((select == 2) ? 767 : 701 + select, select, value);
      if (value !== 0)
        fail($sformatf("%s: monitor select %0d is %032h after the sweep", what, select, value));
    end
    monitor_read(0, 0, value);
    if (value !== 0)
      fail($sformatf("%s: monitor channel 0 expected trace is %032h after the sweep", what, value));
  endtask

  // register map checks, from the reset values on, before a run loads its state

  localparam logic [63:0] FILL_PATTERN = 64'h0123_4567_89AB_CDEF;
  localparam int SWEEP_CYCLES = 262;
  localparam int CUT_STEPS = 9;
  localparam real CUT_STEP_NS = 4.7;

  function automatic bit listed(logic [15:0] address);
    logic [7:0] register;
    register = address[7:0];
    if (address[15:8] == 8'h00)
      return register <= 8'h05 || (register >= 8'h10 && register <= 8'h13) || register[7:4] == 4'h2;
    if (address[15:11] == 5'b00010 || address[15:8] == 8'h1F)
      return register <= 8'h02 || (register >= 8'h10 && register <= 8'h12) || register[7:3] == 5'b00011;
    return 0;
  endfunction

  function automatic logic [7:0] data_pattern(int index);
    return 8'(8'h81 + 8'h13 * index);
  endfunction

  task automatic reset_value_checks(string what);
    for (int address = 1; address <= 5; address++)
      reg_expect(16'(address), 8'h00, 8'hFF, what);
    for (int address = 16'h0010; address <= 16'h0013; address++)
      reg_expect(16'(address), 8'h00, 8'hFF, what);
    for (int i = 0; i < 16; i++)
      reg_expect(16'(16'h0020 + i), 8'h00, 8'hFF, what);
    for (int register = 0; register < 32; register++)
      if (listed(partition_address(6, register)))
        reg_expect(partition_address(6, register), 8'h00, 8'hFF, what);
  endtask

  // lane resets of different lanes 26 cycles apart, so that each fault restarts alignment by itself
  bit [7:0] reset_request = 0;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_reset
    initial forever begin
      wait (reset_request[lane]);
      lane_reset(lane, 0.5);
      reset_request[lane] = 0;
    end
  end

  task automatic lane_resets(int count);
    for (int i = 0; i < count; i++) begin
      wait (!reset_request[i % 8]);
      reset_request[i % 8] = 1;
      wait_core(26);
    end
    wait (reset_request == 0);
    wait_core(70);
  endtask

  task automatic restart_checks(string what);
    reg_write(16'h0004, 8'h5A);
    reg_expect(16'h0004, 8'h00, 8'hFF, what);
    lane_resets(1);
    reg_expect(16'h0004, 8'h01, 8'hFF, $sformatf("%s after one restart", what));
    lane_resets(65);
    reg_expect(16'h0004, 8'h42, 8'hFF, $sformatf("%s after 66 restarts", what));
    lane_resets(190);
    reg_expect(16'h0004, 8'hFF, 8'hFF, $sformatf("%s after 256 restarts", what));
    reg_expect(16'h0001, 8'h00, 8'hFF, $sformatf("%s after 256 restarts", what));
  endtask

  // the values written last stay for the alias checks, so that a decode fault reads nonzero
  task automatic write_read_checks(string what);
    logic [7:0] patterns [2] = '{8'hA5, 8'h5A};
    foreach (patterns[i]) begin
      reg_write(16'h0003, patterns[i]);
      reg_write(16'h0010, ~patterns[i]);
      reg_expect(16'h0003, patterns[i], 8'hFF, what);
      reg_expect(16'h0010, ~patterns[i], 8'hFF, what);
    end
    reg_write(16'h0011, 8'hFE);
    reg_expect(16'h0011, 8'h02, 8'hFF, what);
    reg_write(16'h0011, 8'hFD);
    reg_expect(16'h0011, 8'h01, 8'hFF, what);
    for (int select = 1; select < 4; select++) begin
      reg_write(16'h0012, 8'(select));
      reg_expect(16'h0012, 8'(select), 8'hFF, what);
    end
    reg_write(16'h0012, 8'hFC);
    reg_expect(16'h0012, 8'h00, 8'hFF, what);
    reg_write(16'h0012, 8'hFF);
    reg_expect(16'h0012, 8'h03, 8'hFF, what);
    reg_write(16'h0005, 8'h01);
    for (int i = 0; i < 16; i++)
      reg_write(16'(16'h0020 + i), data_pattern(i));
    for (int i = 0; i < 16; i++)
      reg_expect(16'(16'h0020 + i), data_pattern(i), 8'hFF, what);
    monitor_channel_cached = -1;
    monitor_select_cached = -1;
  endtask

  // unlisted addresses one bit away from a top register read 0x00, and writes there change nothing
  task automatic alias_checks(string what);
    logic [15:0] registers [12] = '{16'h0000, 16'h0001, 16'h0002, 16'h0003, 16'h0004, 16'h0005,
                                    16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0020, 16'h002F};
    bit done [logic [15:0]];
    logic [15:0] other;
    foreach (registers[i])
      for (int b = 0; b < 16; b++) begin
        other = registers[i] ^ (16'h0001 << b);
        if ((b < 8 || registers[i] == 16'h0000) && !listed(other) && !done.exists(other)) begin
          done[other] = 1;
          reg_expect(other, 8'h00, 8'hFF, what);
        end
      end
    for (int register = 3; register <= 4; register++)
      for (int b = 0; b < 8; b++) begin
        other = 16'(register) ^ (16'h0001 << b);
        if (!listed(other))
          reg_write(other, 8'hFF);
      end
    reg_expect(16'h0003, 8'h5A, 8'hFF, what);
    reg_expect(16'h0004, 8'hFF, 8'hFF, what);
  endtask

  // STATUS reads 0x00 here, and the written bits of the partition's STATUS are its bits that are not W1C
  task automatic read_only_checks(string what);
    logic [7:0] held;
    logic [7:0] status;
    reg_write(16'h0000, 8'hFF);
    reg_expect(16'h0000, 8'h68, 8'hFF, what);
    reg_read(16'h0002, held);
    reg_write(16'h0002, ~held);
    reg_expect(16'h0002, held, 8'hFF, what);
    reg_write(16'h0001, 8'hF5);
    reg_expect(16'h0001, 8'h00, 8'hFF, what);
    reg_read(partition_address(6, 0), status);
    reg_write(partition_address(6, 0), ~status & 8'hE9);
    reg_expect(partition_address(6, 0), status, 8'hFF, what);
    reg_write(16'h0004, 8'hFF);
    reg_expect(16'h0004, 8'h00, 8'hFF, what);
  endtask

  // values other than 1 and 2 leave the buffer and the entry alone, and the swept entry reads zero
  task automatic command_value_checks(string what);
    logic [7:0] values [6] = '{8'h00, 8'h03, 8'h80, 8'h81, 8'h82, 8'hFF};
    foreach (values[i])
      reg_write(16'h0013, values[i]);
    reg_expect(16'h0013, 8'h00, 8'hFF, what);
    for (int i = 0; i < 16; i += 5)
      reg_expect(16'(16'h0020 + i), data_pattern(i), 8'hFF, what);
    reg_write(16'h0013, 8'h01);
    reg_expect(16'h0013, 8'h00, 8'hFF, what);
    for (int i = 0; i < 16; i += 5)
      reg_expect(16'(16'h0020 + i), 8'h00, 8'hFF, what);
  endtask

  // channel 768 would be entry 256 of bank 0, so a command let through there
  // would reach channel 0's entry in a macro of 256 entries
  task automatic channel_range_checks(string what);
    for (int i = 0; i < 16; i += 5)
      reg_write(16'(16'h0020 + i), data_pattern(i));
    reg_write(16'h0010, 8'h00);
    reg_write(16'h0011, 8'h03);
    reg_write(16'h0013, 8'h01);
    for (int i = 0; i < 16; i += 5)
      reg_expect(16'(16'h0020 + i), data_pattern(i), 8'hFF, what);
    reg_write(16'h0013, 8'h02);
    reg_expect(16'h0013, 8'h00, 8'hFF, what);
    reg_write(16'h0011, 8'h00);
    reg_write(16'h0013, 8'h01);
    for (int i = 0; i < 16; i += 5)
      reg_expect(16'(16'h0020 + i), 8'h00, 8'hFF, what);
  endtask

  // a fill of 128 entries outlasts the ring's round trip, so the writes after it wait for it
  task automatic pointer_wait_checks(int lane, string what);
    for (int i = 0; i < 8; i++)
      reg_write(partition_address(lane, 8'h18 + i), FILL_PATTERN[8 * i +: 8]);
    reg_write(partition_address(lane, 8'h10), 8'd0);
    reg_write(partition_address(lane, 8'h12), 8'd127);
    reg_write(partition_address(lane, 8'h11), 8'h03);
    reg_write(partition_address(lane, 8'h18), 8'h5A);
    reg_write(partition_address(lane, 8'h10), 8'd100);
    reg_expect(partition_address(lane, 8'h18), 8'h5A, 8'hFF, what);
    reg_expect(partition_address(lane, 8'h10), 8'd100, 8'hFF, what);
    reg_expect(partition_address(lane, 8'h12), 8'd127, 8'hFF, what);
    reg_expect(partition_address(lane, 8'h11), 8'h00, 8'hFF, what);
    pointer_expect(lane, 0, FILL_PATTERN, 64'hFF00_0000_0000_00FF, what);
    pointer_expect(lane, 127, FILL_PATTERN, '1, what);
    pointer_buffer_known[lane] = 0;
  endtask

  // a core reset that meets a write on its way through the node: busy, or the normal answer
  // when the write ended first, and the first access after the sweep is executed
  task automatic cut_access_checks(string what);
    logic [7:0] answer;
    logic [7:0] data;
    bit busy;
    bit ok;
    int cut;
    cut = 0;
    for (int step = 0; step < CUT_STEPS; step++) begin
      fork
        begin
          u_ring.access(1, 16'h0003, 8'h3C, answer, busy, ok);
          if (!ok)
            fail($sformatf("%s: no answer to a write that a core reset met", what));
          else if (busy)
            cut++;
        end
        begin
          @(posedge ring_clk iff ring_in[7]);
          #(CUT_STEP_NS * step);
          core_reset(phase(step));
        end
      join
      wait_core(SWEEP_CYCLES);
      repeat (4) @(posedge ring_clk);
      u_ring.access(0, 16'h0003, 8'h00, data, busy, ok);
      if (!ok || busy)
        fail($sformatf("%s: the first read after the sweep, %0.1f ns into the write, was %s", what,
                       CUT_STEP_NS * step, ok ? "answered busy" : "not answered"));
      else if (data !== 8'h00)
        fail($sformatf("%s: EXPECTED_C2 read %02h after the core reset", what, data));
    end
    note($sformatf("%s: %0d of %0d writes answered busy", what, cut, CUT_STEPS));
    if (cut == 0)
      fail($sformatf("%s: the core reset cut no write", what));
  endtask

  task automatic register_map_checks(string what);
    wait_ready(what);
    reset_value_checks($sformatf("%s reset value", what));
    restart_checks($sformatf("%s restart count", what));
    write_read_checks($sformatf("%s read-back", what));
    alias_checks($sformatf("%s unlisted address", what));
    read_only_checks($sformatf("%s read-only register", what));
    command_value_checks($sformatf("%s monitor command value", what));
    channel_range_checks($sformatf("%s monitor channel above 767", what));
    pointer_wait_checks(2, $sformatf("%s pointer access during a fill", what));
    cut_access_checks($sformatf("%s core reset during an access", what));
    wait_ready(what);
  endtask

  // runs

  task automatic run_workload();
    bring_up("workload");
    align(1, "workload");
    readbacks("workload");
  endtask

  task automatic check_phases(string what);
    real apart;
    for (int lane = 0; lane < 8; lane++)
      for (int other = lane + 1; other < 8; other++) begin
        apart = (lane_phase_ps[lane] > lane_phase_ps[other]) ? lane_phase_ps[lane] - lane_phase_ps[other]
                                                              : lane_phase_ps[other] - lane_phase_ps[lane];
        if (apart > LANE_PERIOD * 500.0)
          apart = LANE_PERIOD * 1000.0 - apart;
        if (apart < EXIT_PHASE_SPACING_PS)
          fail($sformatf("%s: lanes %0d and %0d are %0.0f ps apart in phase", what, lane, other, apart));
      end
  endtask

  // the limit counts from the loaded pointer state, before the framer preset. Sticky flags
  // are never cleared, so the status read at the end covers the whole run.
  task automatic run_exit();
    longint start;
    bring_up("exit");
    start = core_cycles;
    check_phases("exit");
    preset(8);
    wait_core(30);
    start_streams(1, PREROLL_BYTES);
    wait_alignment(1, "exit");
    if (aligned_skew < EXIT_SKEW_BYTES || aligned_skew >= EXIT_SKEW_BYTES + 1.0)
      fail($sformatf("exit: %0.2f bytes of skew, not %0.0f", aligned_skew, EXIT_SKEW_BYTES));
    readbacks("exit");
    if (map_alignments != 1)
      fail($sformatf("exit: %0d alignments, expected one", map_alignments));
    $display("exit: %0.3f Gb/s on the mapper bus", u_scoreboard.line_gbps());
    if (u_scoreboard.line_gbps() < LINE_GBPS_GOAL)
      fail($sformatf("exit: %0.3f Gb/s on the mapper bus, below %0.1f", u_scoreboard.line_gbps(), LINE_GBPS_GOAL));
    $display("exit: %0d core cycles from the loaded state", core_cycles - start);
    if (core_cycles - start > EXIT_CYCLE_LIMIT)
      fail($sformatf("exit: the run took %0d core cycles from the loaded state, more than %0d",
                     core_cycles - start, EXIT_CYCLE_LIMIT));
  endtask

  task automatic run_monitor();
    bring_up("monitor");
    align(1, "monitor");
    readbacks("monitor");
  endtask

  // the old streams stop first, so that the preset can only catch the new ones
  task automatic stop_streams();
    map_ignore = 1;
    for (int lane = 0; lane < 8; lane++)
      stop_request[lane] = 1;
    wait_core(10);
  endtask

  task automatic restart_lanes(real fraction);
    stop_streams();
    all_lanes_reset(fraction);
    preset(8);
    wait_core(30);
    clear_sticky();
  endtask

  task automatic run_b3();
    logic [7:0] data;
    bring_up("b3");
    align(1, "b3");
    wait_position(1, 0, 4800, "b3");
    stop_streams();
    fork
      all_lanes_reset(0.3);
      begin
        wait_core(100);
        quiet = 1;
      end
    join
    preset(8);
    reg_expect(16'h0001, 8'h08, 8'h09, "b3 after the lane resets");
    reg_read(16'h0004, data);
    if (data == 0)
      fail("b3: restart count did not advance");
    quiet = 0;
    start_streams(2, PREROLL_BYTES);
    wait_alignment(2, "b3");
    wait_core(50);
    clear_sticky();
    readbacks("b3");
  endtask

  task automatic run_regaccess();
    logic [7:0] data;
    logic [7:0] broadcast;
    logic [127:0] value;
    int channel;
    bring_up("regaccess", 1);
    u_ring.forward_check(5'd3, 16'h1234, 8'hA5);
    u_ring.forward_check(5'd1, 16'h0000, 8'h00);
    reg_read(16'h1000, data);
    reg_read(16'h1F00, broadcast);
    if (data !== broadcast)
      fail($sformatf("regaccess: broadcast read %02h, partition 0 read %02h", broadcast, data));
    align(1, "regaccess");

    // a monitor read issued while each pointer group's J1 events flow
    foreach (monitor_either[i]) begin
      channel = monitor_either[i].channel;
      monitor_point(channel, monitor_either[i].select);
      wait_position(monitor_either[i].frame, monitor_either[i].row,
                    monitor_either[i].column * 96 + local_of(channel) - 40 + 20 * i, "regaccess");
      reg_write(16'h0013, 8'h01);
      reg_expect(16'h0013, 8'h00, 8'hFF, "regaccess: command status after its answer");
      monitor_fetch(monitor_bytes(monitor_either[i].select), value);
      if (value !== monitor_either[i].value && value !== monitor_either[i].other)
        fail($sformatf("regaccess: monitor read of channel %0d during its event gave %032h, expected %032h or %032h",
                       channel, value, monitor_either[i].value, monitor_either[i].other));
    end

    // pointer writes while the channel's bytes flow; the marks change at one
    // byte between the command and its completion
    foreach (pointer_writes[i]) begin
      channel = channel_of(pointer_writes[i].lane, pointer_writes[i].local_channel);
      wait_position(pointer_writes[i].frame, pointer_writes[i].row, pointer_writes[i].j, "regaccess");
      for (int b = 0; b < 8; b++)
        reg_write(partition_address(pointer_writes[i].lane, 8'h18 + b), pointer_writes[i].value[8 * b +: 8]);
      reg_write(partition_address(pointer_writes[i].lane, 8'h10), 8'(pointer_writes[i].local_channel));
      alt_frame[channel] = state_index(map_frame, map_row);
      alt_state[channel] = pointer_writes[i].value[1:0];
      alt_pointer[channel] = pointer_writes[i].value[11:2];
      alt_from[channel] = $realtime;
      alt_to[channel] = $realtime + 1.0e6;
      alt_seen[channel] = 0;
      alt_active[channel] = 1;
      reg_write(partition_address(pointer_writes[i].lane, 8'h11), 8'h02);
      pointer_wait(pointer_writes[i].lane);
      alt_to[channel] = $realtime + 30.0 * core_period;
      pointer_buffer_known[pointer_writes[i].lane] = 0;
    end
    readbacks("regaccess");
  endtask

  // PM_CONTROL keeps bit 0 and reads 0 in bits 7:1; the setup has written 0x01
  task automatic pm_control_checks(string what);
    logic [7:0] label;
    reg_expect(16'h0005, 8'h01, 8'hFF, what);
    reg_read(16'h0003, label);
    reg_write(16'h0005, 8'hFF);
    reg_expect(16'h0005, 8'h01, 8'hFF, what);
    reg_write(16'h0005, 8'hFE);
    reg_expect(16'h0005, 8'h00, 8'hFF, what);
    reg_write(16'h0005, 8'h01);
    reg_expect(16'h0005, 8'h01, 8'hFF, what);
    reg_write(16'h0005, 8'h00);
    reg_expect(16'h0005, 8'h00, 8'hFF, what);
    reg_expect(16'h0003, label, 8'hFF, what);
    reg_expect(16'h0006, 8'h00, 8'hFF, what);
    reg_write(16'h0005, 8'h01);
    reg_expect(16'h0005, 8'h01, 8'hFF, what);
  endtask

  task automatic run_block_count();
    bring_up("block_count");
    align(1, "block_count");
    readbacks("block_count");
  endtask

  // the write of PM_CONTROL in traffic, with the lane positions at its request and its answer
  task automatic write_mode(string what);
    logic [7:0] answer;
    bit busy;
    bit ok;
    u_ring.access(1, 16'h0005, mode_value, answer, busy, ok);
    if (!ok || busy) begin
      fail($sformatf("%s: the write of PM_CONTROL in traffic was %s", what, ok ? "answered busy" : "not answered"));
      return;
    end
    mode_request_bits = u_ring.request_bits;
    mode_answer_bits = u_ring.answer_bits;
    mode_written = 1;
    note($sformatf("%s: PM_CONTROL written at mapper frame %0d row %0d byte %0d, answered %0.0f core cycles after its request",
                   what, map_frame, map_row, map_j, (u_ring.answer_time - u_ring.request_time) / core_period));
  endtask

  task automatic run_mode_change();
    bring_up("mode_change");
    if (!mode_write_set)
      fail("mode_change: the case has no write of PM_CONTROL");
    align(1, "mode_change");
    wait_position(mode_frame, mode_row, mode_j, "mode_change");
    write_mode("mode_change");
    readbacks("mode_change");
    foreach (mode_bytes[i])
      void'(placed_zone(mode_bytes[i].channel, mode_bytes[i].lane, mode_bytes[i].index, mode_bytes[i].zone,
                        "mode_change"));
    $display("mode_change: B3 and G1 bytes %0d before the window, %0d inside it, %0d after the answer",
             zone_count[ZONE_OLD], zone_count[ZONE_INSIDE], zone_count[ZONE_NEW]);
    if (zone_count[ZONE_OLD] == 0 || zone_count[ZONE_INSIDE] == 0 || zone_count[ZONE_NEW] == 0)
      fail("mode_change: a zone of the window has no byte");
  endtask

  function automatic bit position_before(int frame, int row, int j, int other_frame, int other_row, int other_j);
    if (frame != other_frame)
      return frame < other_frame;
    if (row != other_row)
      return row < other_row;
    return j < other_j;
  endfunction

  task automatic run_block_reset();
    logic [7:0] answer;
    bit busy;
    bit ok;
    monitor_t check;
    bring_up("block_reset");
    if (!core_reset_set)
      fail("block_reset: the case has no core reset");
    pm_control_checks("block_reset");
    align(1, "block_reset");

    // counts in block mode, read before the core reset
    while (monitor_checks.size() > 0
           && position_before(monitor_checks[0].at_frame, monitor_checks[0].at_row, monitor_checks[0].at_j,
                              core_reset_frame, core_reset_row, core_reset_j)) begin
      check = monitor_checks.pop_front();
      if (!mapper_reached(check.at_frame, check.at_row, check.at_j)) begin
        wait_position(check.at_frame, check.at_row, check.at_j, "block_reset");
        wait_core(DRAIN_CYCLES);
      end
      monitor_expect(check, "block_reset before the core reset");
    end

    // a core reset in block mode, and a write of PM_CONTROL in the sweep after it
    wait_position(core_reset_frame, core_reset_row, core_reset_j, "block_reset");
    fork
      core_reset(0.5);
      begin
        wait_core(30);
        quiet = 1;
      end
    join
    wait_core(100);
    u_ring.access(1, 16'h0005, 8'h01, answer, busy, ok);
    if (!ok || !busy)
      fail("block_reset: a write of PM_CONTROL during the sweep was not answered busy");
    wait_ready("block_reset after the core reset");
    reg_expect(16'h0005, 8'h00, 8'hFF, "block_reset after the core reset");
    load_state();
    restart_lanes(0.5);
    quiet = 0;
    start_streams(restart_frame, PREROLL_BYTES);
    wait_alignment(restart_frame, "block_reset after the core reset");
    wait_core(50);
    clear_sticky();
    readbacks("block_reset");
  endtask

  task automatic wait_alarm(string what);
    logic [7:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_read(16'h0001, status);
      if (status[1])
        return;
      wait_core(500);
    end
    fail($sformatf("%s: no skew alarm", what));
  endtask

  task automatic run_skew();
    realtime when;
    bring_up("skew");

    // 64 bytes between lane 0 and lane 3
    preset(8);
    wait_core(30);
    when = next_start();
    for (int lane = 0; lane < 8; lane++)
      start_lane(lane, longint'(LANE_FRAME_BYTES) - PREROLL_BYTES,
                 lane_delay[lane] + ((lane == 3) ? 384 : 0), when);
    wait_core(cycles_to_frame(1) + 500);
    wait_alarm("skew beyond capacity");

    restart_lanes(0.1);
    start_streams(2, PREROLL_BYTES);
    wait_alignment(2, "skew realign");
    wait_core(50);
    clear_sticky();
    wait_position(2, 0, 1400, "skew realign");
    reg_expect(16'h0001, 8'h01, 8'h0B, "skew realign");

    // lane 3 starts just after its frame reference, the others before theirs
    restart_lanes(0.6);
    quiet = 1;
    when = next_start();
    for (int lane = 0; lane < 8; lane++)
      start_lane(lane, longint'(3) * LANE_FRAME_BYTES + ((lane == 3) ? 230 : -PREROLL_BYTES),
                 lane_delay[lane], when);
    wait_core(cycles_to_frame(3) + 500);
    wait_alarm("references from different frames");
    quiet = 0;

    restart_lanes(0.85);
    start_streams(4, PREROLL_BYTES);
    wait_alignment(4, "skew realign");
    wait_core(50);
    clear_sticky();
    wait_position(4, 0, 1400, "skew realign");

    // lane 3 clock stops long enough for the other lanes to overflow
    lane_pause[3] = 1;
    #250.0;
    lane_pause[3] = 0;
    wait_core(200);
    quiet = 1;
    wait_core(1000);
    reg_expect(16'h0001, 8'h08, 8'h09, "lost words");
    quiet = 0;

    restart_lanes(0.35);
    start_streams(5, PREROLL_BYTES);
    wait_alignment(5, "skew realign");
    wait_core(50);
    clear_sticky();
    wait_position(5, 0, 1400, "skew realign");
    reg_expect(16'h0001, 8'h01, 8'h0B, "skew realign");
    readbacks("skew");
  endtask

  // lane clocks of the mask held for six cycles; the lanes that keep running
  // fill up by twelve bytes, the held ones run empty
  task automatic hold_lanes(logic [7:0] mask);
    @(posedge core_clk);
    lane_pause = mask;
    #(6 * LANE_PERIOD);
    lane_pause = 0;
    wait_core(150);
  endtask

  // the streams repeat their last bytes, so that the next frame start comes late
  task automatic slip_streams(int bytes);
    realtime when;
    @(posedge lane_clk[0]);
    #0.05;
    when = $realtime;
    for (int lane = 0; lane < 8; lane++) begin
      arm_bit[lane] = lane_bit[lane] + 16 - 8 * bytes;
      arm_time[lane] = when;
      arm_request[lane] = 1;
    end
  endtask

  function automatic bit lanes_past(longint bit_index);
    for (int lane = 0; lane < 8; lane++)
      if (lane_bit[lane] < bit_index)
        return 0;
    return 1;
  endfunction

  task automatic run_framing();
    bring_up("framing");

    // no preset: each framer finds frame 1 and waits to confirm it a frame later
    start_streams(1, PREROLL_BYTES);
    while (!lanes_past(8 * (longint'(LANE_FRAME_BYTES) + 400)))
      @(posedge core_clk);

    // only the lane clocks run while the framers count through two frames
    core_pause = 1;
    ring_pause = 1;
    slip_streams(64);
    while (!lanes_past(8 * (longint'(3) * LANE_FRAME_BYTES - 600)))
      @(posedge lane_clk[0]);
    core_pause = 0;
    ring_pause = 0;

    // frame 2 is missed at its expected place, found 64 bytes later and confirmed on frame 3
    wait_alignment(3, "framing");
    wait_core(50);
    clear_sticky();

    // every lane held alone, then all but that lane
    wait_position(3, 0, 600, "framing");
    for (int lane = 0; lane < 8; lane++) begin
      hold_lanes(8'(1) << lane);
      hold_lanes(~(8'(1) << lane));
    end
    reg_expect(16'h0001, 8'h01, 8'h0B, "framing after the held lane clocks");
    for (int lane = 0; lane < 8; lane++)
      reg_expect(partition_address(lane, 0), 8'h01, 8'h17, "framing after the held lane clocks");

    // fills in traffic, issued at their own mapper byte, loaded ahead
    foreach (traffic_fills[i]) begin
      pointer_buffer_known = 0;
      pointer_load_registers(traffic_fills[i].target, traffic_fills[i].first, traffic_fills[i].last,
                             traffic_fills[i].entry);
      wait_position(traffic_fill_at[i].frame, traffic_fill_at[i].row, traffic_fill_at[i].j, "framing");
      reg_write(((traffic_fills[i].target == 8) ? 16'h1F00 : partition_address(traffic_fills[i].target, 0))
                + 16'h11, (traffic_fills[i].first == traffic_fills[i].last) ? 8'h02 : 8'h03);
      pointer_buffer_known = 0;
    end

    // a restart while the descrambler is in row 3, then lane 7 earliest by about 31 bytes
    wait_position(3, 3, 1000, "framing");
    restart_lanes(0.4);
    lane_delay = restart_delay;
    start_streams(4, PREROLL_BYTES);
    wait_alignment(4, "framing after the restart");
    wait_core(50);
    clear_sticky();
    readbacks("framing");
  endtask

  function automatic real phase(int step);
    return real'((seed * 5 + step * 3) % 8) / 8.0;
  endfunction

  task automatic run_reset();
    int first_lane;
    int second_lane;
    int third_lane;
    int alignments;
    first_lane = seed % 8;
    second_lane = (seed + 3) % 8;
    third_lane = (seed + 5) % 8;
    bring_up("reset");
    // the first streams end far from a frame start, so that the resets below
    // can take their time; the lanes restart near the frame start afterwards
    preset(8);
    wait_core(30);
    start_streams(1, 40000);

    // before alignment, with words crossing every elastic buffer
    wait_core(500);
    reg_write(partition_address(first_lane, 0), 8'h16);
    lane_reset(first_lane, phase(0));
    first_read(partition_address(first_lane, 0), 8'h00, 8'h07, "lane reset");
    partition_flags_clear("lane reset");
    preset(first_lane);

    ring_reset(phase(1));
    first_read(16'h0000, 8'h68, 8'hFF, "ring reset", 1);

    reg_write(16'h0003, 8'h5A);
    core_reset(phase(2));
    first_read(16'h0003, 8'h00, 8'hFF, "core reset");
    wait_ready("core reset");
    idle_checks("core reset");
    partition_flags_clear("core reset");
    load_state();
    preset(8);

    reg_write(partition_address(second_lane, 0), 8'h16);
    lane_reset(second_lane, phase(3));
    first_read(partition_address(second_lane, 0), 8'h00, 8'h07, "lane reset");
    partition_flags_clear("lane reset");
    preset(second_lane);

    reg_write(16'h0003, 8'h5A);
    all_resets(phase(4));
    first_read(16'h0003, 8'h00, 8'hFF, "all resets");
    wait_ready("all resets");
    load_state();
    preset(8);
    if (cycles_to_frame(1) < 200)
      fail("reset: the resets before alignment ran past the frame start");
    start_streams(1, PREROLL_BYTES);

    wait_alignment(1, "reset");
    wait_core(50);
    clear_sticky();
    wait_position(1, 0, 1200, "reset");

    // in traffic: a ring reset leaves the mapper alone
    alignments = map_alignments;
    ring_reset(phase(5));
    first_read(16'h0001, 8'h01, 8'h0B, "ring reset in traffic", 1);
    wait_core(300);
    if (!map_aligned || map_alignments != alignments)
      fail("ring reset in traffic disturbed the mapper");
    reg_expect(16'h0001, 8'h01, 8'h0B, "ring reset in traffic");

    if (seed % 2) begin
      lane_reset(third_lane, phase(6));
      first_read(partition_address(third_lane, 0), 8'h00, 8'h07, "lane reset in traffic");
      wait_core(300);
      quiet = 1;
      reg_expect(16'h0001, 8'h08, 8'h09, "lane reset in traffic");
      partition_flags_clear("lane reset in traffic");
      foreach (pointer_checks[i])
        pointer_expect(pointer_checks[i].lane, pointer_checks[i].local_channel, pointer_checks[i].value,
                       pointer_checks[i].mask, "lane reset in traffic");
      reg_write(16'h0003, 8'h5A);
      core_reset(phase(7));
      first_read(16'h0003, 8'h00, 8'hFF, "core reset");
      wait_ready("core reset");
      idle_checks("core reset");
      partition_flags_clear("core reset");
    end else begin
      reg_write(16'h0003, 8'h5A);
      fork
        core_reset(phase(6));
        begin
          wait_core(30);
          quiet = 1;
        end
      join
      first_read(16'h0003, 8'h00, 8'hFF, "core reset in traffic");
      wait_ready("core reset in traffic");
      idle_checks("core reset in traffic");
      partition_flags_clear("core reset in traffic");
      reg_expect(16'h0001, 8'h00, 8'h01, "core reset in traffic");
      load_state();
      reg_write(partition_address(third_lane, 0), 8'h16);
      lane_reset(third_lane, phase(7));
      first_read(partition_address(third_lane, 0), 8'h00, 8'h07, "lane reset");
      partition_flags_clear("lane reset");
      foreach (pointer_checks[i])
        pointer_expect(pointer_checks[i].lane, pointer_checks[i].local_channel, pointer_checks[i].value,
                       pointer_checks[i].mask, "lane reset");
    end
    wait_core(500);
  endtask

  task automatic run_h3_overhead();
    bring_up("h3_overhead");
    align(1, "h3_overhead");
    readbacks("h3_overhead");
  endtask

  // each lane reset ends just after a lane clock edge (edge 0, sampled with the reset still low), and
  // the stream restarts during the reset so that the word sampled at edge k is the planted A1 word
  // or the frame's last A1 word
  framer_reset_t framer_pending [8];
  bit [7:0] framer_request = 0;

  function automatic longint pattern_bit(int frame, int bytes);
    return 8 * (longint'(frame) * LANE_FRAME_BYTES + LAST_A1_BYTE + bytes);
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : gen_framer_reset
    initial begin
      framer_reset_t reset;
      longint word_bit;
      longint release_bit;
      forever begin
        wait (framer_request[lane]);
        reset = framer_pending[lane];
        word_bit = pattern_bit(reset.frame, 0) - ((reset.kind == PLANTED) ? 16 * PLANT_LEAD_WORDS : 0);
        // the word sampled at edge k left the source at edge k - 1
        release_bit = word_bit + 16 - 16 * reset.sample_edge;
        @(posedge lane_clk[lane]);
        #0.05;
        lane_rst_n[lane] = 0;
        plant_bit[lane] = word_bit;
        plant_on[lane] = reset.kind == PLANTED;
        arm_bit[lane] = release_bit - 16 * (reset.cycles - 1);
        arm_time[lane] = $realtime;
        arm_request[lane] = 1;
        repeat (reset.cycles) @(posedge lane_clk[lane]);
        #0.05;
        if (lane_bit[lane] != release_bit)
          fail($sformatf("framer_reset: lane %0d released at stream bit %0d, expected %0d", lane, lane_bit[lane],
                         release_bit));
        lane_rst_n[lane] = 1;
        framer_request[lane] = 0;
      end
    end
  end

  function automatic string framer_case_name(framer_reset_t reset);
    return $sformatf("lane %0d, %0d reset cycles, %s at edge %0d", reset.lane, reset.cycles,
                     (reset.kind == PLANTED) ? "planted A1 and A2 words" : "last A1 word of the frame",
                     reset.sample_edge);
  endfunction

  task automatic framer_round(int round, output logic [7:0] lanes);
    lanes = 0;
    foreach (framer_resets[i])
      if (framer_resets[i].round == round) begin
        framer_pending[framer_resets[i].lane] = framer_resets[i];
        lanes[framer_resets[i].lane] = 1;
      end
    framer_request = lanes;
    wait (framer_request == 0);
  endtask

  // only the lane clocks run until every lane of the mask is that far from its frame's last A1 word
  task automatic framer_wait(logic [7:0] lanes, int frame_of [8], int bytes);
    bit reached;
    core_pause = 1;
    ring_pause = 1;
    forever begin
      reached = 1;
      for (int lane = 0; lane < 8; lane++)
        if (lanes[lane] && lane_bit[lane] < pattern_bit(frame_of[lane], bytes))
          reached = 0;
      if (reached)
        break;
      @(posedge lane_clk[0]);
    end
    core_pause = 0;
    ring_pause = 0;
    wait_core(30);
  endtask

  function automatic bit framer_current(framer_reset_t reset);
    return reset.round == framer_pending[reset.lane].round;
  endfunction

  // STATUS of each lane just before and just after the pattern of the given step after its last reset
  task automatic framer_checks(logic [7:0] lanes, int step);
    int frame_of [8];
    logic [7:0] status;
    logic [7:0] checked;
    bit expected;
    checked = 0;
    foreach (framer_resets[i])
      if (lanes[framer_resets[i].lane] && framer_current(framer_resets[i])
          && framer_resets[i].frame + step <= framer_resets[i].in_frame) begin
        frame_of[framer_resets[i].lane] = framer_resets[i].frame + step;
        checked[framer_resets[i].lane] = 1;
      end
    if (checked == 0)
      return;
    for (int side = 0; side < 2; side++) begin
      framer_wait(checked, frame_of, side ? AFTER_PATTERN_BYTES : BEFORE_PATTERN_BYTES);
      foreach (framer_resets[i])
        if (checked[framer_resets[i].lane] && framer_current(framer_resets[i])) begin
          expected = side == 1 && frame_of[framer_resets[i].lane] == framer_resets[i].in_frame;
          reg_read(partition_address(framer_resets[i].lane, 0), status);
          $display("framer_reset: %s: STATUS %02h %s the pattern of frame %0d", framer_case_name(framer_resets[i]),
                   status, side ? "after" : "before", frame_of[framer_resets[i].lane]);
          if (side == 0 && lane_bit[framer_resets[i].lane] >= pattern_bit(frame_of[framer_resets[i].lane], 0))
            fail($sformatf("framer_reset: %s: STATUS was read after the pattern of frame %0d",
                           framer_case_name(framer_resets[i]), frame_of[framer_resets[i].lane]));
          if (status[0] !== expected)
            fail($sformatf("framer_reset: %s: %s in frame %s the pattern of frame %0d, in frame from frame %0d's",
                           framer_case_name(framer_resets[i]), expected ? "not" : "already",
                           side ? "after" : "before", frame_of[framer_resets[i].lane], framer_resets[i].in_frame));
        end
    end
  endtask

  task automatic run_framer_reset();
    logic [7:0] first_lanes;
    logic [7:0] second_lanes;
    int frame_of [8];
    bring_up("framer_reset");
    align(1, "framer_reset");
    reg_expect(16'h0001, 8'h01, 8'h0B, "framer_reset before the lane resets");
    for (int lane = 0; lane < 8; lane++)
      reg_expect(partition_address(lane, 0), 8'h01, 8'h01, "framer_reset before the lane resets");
    map_ignore = 1;

    // the first round's lanes, and a second reset of a lane that the first round left in frame,
    // released well after the first round's next pattern so that the checks do not overlap
    framer_round(1, first_lanes);
    framer_checks(first_lanes, 1);
    foreach (framer_resets[i])
      if (framer_resets[i].round == 1)
        frame_of[framer_resets[i].lane] = framer_resets[i].frame + 1;
    framer_wait(first_lanes, frame_of, ROUND_GAP_BYTES);
    framer_round(2, second_lanes);
    framer_checks(first_lanes & ~second_lanes, 2);
    framer_checks(second_lanes, 1);
  endtask

  initial begin
    realtime limit;
    string case_file;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    init_scrambler();
    case_file = {"tests/cases/", test_name, ".txt"};
    load_case(case_file);
    build_b3();
    load_actions(case_file);
    limit = (test_name == "b3" || test_name == "framing" || test_name == "block_count" || test_name == "mode_change"
             || test_name == "block_reset" || test_name == "h3_overhead" || test_name == "framer_reset")
            ? 400000.0 : 200000.0;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: %s did not finish in %0.0f ns", test_name, limit));
        $finish;
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "exit": run_exit();
      "monitor": run_monitor();
      "b3": run_b3();
      "regaccess": run_regaccess();
      "skew": run_skew();
      "reset": run_reset();
      "framing": run_framing();
      "block_count": run_block_count();
      "mode_change": run_mode_change();
      "block_reset": run_block_reset();
      "h3_overhead": run_h3_overhead();
      "framer_reset": run_framer_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", core_cycles);
    if (test_name == "workload")
      $display("FIGURE line_gbps %0.3f", u_scoreboard.line_gbps());
    $display("%s: %0d core cycles, %0d mapper words checked, %0d ring accesses, %0d alignments",
             test_name, core_cycles, map_words, u_ring.accesses, map_alignments);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in %s", failures, test_name);
    $finish;
  end

endmodule
