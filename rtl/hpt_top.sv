module hpt_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lane_clk0,
  input  logic         lane_clk1,
  input  logic         lane_clk2,
  input  logic         lane_clk3,
  input  logic         lane_clk4,
  input  logic         lane_clk5,
  input  logic         lane_clk6,
  input  logic         lane_clk7,
  input  logic         lane_rst_n0,
  input  logic         lane_rst_n1,
  input  logic         lane_rst_n2,
  input  logic         lane_rst_n3,
  input  logic         lane_rst_n4,
  input  logic         lane_rst_n5,
  input  logic         lane_rst_n6,
  input  logic         lane_rst_n7,
  input  logic [15:0]  lane_data0,
  input  logic [15:0]  lane_data1,
  input  logic [15:0]  lane_data2,
  input  logic [15:0]  lane_data3,
  input  logic [15:0]  lane_data4,
  input  logic [15:0]  lane_data5,
  input  logic [15:0]  lane_data6,
  input  logic [15:0]  lane_data7,
  output logic         map_valid,
  output logic [63:0]  map_data,
  output logic [7:0]   map_spe,
  output logic [7:0]   map_j1,
  output logic [7:0]   map_ais,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [203:0] scan_in,
  output logic [203:0] scan_out
);

  // resets
  logic [7:0] lane_core_reset_n;
  logic       monitor_reset_n;
  logic       register_reset_n;
  logic       alignment_reset_n;
  logic       output_reset_n;
  logic       ring_node_reset_n;

  reset_control u_reset_control (
    .core_clock        (core_clk),
    .core_reset_n      (core_rst_n),
    .ring_clock        (ring_clk),
    .ring_reset_n      (ring_rst_n),
    .lane_core_reset_n (lane_core_reset_n),
    .monitor_reset_n   (monitor_reset_n),
    .register_reset_n  (register_reset_n),
    .alignment_reset_n (alignment_reset_n),
    .output_reset_n    (output_reset_n),
    .ring_node_reset_n (ring_node_reset_n)
  );

  // partitions
  logic [7:0]       lane_advance;
  logic [7:0]       lane_restart;
  logic [7:0][6:0]  lane_level;
  logic [7:0]       lane_held;
  logic [7:0]       lane_fault;
  logic [7:0]       ev_valid;
  logic [7:0][2:0]  ev_type;
  logic [7:0][6:0]  ev_channel;
  logic [7:0][7:0]  ev_data;
  logic [7:0]       ev_ready;
  logic [7:0]       reg_valid;
  logic             reg_write;
  logic [7:0]       reg_address;
  logic [7:0]       reg_wdata;
  logic [7:0]       reg_ready;
  logic [7:0][7:0]  reg_rdata;
  logic [7:0]       lane_valid;
  logic [7:0][7:0]  lane_byte;
  logic [7:0]       lane_spe;
  logic [7:0]       lane_j1;
  logic [7:0]       lane_ais;
  logic [7:0][23:0] lane_scan_out;

  hpt_lane u_lane0 (
    .lane_clk      (lane_clk0),
    .lane_rst_n    (lane_rst_n0),
    .lane_data     (lane_data0),
    .lane_id       (3'd0),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_reset_n[0]),
    .align_advance (lane_advance[0]),
    .align_restart (lane_restart[0]),
    .align_level   (lane_level[0]),
    .align_held    (lane_held[0]),
    .align_fault   (lane_fault[0]),
    .ev_valid      (ev_valid[0]),
    .ev_type       (ev_type[0]),
    .ev_channel    (ev_channel[0]),
    .ev_data       (ev_data[0]),
    .ev_ready      (ev_ready[0]),
    .reg_valid     (reg_valid[0]),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_ready     (reg_ready[0]),
    .reg_rdata     (reg_rdata[0]),
    .out_valid     (lane_valid[0]),
    .out_data      (lane_byte[0]),
    .out_spe       (lane_spe[0]),
    .out_j1        (lane_j1[0]),
    .out_ais       (lane_ais[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:0]),
    .scan_out      (lane_scan_out[0])
  );
  hpt_lane u_lane1 (
    .lane_clk      (lane_clk1),
    .lane_rst_n    (lane_rst_n1),
    .lane_data     (lane_data1),
    .lane_id       (3'd1),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_reset_n[1]),
    .align_advance (lane_advance[1]),
    .align_restart (lane_restart[1]),
    .align_level   (lane_level[1]),
    .align_held    (lane_held[1]),
    .align_fault   (lane_fault[1]),
    .ev_valid      (ev_valid[1]),
    .ev_type       (ev_type[1]),
    .ev_channel    (ev_channel[1]),
    .ev_data       (ev_data[1]),
    .ev_ready      (ev_ready[1]),
    .reg_valid     (reg_valid[1]),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_ready     (reg_ready[1]),
    .reg_rdata     (reg_rdata[1]),
    .out_valid     (lane_valid[1]),
    .out_data      (lane_byte[1]),
    .out_spe       (lane_spe[1]),
    .out_j1        (lane_j1[1]),
    .out_ais       (lane_ais[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[47:24]),
    .scan_out      (lane_scan_out[1])
  );
  hpt_lane u_lane2 (
    .lane_clk      (lane_clk2),
    .lane_rst_n    (lane_rst_n2),
    .lane_data     (lane_data2),
    .lane_id       (3'd2),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_reset_n[2]),
    .align_advance (lane_advance[2]),
    .align_restart (lane_restart[2]),
    .align_level   (lane_level[2]),
    .align_held    (lane_held[2]),
    .align_fault   (lane_fault[2]),
    .ev_valid      (ev_valid[2]),
    .ev_type       (ev_type[2]),
    .ev_channel    (ev_channel[2]),
    .ev_data       (ev_data[2]),
    .ev_ready      (ev_ready[2]),
    .reg_valid     (reg_valid[2]),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_ready     (reg_ready[2]),
    .reg_rdata     (reg_rdata[2]),
    .out_valid     (lane_valid[2]),
    .out_data      (lane_byte[2]),
    .out_spe       (lane_spe[2]),
    .out_j1        (lane_j1[2]),
    .out_ais       (lane_ais[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[71:48]),
    .scan_out      (lane_scan_out[2])
  );
  hpt_lane u_lane3 (
    .lane_clk      (lane_clk3),
    .lane_rst_n    (lane_rst_n3),
    .lane_data     (lane_data3),
    .lane_id       (3'd3),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_reset_n[3]),
    .align_advance (lane_advance[3]),
    .align_restart (lane_restart[3]),
    .align_level   (lane_level[3]),
    .align_held    (lane_held[3]),
    .align_fault   (lane_fault[3]),
    .ev_valid      (ev_valid[3]),
    .ev_type       (ev_type[3]),
    .ev_channel    (ev_channel[3]),
    .ev_data       (ev_data[3]),
    .ev_ready      (ev_ready[3]),
    .reg_valid     (reg_valid[3]),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_ready     (reg_ready[3]),
    .reg_rdata     (reg_rdata[3]),
    .out_valid     (lane_valid[3]),
    .out_data      (lane_byte[3]),
    .out_spe       (lane_spe[3]),
    .out_j1        (lane_j1[3]),
    .out_ais       (lane_ais[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[95:72]),
    .scan_out      (lane_scan_out[3])
  );
  hpt_lane u_lane4 (
    .lane_clk      (lane_clk4),
    .lane_rst_n    (lane_rst_n4),
    .lane_data     (lane_data4),
    .lane_id       (3'd4),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_reset_n[4]),
    .align_advance (lane_advance[4]),
    .align_restart (lane_restart[4]),
    .align_level   (lane_level[4]),
    .align_held    (lane_held[4]),
    .align_fault   (lane_fault[4]),
    .ev_valid      (ev_valid[4]),
    .ev_type       (ev_type[4]),
    .ev_channel    (ev_channel[4]),
    .ev_data       (ev_data[4]),
    .ev_ready      (ev_ready[4]),
    .reg_valid     (reg_valid[4]),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_ready     (reg_ready[4]),
    .reg_rdata     (reg_rdata[4]),
    .out_valid     (lane_valid[4]),
    .out_data      (lane_byte[4]),
    .out_spe       (lane_spe[4]),
    .out_j1        (lane_j1[4]),
    .out_ais       (lane_ais[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[119:96]),
    .scan_out      (lane_scan_out[4])
  );
  hpt_lane u_lane5 (
    .lane_clk      (lane_clk5),
    .lane_rst_n    (lane_rst_n5),
    .lane_data     (lane_data5),
    .lane_id       (3'd5),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_reset_n[5]),
    .align_advance (lane_advance[5]),
    .align_restart (lane_restart[5]),
    .align_level   (lane_level[5]),
    .align_held    (lane_held[5]),
    .align_fault   (lane_fault[5]),
    .ev_valid      (ev_valid[5]),
    .ev_type       (ev_type[5]),
    .ev_channel    (ev_channel[5]),
    .ev_data       (ev_data[5]),
    .ev_ready      (ev_ready[5]),
    .reg_valid     (reg_valid[5]),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_ready     (reg_ready[5]),
    .reg_rdata     (reg_rdata[5]),
    .out_valid     (lane_valid[5]),
    .out_data      (lane_byte[5]),
    .out_spe       (lane_spe[5]),
    .out_j1        (lane_j1[5]),
    .out_ais       (lane_ais[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[143:120]),
    .scan_out      (lane_scan_out[5])
  );
  hpt_lane u_lane6 (
    .lane_clk      (lane_clk6),
    .lane_rst_n    (lane_rst_n6),
    .lane_data     (lane_data6),
    .lane_id       (3'd6),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_reset_n[6]),
    .align_advance (lane_advance[6]),
    .align_restart (lane_restart[6]),
    .align_level   (lane_level[6]),
    .align_held    (lane_held[6]),
    .align_fault   (lane_fault[6]),
    .ev_valid      (ev_valid[6]),
    .ev_type       (ev_type[6]),
    .ev_channel    (ev_channel[6]),
    .ev_data       (ev_data[6]),
    .ev_ready      (ev_ready[6]),
    .reg_valid     (reg_valid[6]),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_ready     (reg_ready[6]),
    .reg_rdata     (reg_rdata[6]),
    .out_valid     (lane_valid[6]),
    .out_data      (lane_byte[6]),
    .out_spe       (lane_spe[6]),
    .out_j1        (lane_j1[6]),
    .out_ais       (lane_ais[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[167:144]),
    .scan_out      (lane_scan_out[6])
  );
  hpt_lane u_lane7 (
    .lane_clk      (lane_clk7),
    .lane_rst_n    (lane_rst_n7),
    .lane_data     (lane_data7),
    .lane_id       (3'd7),
    .core_clk      (core_clk),
    .core_rst_n    (lane_core_reset_n[7]),
    .align_advance (lane_advance[7]),
    .align_restart (lane_restart[7]),
    .align_level   (lane_level[7]),
    .align_held    (lane_held[7]),
    .align_fault   (lane_fault[7]),
    .ev_valid      (ev_valid[7]),
    .ev_type       (ev_type[7]),
    .ev_channel    (ev_channel[7]),
    .ev_data       (ev_data[7]),
    .ev_ready      (ev_ready[7]),
    .reg_valid     (reg_valid[7]),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_ready     (reg_ready[7]),
    .reg_rdata     (reg_rdata[7]),
    .out_valid     (lane_valid[7]),
    .out_data      (lane_byte[7]),
    .out_spe       (lane_spe[7]),
    .out_j1        (lane_j1[7]),
    .out_ais       (lane_ais[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[191:168]),
    .scan_out      (lane_scan_out[7])
  );

  // alignment
  logic [55:0] control_level;
  logic [7:0]  control_held;
  logic [7:0]  control_fault;
  logic        advance;
  logic        restart;
  logic        aligned;
  logic        skew_alarm;
  logic        alignment_lost;
  logic [7:0]  held_lanes;

  alignment_pipeline u_alignment_pipeline (
    .clock           (core_clk),
    .reset_n         (alignment_reset_n),
    .lane_level      (lane_level),
    .lane_held       (lane_held),
    .lane_fault      (lane_fault),
    .control_level   (control_level),
    .control_held    (control_held),
    .control_fault   (control_fault),
    .control_advance (advance),
    .control_restart (restart),
    .lane_advance    (lane_advance),
    .lane_restart    (lane_restart)
  );

  alignment_control u_alignment_control (
    .clock          (core_clk),
    .reset_n        (alignment_reset_n),
    .lane_level     (control_level),
    .lane_held      (control_held),
    .lane_fault     (control_fault),
    .advance        (advance),
    .restart        (restart),
    .aligned        (aligned),
    .skew_alarm     (skew_alarm),
    .alignment_lost (alignment_lost),
    .held_lanes     (held_lanes)
  );

  // path monitor
  logic [7:0]   expected_c2;
  logic         block_count;
  logic         sweep_busy;
  logic         access_start;
  logic         access_write;
  logic [9:0]   access_channel;
  logic [1:0]   access_select;
  logic         buffer_write;
  logic [3:0]   buffer_index;
  logic [7:0]   buffer_wdata;
  logic         access_busy;
  logic [127:0] buffer_data;

  path_monitor u_path_monitor (
    .clock          (core_clk),
    .reset_n        (monitor_reset_n),
    .test_mode      (test_mode),
    .expected_c2    (expected_c2),
    .block_count    (block_count),
    .ev_valid       (ev_valid),
    .ev_type        (ev_type),
    .ev_channel     (ev_channel),
    .ev_data        (ev_data),
    .ev_ready       (ev_ready),
    .sweep_busy     (sweep_busy),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_channel (access_channel),
    .access_select  (access_select),
    .buffer_write   (buffer_write),
    .buffer_index   (buffer_index),
    .buffer_wdata   (buffer_wdata),
    .access_busy    (access_busy),
    .buffer_data    (buffer_data)
  );

  // register fabric and ring
  logic        request;
  logic [15:0] request_address;
  logic        request_write;
  logic [7:0]  request_wdata;
  logic        acknowledge;
  logic [7:0]  answer_rdata;
  logic        answer_busy;
  logic        core_ready;

  register_fabric u_register_fabric (
    .clock           (core_clk),
    .reset_n         (register_reset_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .answer_rdata    (answer_rdata),
    .answer_busy     (answer_busy),
    .core_ready      (core_ready),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_ready       (reg_ready),
    .reg_rdata       (reg_rdata),
    .aligned         (aligned),
    .skew_alarm      (skew_alarm),
    .alignment_lost  (alignment_lost),
    .held_lanes      (held_lanes),
    .restart         (restart),
    .expected_c2     (expected_c2),
    .block_count     (block_count),
    .sweep_busy      (sweep_busy),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_channel  (access_channel),
    .access_select   (access_select),
    .buffer_write    (buffer_write),
    .buffer_index    (buffer_index),
    .buffer_wdata    (buffer_wdata),
    .access_busy     (access_busy),
    .buffer_data     (buffer_data)
  );

  ring_node u_ring_node (
    .clock           (ring_clk),
    .reset_n         (ring_node_reset_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .answer_rdata    (answer_rdata),
    .answer_busy     (answer_busy),
    .core_ready      (core_ready)
  );

  // mapper bus
  output_stage u_output_stage (
    .clock      (core_clk),
    .reset_n    (output_reset_n),
    .lane_valid (lane_valid),
    .lane_data  (lane_byte),
    .lane_spe   (lane_spe),
    .lane_j1    (lane_j1),
    .lane_ais   (lane_ais),
    .map_valid  (map_valid),
    .map_data   (map_data),
    .map_spe    (map_spe),
    .map_j1     (map_j1),
    .map_ais    (map_ais)
  );

  // partition chains pass straight to the pins; the top's own are stitched by the flow
  assign scan_out[191:0] = lane_scan_out;
  assign scan_out[203:192] = '0;

endmodule
