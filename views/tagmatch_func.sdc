# written by make views (flow/views.tcl, flow/views.py)
###############################################################################
# Created by write_sdc
###############################################################################
current_design tagmatch
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 1111.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 33.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name host_clk -period 1666.0000 [get_ports {host_clk}]
set_clock_uncertainty -setup 50.0000 host_clk
set_clock_uncertainty -hold 8.0000 host_clk
set_propagated_clock [get_clocks {host_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[0]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[100]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[100]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[101]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[101]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[102]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[102]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[103]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[103]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[104]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[104]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[105]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[105]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[106]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[106]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[107]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[107]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[108]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[108]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[109]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[109]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[10]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[110]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[110]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[111]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[111]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[112]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[112]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[113]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[113]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[114]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[114]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[115]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[115]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[116]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[116]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[117]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[117]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[118]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[118]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[119]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[119]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[11]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[120]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[120]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[121]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[121]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[122]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[122]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[123]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[123]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[124]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[124]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[125]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[125]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[126]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[126]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[127]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[127]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[12]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[13]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[14]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[15]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[16]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[17]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[18]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[19]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[1]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[20]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[21]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[22]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[23]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[24]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[25]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[26]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[27]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[28]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[29]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[2]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[30]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[31]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[32]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[33]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[34]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[35]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[36]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[37]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[38]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[39]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[3]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[40]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[41]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[42]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[43]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[44]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[45]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[46]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[47]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[48]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[49]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[4]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[50]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[51]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[52]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[53]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[54]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[55]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[56]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[57]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[58]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[59]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[5]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[60]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[61]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[62]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[63]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[64]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[64]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[65]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[65]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[66]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[66]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[67]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[67]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[68]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[68]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[69]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[69]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[6]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[70]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[70]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[71]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[71]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[72]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[72]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[73]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[73]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[74]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[74]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[75]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[75]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[76]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[76]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[77]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[77]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[78]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[78]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[79]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[79]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[7]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[80]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[80]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[81]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[81]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[82]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[82]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[83]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[83]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[84]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[84]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[85]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[85]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[86]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[86]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[87]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[87]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[88]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[88]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[89]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[89]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[8]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[90]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[90]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[91]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[91]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[92]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[92]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[93]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[93]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[94]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[94]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[95]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[95]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[96]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[96]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[97]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[97]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[98]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[98]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[99]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[99]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[9]}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_valid}]
set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_valid}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[0]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[100]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[100]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[101]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[101]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[102]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[102]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[103]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[103]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[104]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[104]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[105]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[105]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[106]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[106]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[107]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[107]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[108]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[108]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[109]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[109]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[10]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[110]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[110]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[111]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[111]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[112]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[112]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[113]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[113]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[114]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[114]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[115]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[115]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[116]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[116]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[117]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[117]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[118]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[118]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[119]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[119]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[11]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[120]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[120]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[121]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[121]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[122]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[122]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[123]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[123]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[124]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[124]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[125]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[125]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[126]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[126]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[127]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[127]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[12]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[13]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[14]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[15]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[16]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[17]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[18]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[19]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[1]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[20]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[21]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[22]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[23]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[24]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[25]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[26]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[27]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[28]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[29]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[2]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[30]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[31]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[32]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[33]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[34]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[35]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[36]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[37]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[38]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[39]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[3]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[40]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[41]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[42]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[43]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[44]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[45]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[46]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[47]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[48]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[49]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[4]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[50]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[51]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[52]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[53]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[54]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[55]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[56]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[57]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[58]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[59]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[5]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[60]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[61]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[62]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[63]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[64]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[64]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[65]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[65]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[66]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[66]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[67]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[67]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[68]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[68]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[69]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[69]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[6]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[70]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[70]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[71]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[71]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[72]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[72]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[73]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[73]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[74]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[74]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[75]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[75]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[76]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[76]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[77]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[77]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[78]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[78]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[79]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[79]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[7]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[80]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[80]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[81]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[81]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[82]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[82]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[83]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[83]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[84]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[84]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[85]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[85]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[86]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[86]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[87]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[87]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[88]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[88]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[89]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[89]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[8]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[90]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[90]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[91]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[91]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[92]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[92]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[93]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[93]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[94]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[94]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[95]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[95]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[96]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[96]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[97]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[97]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[98]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[98]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[99]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[99]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[9]}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_valid}]
set_input_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_valid}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_ready}]
set_input_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_ready}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_ready}]
set_output_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {hdr_ready}]
set_output_delay 0.0000 -clock [get_clocks {host_clk}] -min -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_ready}]
set_output_delay 750.0000 -clock [get_clocks {host_clk}] -max -add_delay -reference_pin [get_pins {u_host_ingress.u_fifo.g_entry[7].entry_data[19]$_DFF_P_/CLK}] [get_ports {host_cmd_ready}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[0]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[10]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[11]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[12]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[13]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[14]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[15]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[16]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[17]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[18]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[19]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[1]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[20]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[21]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[22]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[23]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[24]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[25]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[26]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[27]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[28]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[29]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[2]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[30]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[31]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[32]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[33]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[34]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[35]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[36]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[37]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[38]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[39]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[3]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[40]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[41]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[42]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[43]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[44]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[45]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[46]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[47]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[48]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[49]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[4]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[50]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[51]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[52]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[53]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[54]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[55]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[56]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[57]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[58]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[59]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[5]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[60]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[61]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[62]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[63]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[6]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[7]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[8]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[9]}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_valid}]
set_output_delay 500.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_update.group_tree_index[0]$_DFFE_PP_/CLK}] [get_ports {match_valid}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [list [get_cells {u_host_ingress.u_ack_sync.first_stage$_DFF_P_}]\
           [get_cells {u_host_ingress.u_fifo.u_read_sync.first_stage[0]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_fifo.u_read_sync.first_stage[1]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_fifo.u_read_sync.first_stage[2]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_fifo.u_read_sync.first_stage[3]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_running_sync.first_stage$_DFF_P_}]] 1111.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {host_clk}]\
    -to [list [get_cells {u_host_ingress.cmd_data[0]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[10]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[11]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[124]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[125]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[126]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[127]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[12]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[13]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[14]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[15]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[16]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[17]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[18]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[19]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[1]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[20]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[21]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[22]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[23]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[24]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[25]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[26]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[27]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[28]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[29]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[2]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[30]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[31]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[32]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[33]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[34]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[35]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[36]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[37]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[38]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[39]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[3]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[40]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[41]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[42]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[43]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[44]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[45]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[46]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[47]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[48]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[49]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[4]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[50]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[51]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[52]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[53]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[54]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[55]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[56]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[57]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[58]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[59]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[5]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[60]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[61]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[62]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[63]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[64]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[65]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[66]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[67]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[68]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[69]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[6]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[70]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[71]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[72]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[73]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[74]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[75]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[76]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[77]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[78]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[79]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[7]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[80]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[81]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[82]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[83]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[84]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[85]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[86]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[87]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[88]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[89]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[8]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[90]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[91]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[92]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[93]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[9]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.u_fifo.u_write_sync.first_stage[0]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_fifo.u_write_sync.first_stage[1]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_fifo.u_write_sync.first_stage[2]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_fifo.u_write_sync.first_stage[3]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_request_sync.first_stage$_DFF_P_}]] 1666.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {host_rst_n}]\
           [get_ports {scan_en}]\
           [get_ports {scan_in[0]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]\
           [get_ports {scan_in[4]}]\
           [get_ports {scan_in[5]}]\
           [get_ports {scan_in[6]}]\
           [get_ports {scan_in[7]}]] 1111.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_ports {scan_out[0]}]\
           [get_ports {scan_out[1]}]\
           [get_ports {scan_out[2]}]\
           [get_ports {scan_out[3]}]\
           [get_ports {scan_out[4]}]\
           [get_ports {scan_out[5]}]\
           [get_ports {scan_out[6]}]\
           [get_ports {scan_out[7]}]] 1111.0000
