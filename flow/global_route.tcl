source flow/config_backend.tcl
source flow/checks.tcl
set_thread_count $num_cores
set reports $build_dir/reports
file mkdir $reports

read_db $build_dir/cts.odb
set block [ord::get_db_block]
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
set_dont_use [get_lib_cells $cts_dont_use]
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
file delete -force $reports/congestion.rpt
# With overflow left the route is still written, so that the congestion map can be read.
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Nets into the SRAMs get their gate area from the run-time LEF, so these repairs cover them too. Each
# repair reroutes the nets it touches, which through an overflowed region had not ended after 35 minutes
# (run R07), so with overflow left the repair waits for the routed design.
set overflowed 0
if {[file exists $reports/congestion.rpt]} {
  set channel [open $reports/congestion.rpt r]
  set overflowed [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
set_placement_padding -masters $padding_tie_cell -left 1 -right 1
if {$overflowed == 0} {
  repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
} else {
  puts "global route: $overflowed overflowed tiles in the report, antenna repair left to the routed design"
}
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.rpt

estimate_parasitics -global_routing
report_tns -digits 3
write_db $build_dir/global_route.odb

# congestion map for the run record
if {[catch {
  gui::dump_heatmap Routing $reports/congestion.csv
  exec python3 scripts/heatmap_png.py $reports/congestion.csv $reports/congestion.png
} message]} {
  puts "congestion map: not drawn ($message)"
}
