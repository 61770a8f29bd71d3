source flow/config.tcl

# corners for the tree, routing and views
set corners {slow ss_100C_1v60 fast ff_n40C_1v95}

# clock tree
set clock_roots {
  mclk {u_mclk_mux.u_mux sky130_fd_sc_hd__mux2_4 u_mclk_gate.u_gate sky130_fd_sc_hd__sdlclkp_4}
  lclk {u_lclk_mux.u_mux sky130_fd_sc_hd__mux2_4}
  xclk {u_xclk_mux.u_mux sky130_fd_sc_hd__mux2_4}
}
set clock_root_inset 12.0
set clock_side_buffer sky130_fd_sc_hd__clkbuf_4
# Fanout, span (um) and buffer by height and clock: registers into leaves, leaves into branches, and so on.
# On mclk, eight branches over 700 and 1,200 um loaded their inverters with up to 0.53 pF (0.6 ns at ss), so the
# two upper levels take four.
set clock_stages {
  mclk {
    {16 150 sky130_fd_sc_hd__clkbuf_8}
    {8 300 sky130_fd_sc_hd__clkinv_16}
    {4 600 sky130_fd_sc_hd__clkinv_16}
    {4 1200 sky130_fd_sc_hd__clkinv_16}
  }
  lclk {
    {16 150 sky130_fd_sc_hd__clkbuf_8}
    {8 300 sky130_fd_sc_hd__clkinv_16}
    {8 700 sky130_fd_sc_hd__clkinv_16}
    {8 1200 sky130_fd_sc_hd__clkinv_16}
  }
  xclk {
    {16 150 sky130_fd_sc_hd__clkbuf_8}
    {8 300 sky130_fd_sc_hd__clkinv_16}
    {8 700 sky130_fd_sc_hd__clkinv_16}
    {8 1200 sky130_fd_sc_hd__clkinv_16}
  }
}
# Levels built from the registers up before the top tree takes over. With three, mclk's 215 units needed a binary
# top tree six levels deep, 1.9 ns from the root gate; with four, 34 units take four.
set clock_levels {mclk 4 lclk 3 xclk 3}
set clock_top_leaf 4
set clock_top_leaf_max 8
# more gates lifted onto one node than this get inverters of their own beside its children
set clock_lift_fanout 8
set clock_relocate_passes 4
set clock_inverter sky130_fd_sc_hd__clkinv_16
# A gate with scattered registers drives them through an inverter and inverting leaves, which at ss took 0.2 ns
# less than two clock buffers and brought the north cell bus gates into xclk's window.
set clock_gate_buffer sky130_fd_sc_hd__clkinv_16
set clock_gate_leaf sky130_fd_sc_hd__clkinv_8
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_gate_strong 4
set clock_gate_leaves 6
set clock_gate_leaf_span 500
# registers a clock gate drives before it is cloned, by clock
set clock_gate_clone_fanout {mclk 16}
# delay cells for units that arrive early, in ascending order of their delay at ss ahead of an inverter (ns)
set clock_pad_cells {
  sky130_fd_sc_hd__clkbuf_16 0.3 sky130_fd_sc_hd__clkbuf_2 0.5 sky130_fd_sc_hd__clkdlybuf4s15_1 0.85
  sky130_fd_sc_hd__clkdlybuf4s25_1 1.05 sky130_fd_sc_hd__clkdlybuf4s50_1 1.35
}
set clock_pad_rounds 8
# clocks whose units are padded by their latest register rather than their mean
set clock_pad_latest {mclk}
set clock_pad_tolerance 0.05
# margin below the skew bound at which early leaves get delay cells (ns)
set clock_leaf_margin 0.1
set clock_trunk_step 2000.0
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_2
# its delay at ss at the root (ns), so that a smaller gap gets clock buffers and does not overshoot
set clock_delay_cell_delay 1.0
set clock_insertion_target {xclk 3.0}
set clock_insertion_tolerance 0.25
set clock_insertion_max 3.5
# spread of the domains' mean tclk arrival left by the delay cells ahead of the muxes' test inputs (ns)
set clock_test_tolerance 0.1
# delay cells for the muxes' test inputs and their delay there at ss (ns), from the tclk rounds of branch cts2's
# cts stage on run R29's placement
set clock_test_cells {
  sky130_fd_sc_hd__clkbuf_2 0.16 sky130_fd_sc_hd__clkbuf_16 0.24 sky130_fd_sc_hd__clkdlybuf4s50_1 0.82
}
set clock_skew_max {mclk 0.6 lclk 0.6 xclk 0.5}
# each clock's port registers and their spread at ss after the tree (ns), below signoff's 0.5 ns for routing
set clock_port_groups {mclk {qdr_*} lclk {pp_*} xclk {cb_*}}
set clock_port_spread 0.25
set cts_dont_use {
  */sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*
  */sky130_fd_sc_hd__clkdlybuf4s*
}
set hold_margin 0.05
set hold_buffer_percent 12
set hold_displacement {2000 400}

# reset trees
set reset_drivers {*u_bypass}
set reset_leaf_fanout 24
set reset_branch_fanout 4
set reset_leaf_buffer sky130_fd_sc_hd__buf_4
set reset_branch_buffer sky130_fd_sc_hd__buf_8
set reset_sync_delay {sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd3_1}

# global route
# At 0.45 and 0.35 on met1 and met2 those layers were 98% and 93% used while met3 and met4 stayed near half.
set layer_adjustments {met1 0.2 met2 0.2 met3 0.1 met4 0.1}
# Each overflow iteration took 40 s on this block; 60 of them would not have ended inside an hour.
set congestion_iterations 15
# With overflow left, each antenna pass reroutes thousands of nets through it (14,247 diodes and over 20 minutes
# for one pass on R05's database), so global route makes one pass and the routed design gets the rest.
set antenna_iterations 1
set antenna_margin 30
# worst setup paths whose nets are listed with their estimated and routed wire
set trace_paths 200
set route_repair_passes 10
# R40 started the repair at 1,960 overflowed tiles, and its incremental reroute after repair_design had not ended
# after 60 minutes, where the whole global route takes 10. The repair waits for a nearly clean route, such as
# R43's 134 tiles of one or two tracks each.
set repair_overflow_max 300

# detailed route and finish
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
# the router's own limit, so that it runs to convergence; it stops earlier once no marker is left
set route_end_iteration 64
# Antenna repair reroutes the whole block, so it is run only once the routing is nearly clean.
set antenna_route_violations_max 1000
set routed_odb $build_dir/route/timpani_qlm.odb
set routed_spef $build_dir/route/timpani_qlm.spef
set final_odb $build_dir/final/timpani_qlm.odb
set final_def $build_dir/final/timpani_qlm.def
set final_netlist $build_dir/final/timpani_qlm.v
set final_gds $build_dir/final/timpani_qlm.gds

# hand-off views
set handoff_dir $build_dir/handoff
set extraction_rules $platform_dir/rcx_patterns.rules
set modes {func shift}

# eco
set eco_passes 4
