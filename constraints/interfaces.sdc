source /opt/signoff/sdc.tcl

# QDR controller, south edge
set mclk_outside [at_mean_arrival mclk]
set qdr_inputs [get_ports {qdr_rdata_valid qdr_rdata[*] qdr_cal_req}]
set qdr_outputs [get_ports {qdr_rd_valid qdr_rd_addr[*] qdr_wr_valid qdr_wr_addr[*] qdr_wdata[*] qdr_cal_ack}]
set_input_delay {*}$mclk_outside -max 5.4 $qdr_inputs
set_input_delay {*}$mclk_outside -min 0.0 $qdr_inputs
set_output_delay {*}$mclk_outside -max 4.8 $qdr_outputs
set_output_delay {*}$mclk_outside -min 0.0 $qdr_outputs

# packet processor and scheduler, north edge
set lclk_outside [at_mean_arrival lclk]
set pp_inputs [get_ports {pp_enq_valid pp_enq_data[*] pp_grant_ready pp_dreq_valid pp_dreq_queue[*] pp_dret_ready}]
set pp_outputs [get_ports {pp_enq_ready pp_grant_valid pp_grant_ptr[*] pp_dreq_ready pp_dret_valid pp_dret_data[*] pp_core_ready}]
set_input_delay {*}$lclk_outside -max 5.8 $pp_inputs
set_input_delay {*}$lclk_outside -min 0.0 $pp_inputs
# When mrst_n is asserted, pp_core_ready and the four valid and ready outputs fall at once, asynchronously to
# lclk and outside this budget, and the packet processor takes pp_core_ready through a synchronizer.
set_output_delay {*}$lclk_outside -max 6.4 $pp_outputs
set_output_delay {*}$lclk_outside -min 0.0 $pp_outputs

# cell bus, west to east
set xclk_outside [at_mean_arrival xclk]
set cb_inputs [get_ports {cb_in_valid cb_in_data[*]}]
set cb_outputs [get_ports {cb_out_valid cb_out_data[*]}]
set_input_delay {*}$xclk_outside -max 5.0 $cb_inputs
set_input_delay {*}$xclk_outside -min 0.0 $cb_inputs
set_output_delay {*}$xclk_outside -max 5.5 $cb_outputs
set_output_delay {*}$xclk_outside -min 0.0 $cb_outputs

# resets
set_input_delay {*}$mclk_outside 0.0 [get_ports mrst_n]
set_input_delay {*}$lclk_outside 0.0 [get_ports lrst_n]
set_input_delay {*}$xclk_outside 0.0 [get_ports xrst_n]

# Each reset port is asserted asynchronously and reaches only reset synchronizers. mrst_n reaches the mclk one
# and the lclk one that closes the lclk ports (u_mclk_reset_lclk), and its 12.0 ns bound is within both periods.
# Bound each port to one period of its clock and leave the release to the synchronizers.
set_max_delay -ignore_clock_latency 12.0 -from [get_ports mrst_n]
# mrst_n assertion is asynchronous
set_false_path -hold -from [get_ports mrst_n]
# lrst_n assertion is asynchronous
set_max_delay -ignore_clock_latency 12.8 -from [get_ports lrst_n]
# lrst_n assertion is asynchronous
set_false_path -hold -from [get_ports lrst_n]
# xrst_n assertion is asynchronous
set_max_delay -ignore_clock_latency 10.0 -from [get_ports xrst_n]
# xrst_n assertion is asynchronous
set_false_path -hold -from [get_ports xrst_n]

# mclk and lclk crossings
# Gray pointers, flush handshakes and FIFO words pass through synchronizers, so only their skew matters.
# Bound every path to the shorter period so that a pointer change arrives within one cycle.
set_max_delay -ignore_clock_latency 12.0 -from [get_clocks mclk] -to [get_clocks lclk]
# hold is not checked across asynchronous clocks
set_false_path -hold -from [get_clocks mclk] -to [get_clocks lclk]
# lclk to mclk crossings through synchronizers
set_max_delay -ignore_clock_latency 12.0 -from [get_clocks lclk] -to [get_clocks mclk]
# hold is not checked across asynchronous clocks
set_false_path -hold -from [get_clocks lclk] -to [get_clocks mclk]
