source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# host_clk
create_clock -name host_clk -period 1666 [get_ports host_clk]
set_clock_uncertainty -setup 50 [get_clocks host_clk]
set_clock_uncertainty -hold 8 [get_clocks host_clk]

source constraints/grade.tcl

# port electricals
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# header-in
set core_outside [at_mean_arrival core_clk]
set header_inputs [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core_outside -max 450 $header_inputs
set_input_delay {*}$core_outside -min 0 $header_inputs
set_output_delay {*}$core_outside -max 450 [get_ports hdr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hdr_ready]

# match-out
set_output_delay {*}$core_outside -max 500 [get_ports {match_valid match_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {match_valid match_data[*]}]
set_input_delay {*}$core_outside -max 500 [get_ports match_ready]
set_input_delay {*}$core_outside -min 0 [get_ports match_ready]

# host commands
set host_outside [at_mean_arrival host_clk]
set command_inputs [get_ports {host_cmd_valid host_cmd_data[*]}]
set_input_delay {*}$host_outside -max 750 $command_inputs
set_input_delay {*}$host_outside -min 0 $command_inputs
set_output_delay {*}$host_outside -max 750 [get_ports host_cmd_ready]
set_output_delay {*}$host_outside -min 0 [get_ports host_cmd_ready]

# resets and scan enable
set reset_inputs [get_ports {core_rst_n host_rst_n}]
# Both resets reach only their synchronizers: the core one through the
# asynchronous reset pins of the core's synchronizer and of the host side's
# catch, and the host one through a first stage. They are bounded to one core
# period with no hold check.
set_max_delay -ignore_clock_latency 1111 -from $reset_inputs
# reset release is retimed by the synchronizers
set_false_path -hold -from $reset_inputs
# scan_en is static outside shift, but its tree must still settle within a
# core period of a mode change.
set_max_delay -ignore_clock_latency 1111 -from [get_ports scan_en]
# scan_en never toggles in functional operation
set_false_path -hold -from [get_ports scan_en]

# scan ports
# The chains carry no data in this mode. scan_in and scan_out keep a bound of
# one core period, and their clocked budget applies in shift.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {scan_in[*]}]
# scan_in is held by the tester outside shift
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out is ignored by the tester outside shift
set_max_delay -ignore_clock_latency 1111 -to [get_ports {scan_out[*]}]
# no hold requirement on an output the tester ignores here
set_false_path -hold -to [get_ports {scan_out[*]}]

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