set_false_path -hold\
    -from [get_clocks {core_clk}]\
    -to [list [get_cells {u_host_ingress.u_ack_sync.first_stage$_DFF_P_}]\
           [get_cells {u_host_ingress.u_fifo.u_read_sync.first_stage[0]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_fifo.u_read_sync.first_stage[1]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_fifo.u_read_sync.first_stage[2]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_fifo.u_read_sync.first_stage[3]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_running_sync.first_stage$_DFF_P_}]]
set_false_path -hold\
    -from [get_clocks {host_clk}]\
    -to [list [get_cells {u_host_ingress.cmd_data[0]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[10]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[11]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[124]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[125]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[126]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[127]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[12]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[13]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[14]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[15]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[16]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[17]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[18]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[19]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[1]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[20]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[21]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[22]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[23]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[24]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[25]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[26]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[27]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[28]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[29]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[2]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[30]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[31]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[32]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[33]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[34]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[35]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[36]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[37]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[38]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[39]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[3]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[40]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[41]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[42]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[43]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[44]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[45]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[46]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[47]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[48]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[49]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[4]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[50]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[51]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[52]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[53]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[54]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[55]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[56]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[57]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[58]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[59]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[5]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[60]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[61]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[62]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[63]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[64]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[65]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[66]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[67]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[68]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[69]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[6]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[70]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[71]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[72]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[73]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[74]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[75]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[76]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[77]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[78]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[79]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[7]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[80]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[81]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[82]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[83]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[84]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[85]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[86]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[87]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[88]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[89]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[8]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[90]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[91]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[92]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[93]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.cmd_data[9]$_DFFE_PP_}]\
           [get_cells {u_host_ingress.u_fifo.u_write_sync.first_stage[0]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_fifo.u_write_sync.first_stage[1]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_fifo.u_write_sync.first_stage[2]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_fifo.u_write_sync.first_stage[3]$_DFF_P_}]\
           [get_cells {u_host_ingress.u_request_sync.first_stage$_DFF_P_}]]
