# design
set design_top timpani_qlm
set corner ss_100C_1v60
set build_dir build/flow
set num_cores [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set view_dir $build_dir/views
set sram_antenna_gate_area 0.06
set ring_spacing 0.3

# synthesis
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbb*
  sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__edfx* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dl* sky130_fd_sc_hd__einv* sky130_fd_sc_hd__ebufn_*
}
set abc_period_ps 10000
set abc_driver sky130_fd_sc_hd__buf_1
set abc_load_ff 5
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set pass_buffer {sky130_fd_sc_hd__buf_4 A X}
set row_gate_cell sky130_fd_sc_hd__sdlclkp_2

# floorplan
set site unithd
# the frozen RTL's outline (5,147 sites by 871 rows inside the margin), held by the die_area_um2 goal
set die_width 2377.74
set die_height 2380.00
set core_utilization 0.46
# The outline was sized at the frozen RTL's 46%. The RTL changes since then, each with its reason, add 1.1 points
# on that fixed outline (47.1% with the parked flags in the bookkeeping rows), so the check allows 1.5.
set utilization_tolerance 0.015
set core_margin 5.0
set row_height 2.72
set site_width 0.46
set macro_halo 10.0
set row_min_width 20.0
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0
set north_strip 140.0
set south_strip 180.0
set sram_channel 60.0
# a strap pitch plus the halo and a strap width, so that a strap always lies between a macro by the core's edge
# and that edge, whatever the core's width does to the strap positions
set macro_edge_gap 68.0
set head_cache_channel 80.0
set capture_row_gap 2.0
set capture_strip 24.0
set sram_top_pitch 6.9
set sram_top_offset 0.8
# met4 track inside each side edge of a rotated SRAM, which the router reaches with a via in the pin
set rotated_pin_track_depth 0.08
set channel_mouth_depth 30.0
set qdr_gap_min 200.0

# macros by instance name
set head_cache_pattern *u_head_cache.*
set tail_state_pattern *u_tail_state.*
set head_state_pattern *u_head_state.*
set free_cache_pattern *u_free.u_ring.*

# pins, each interface on its own edge in bus order
set pin_sides {
  qdr_*     bottom
  mclk      bottom
  mrst_n    bottom
  pp_*      top
  scan_*    top
  test_mode top
  lclk      top
  lrst_n    top
  tclk      top
  cb_in_*   left
  xclk      left
  xrst_n    left
  cb_out_*  right
}
set pin_layer_horizontal met3
set pin_layer_vertical met2
set qdr_pin_span 700.0

# power grid
set rail_layer met1
set rail_width 0.48
set strap_layer met4
set strap_width 1.6
set strap_pitch 55.2
set strap_offset 13.6
set supply_nets {VDD VSS}

# scan
set scan_chains 14
set scan_chain_split {mclk 11 lclk 2 xclk 1}
set scan_flop_map {
  sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
  sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
  sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_clock_ports {mclk lclk xclk}
set scan_chain_length_min 700
set scan_chain_length_max 1700
set scan_band 40.0
set synchronizer_first_stage {*.first_stage*}
# ends of the chains whose scan_out leaves on another clock in func mode, named in signoff's crossing entry
set scan_fixed_ends {
  lclk {u_enqueue_fifo.u_write_response.wait_count[0] u_request_fifo.u_write_response.wait_count[1]}
  xclk {u_cell_bus.first_valid}
}

# placement
# At 0.62 the bookkeeping rows packed into a 600 um square by the core's centre, and a three-iteration global
# route left 136,323 tracks of overflow there; at 0.45 it left 97,056, for 8% more wire.
set place_density 0.45
# Routability mode inflates the cells of congested bins. With the strip under the south macros open it spread them
# there (R16, and 14,528 tracks in a short route on R41's floorplan); with the strip blocked it leaves the corridor
# nearly clear.
set place_options {-routability_driven}
# Five passes left the placement of commit ed33212 at -0.82 ns on the dequeue window's starving select while each
# pass still gained; ten passes ended at -0.17 ns in about the same run time.
set setup_repair_passes 10
set flow_sdc constraints/flow_free_scan.sdc
set cell_bus_pins cb_*
set cell_bus_stages {
  {u_cell_bus.*first_*} 0.333
  {u_cell_bus.*second_* cb_out_*} 0.667
}
# The second stage's 280 corridor registers stood in one line down their column, and its met1 left a line of
# horizontal overflow there (R43, and R44 at 100 um). In three lanes of a 100 um column that line is gone.
set cell_bus_column_width 100.0
set cell_bus_lanes 3
set cell_bus_south_bits 200
set cell_bus_north_bits 48
set padding_tie_cell sky130_fd_sc_hd__conb_1
set place_dont_use {
  */sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*
  */sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdlybuf4s*
  */sky130_fd_sc_hd__sdf*_2 */sky130_fd_sc_hd__sdf*_4
}

# reports
# inputs that a mode's case analysis keeps from every register, and that the other mode times
set idle_inputs {
  func  {tclk}
  shift {mclk lclk xclk}
}

# routing
set route_bottom_layer met1
set route_top_layer met4
set clock_bottom_layer met3
