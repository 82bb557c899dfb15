source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 50 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# host_clk
create_clock -name host_clk -period 10000 [get_ports host_clk]
set_clock_uncertainty -setup 50 [get_clocks host_clk]
set_clock_uncertainty -hold 8 [get_clocks host_clk]

# shift enable
# The tester holds scan_en high for the whole shift, which also opens every
# clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/grade.tcl

# port electricals
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan chains, 0 on host_clk and 1 to 7 on core_clk
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$host_outside -max 2000 [get_ports {scan_in[0]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$host_outside -max 2000 [get_ports {scan_out[0]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[0]}]

# resets
set reset_inputs [get_ports {core_rst_n host_rst_n}]
# Both resets reach only their synchronizers: the core one through the
# asynchronous reset pins of the core's synchronizer and of the host side's
# catch, and the host one through a first stage. They are bounded to one core
# period with no hold check.
set_max_delay -ignore_clock_latency 1111 -from $reset_inputs
# reset release is retimed by the synchronizers
set_false_path -hold -from $reset_inputs

# functional ports
set functional_inputs [get_ports {hdr_valid hdr_data[*] match_ready host_cmd_valid host_cmd_data[*]}]
set functional_outputs [get_ports {hdr_ready match_valid match_data[*] host_cmd_ready}]
# The functional interfaces carry no data while the chains shift. The tester
# holds the inputs and ignores the outputs, so each keeps only a bound of one
# shift period and no hold check.
set_max_delay -ignore_clock_latency 10000 -from $functional_inputs
# inputs are held steady by the tester during shift
set_false_path -hold -from $functional_inputs
# outputs are not strobed during shift
set_max_delay -ignore_clock_latency 10000 -to $functional_outputs
# no hold requirement on outputs that are not strobed
set_false_path -hold -to $functional_outputs

# clock domain crossings
set into_host [get_cells {
    u_host_ingress.u_fifo.u_read_sync.first_stage*
    u_host_ingress.u_running_sync.first_stage*
    u_host_ingress.u_ack_sync.first_stage*
}]
set into_core [get_cells {
    u_host_ingress.u_fifo.u_write_sync.first_stage*
    u_host_ingress.u_request_sync.first_stage*
    u_host_ingress.cmd_data*
}]
# The Gray read pointer and the running and flush-acknowledge flags enter the
# host domain through two-flop synchronizers. Each path is bounded by the core
# period that launches it, so consecutive pointer codes arrive in order.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to $into_host
# synchronizer first stages have no hold relation to the launching clock
set_false_path -hold -from [get_clocks core_clk] -to $into_host
# The Gray write pointer and the flush request enter the core domain the same
# way, bounded by the host period. The FIFO entries are read into cmd_data only
# after their write pointer has passed the synchronizer, so they get the same
# bound as the pointer launched with them.
set_max_delay -ignore_clock_latency 1666 -from [get_clocks host_clk] -to $into_core
# no hold relation between the host clock and these core registers
set_false_path -hold -from [get_clocks host_clk] -to $into_core