set_false_path -hold\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {host_rst_n}]\
           [get_ports {scan_en}]\
           [get_ports {scan_in[0]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]\
           [get_ports {scan_in[4]}]\
           [get_ports {scan_in[5]}]\
           [get_ports {scan_in[6]}]\
           [get_ports {scan_in[7]}]]
set_false_path -hold\
    -to [list [get_ports {scan_out[0]}]\
           [get_ports {scan_out[1]}]\
           [get_ports {scan_out[2]}]\
           [get_ports {scan_out[3]}]\
           [get_ports {scan_out[4]}]\
           [get_ports {scan_out[5]}]\
           [get_ports {scan_out[6]}]\
           [get_ports {scan_out[7]}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {hdr_ready}]
set_load -pin_load 5.0000 [get_ports {host_cmd_ready}]
set_load -pin_load 5.0000 [get_ports {match_valid}]
set_load -pin_load 5.0000 [get_ports {match_data[63]}]
set_load -pin_load 5.0000 [get_ports {match_data[62]}]
set_load -pin_load 5.0000 [get_ports {match_data[61]}]
set_load -pin_load 5.0000 [get_ports {match_data[60]}]
set_load -pin_load 5.0000 [get_ports {match_data[59]}]
set_load -pin_load 5.0000 [get_ports {match_data[58]}]
set_load -pin_load 5.0000 [get_ports {match_data[57]}]
set_load -pin_load 5.0000 [get_ports {match_data[56]}]
set_load -pin_load 5.0000 [get_ports {match_data[55]}]
set_load -pin_load 5.0000 [get_ports {match_data[54]}]
set_load -pin_load 5.0000 [get_ports {match_data[53]}]
set_load -pin_load 5.0000 [get_ports {match_data[52]}]
set_load -pin_load 5.0000 [get_ports {match_data[51]}]
set_load -pin_load 5.0000 [get_ports {match_data[50]}]
set_load -pin_load 5.0000 [get_ports {match_data[49]}]
set_load -pin_load 5.0000 [get_ports {match_data[48]}]
set_load -pin_load 5.0000 [get_ports {match_data[47]}]
set_load -pin_load 5.0000 [get_ports {match_data[46]}]
set_load -pin_load 5.0000 [get_ports {match_data[45]}]
set_load -pin_load 5.0000 [get_ports {match_data[44]}]
set_load -pin_load 5.0000 [get_ports {match_data[43]}]
set_load -pin_load 5.0000 [get_ports {match_data[42]}]
set_load -pin_load 5.0000 [get_ports {match_data[41]}]
set_load -pin_load 5.0000 [get_ports {match_data[40]}]
set_load -pin_load 5.0000 [get_ports {match_data[39]}]
set_load -pin_load 5.0000 [get_ports {match_data[38]}]
set_load -pin_load 5.0000 [get_ports {match_data[37]}]
set_load -pin_load 5.0000 [get_ports {match_data[36]}]
set_load -pin_load 5.0000 [get_ports {match_data[35]}]
set_load -pin_load 5.0000 [get_ports {match_data[34]}]
set_load -pin_load 5.0000 [get_ports {match_data[33]}]
set_load -pin_load 5.0000 [get_ports {match_data[32]}]
set_load -pin_load 5.0000 [get_ports {match_data[31]}]
set_load -pin_load 5.0000 [get_ports {match_data[30]}]
set_load -pin_load 5.0000 [get_ports {match_data[29]}]
set_load -pin_load 5.0000 [get_ports {match_data[28]}]
set_load -pin_load 5.0000 [get_ports {match_data[27]}]
set_load -pin_load 5.0000 [get_ports {match_data[26]}]
set_load -pin_load 5.0000 [get_ports {match_data[25]}]
set_load -pin_load 5.0000 [get_ports {match_data[24]}]
set_load -pin_load 5.0000 [get_ports {match_data[23]}]
set_load -pin_load 5.0000 [get_ports {match_data[22]}]
set_load -pin_load 5.0000 [get_ports {match_data[21]}]
set_load -pin_load 5.0000 [get_ports {match_data[20]}]
set_load -pin_load 5.0000 [get_ports {match_data[19]}]
set_load -pin_load 5.0000 [get_ports {match_data[18]}]
set_load -pin_load 5.0000 [get_ports {match_data[17]}]
set_load -pin_load 5.0000 [get_ports {match_data[16]}]
set_load -pin_load 5.0000 [get_ports {match_data[15]}]
set_load -pin_load 5.0000 [get_ports {match_data[14]}]
set_load -pin_load 5.0000 [get_ports {match_data[13]}]
set_load -pin_load 5.0000 [get_ports {match_data[12]}]
set_load -pin_load 5.0000 [get_ports {match_data[11]}]
set_load -pin_load 5.0000 [get_ports {match_data[10]}]
set_load -pin_load 5.0000 [get_ports {match_data[9]}]
set_load -pin_load 5.0000 [get_ports {match_data[8]}]
set_load -pin_load 5.0000 [get_ports {match_data[7]}]
set_load -pin_load 5.0000 [get_ports {match_data[6]}]
set_load -pin_load 5.0000 [get_ports {match_data[5]}]
set_load -pin_load 5.0000 [get_ports {match_data[4]}]
set_load -pin_load 5.0000 [get_ports {match_data[3]}]
set_load -pin_load 5.0000 [get_ports {match_data[2]}]
set_load -pin_load 5.0000 [get_ports {match_data[1]}]
set_load -pin_load 5.0000 [get_ports {match_data[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[7]}]
set_load -pin_load 5.0000 [get_ports {scan_out[6]}]
set_load -pin_load 5.0000 [get_ports {scan_out[5]}]
set_load -pin_load 5.0000 [get_ports {scan_out[4]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {match_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[127]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[126]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[125]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[124]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[123]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[122]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[121]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[120]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[119]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[118]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[117]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[116]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[115]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[114]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[113]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[112]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[111]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[110]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[109]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[108]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[107]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[106]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[105]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[104]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[103]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[102]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[101]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[100]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[99]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[98]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[97]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[96]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[95]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[94]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[93]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[92]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[91]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[90]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[89]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[88]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[87]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[86]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[85]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[84]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[83]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[82]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[81]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[80]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[79]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[78]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[77]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[76]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[75]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[74]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[73]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[72]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[71]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[70]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[69]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[68]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[67]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[66]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[65]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[64]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[63]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[62]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[61]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[60]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[59]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[58]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[57]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[56]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[55]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[54]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[53]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[52]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[51]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[50]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[49]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[48]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[47]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[46]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[45]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[44]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[43]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[42]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[41]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[40]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[39]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[38]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[37]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[36]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[35]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[34]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[33]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[32]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hdr_data[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[127]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[126]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[125]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[124]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[123]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[122]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[121]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[120]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[119]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[118]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[117]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[116]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[115]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[114]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[113]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[112]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[111]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[110]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[109]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[108]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[107]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[106]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[105]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[104]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[103]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[102]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[101]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[100]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[99]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[98]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[97]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[96]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[95]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[94]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[93]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[92]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[91]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[90]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[89]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[88]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[87]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[86]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[85]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[84]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[83]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[82]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[81]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[80]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[79]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[78]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[77]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[76]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[75]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[74]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[73]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[72]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[71]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[70]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[69]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[68]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[67]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[66]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[65]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[64]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[63]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[62]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[61]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[60]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[59]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[58]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[57]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[56]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[55]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[54]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[53]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[52]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[51]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[50]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[49]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[48]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[47]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[46]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[45]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[44]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[43]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[42]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[41]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[40]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[39]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[38]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[37]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[36]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[35]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[34]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[33]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[32]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_cmd_data[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
###############################################################################
# Design Rules
###############################################################################
set_max_transition 100.0000 [current_design]
set_max_transition -clock_path 50.0000 [get_clocks {core_clk}]
set_max_transition -clock_path 50.0000 [get_clocks {host_clk}]
