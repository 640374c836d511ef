# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name lane_clk -period 3215 [get_ports lane_clk]
set_clock_uncertainty -setup 100 [get_clocks lane_clk]
set_clock_uncertainty -hold 10 [get_clocks lane_clk]

# mode: scan off, so that clock gates and memory enables act
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the pointer memory has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set lane_arrival [at_mean_arrival lane_clk]
set core_arrival [at_mean_arrival core_clk]

# lane interface: the top's 1.45 ns plus up to 100 ps through the south strip
set_input_delay {*}$lane_arrival -max 1550 [get_ports lane_data*]
set_input_delay {*}$lane_arrival -min 1450 [get_ports lane_data*]

# north edge: one top register stage in the north channel each way, which keeps 350 ps of the period
set north_inputs [get_ports {align_advance align_restart ev_ready reg_valid reg_write reg_address* reg_wdata*}]
set_input_delay {*}$core_arrival -max 350 $north_inputs
set_input_delay {*}$core_arrival -min 0 $north_inputs

# the core reset comes from a top register of its own beside the pin, through one inverter. It feeds the enable
# of every clock gate, which is checked at the gate's clock pin, about 170 ps ahead of the registers' mean
set_input_delay {*}$core_arrival -max 250 [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports core_rst_n]

set north_outputs [get_ports {align_level* align_held align_fault ev_valid ev_type* ev_channel* ev_data* reg_ready reg_rdata*}]
set_output_delay {*}$core_arrival -max 350 $north_outputs
set_output_delay {*}$core_arrival -min 0 $north_outputs

# south edge: the top's south-strip register lies under the pins and keeps 300 ps
set south_outputs [get_ports out_*]
set_output_delay {*}$core_arrival -max 300 $south_outputs
set_output_delay {*}$core_arrival -min 0 $south_outputs

# test controls and scan ports carry nothing that is strobed in this mode: 10% of their chain's clock period
# keeps them constrained (chain 0 lane, chains 1 to 23 core)
set_input_delay {*}$lane_arrival -max 322 [get_ports {scan_in[0]}]
set_input_delay {*}$lane_arrival -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$lane_arrival -max 322 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_arrival -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
set_input_delay {*}$core_arrival -max 95 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]}]
set_output_delay {*}$core_arrival -max 95 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs

# asynchronous lane reset: bounded to its three-flop synchronizer, which resolves it;
# the zero input delay only gives the bound a start
set_input_delay 0 -clock lane_clk [get_ports lane_rst_n]
set_max_delay 600 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# static lane number, tied off at the top: bounded like an asynchronous input since it never switches in operation
set_input_delay 0 -clock core_clk [get_ports lane_id*]
set_max_delay 600 -ignore_clock_latency -from [get_ports lane_id*]
set_false_path -hold -from [get_ports lane_id*]

# elastic-buffer write pointer, Gray coded into the core-side synchronizer: one bit moves at a time, so only the delay counts
set_max_delay 600 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_cells {*.u_write_gray_sync.stage_q[0]*}]
set_false_path -hold -from [get_clocks lane_clk] -to [get_cells {*.u_write_gray_sync.stage_q[0]*}]

# elastic-buffer read pointer, Gray coded into the lane-side synchronizer
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {*.u_read_gray_sync.stage_q[0]*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {*.u_read_gray_sync.stage_q[0]*}]

# reset handshake, overflow and in-frame flags, and the framer preset, each a level held for many cycles into a two-flop synchronizer
set core_synchronizers [get_cells {*.u_hold_acknowledge_sync.stage_q[0]* *.u_lane_reset_sync.stage_q[0]* *.u_status_sync.stage_q[0]* *.u_preset_acknowledge_sync.stage_q[0]*}]
set_max_delay 600 -ignore_clock_latency -from [get_clocks lane_clk] -to $core_synchronizers
set_false_path -hold -from [get_clocks lane_clk] -to $core_synchronizers
set lane_synchronizers [get_cells {*.u_hold_request_sync.stage_q[0]* *.u_preset_request_sync.stage_q[0]*}]
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_synchronizers
set_false_path -hold -from [get_clocks core_clk] -to $lane_synchronizers

# buffer words: written at least two lane cycles before the synchronized write pointer lets the core side read them
set_max_delay 600 -ignore_clock_latency -from [get_cells {u_elastic.storage_q*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_elastic.storage_q*}] -to [get_clocks core_clk]
