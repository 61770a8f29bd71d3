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

# overflow from a report written by global_route, or -1 where none was written
# The incremental reroutes after repair write no report, so their overflow is not known and the antenna repair
# waits for the routed design.
proc overflowed_tiles {path} {
  if {![file exists $path]} {
    return -1
  }
  set channel [open $path r]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# nets of the worst setup paths: driver, fanout, half perimeter, and wire capacitance from the placement
# estimate and from the global route, the most added first
proc trace_worst_nets {path count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set scene [sta::find_scene slow]
  set nets {}
  foreach timing_path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set slack [get_property $timing_path slack]
    foreach point [get_property $timing_path points] {
      set pin [get_property $point pin]
      if {$pin eq "NULL" || [get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [dict exists $nets [get_full_name $net]]} continue
      dict set nets [get_full_name $net] [list [get_property [get_cells -of_objects $pin] ref_name] $slack]
    }
  }
  set routed {}
  dict for {name values} $nets {
    dict set routed $name [[get_nets $name] wire_capacitance $scene max]
  }
  estimate_parasitics -placement
  set rows {}
  dict for {name values} $nets {
    lassign $values cell slack
    set db_net [sta::sta_to_db_net [get_nets $name]]
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set estimated [expr {[[get_nets $name] wire_capacitance $scene max] * 1e15}]
    set global [expr {[dict get $routed $name] * 1e15}]
    lappend rows [list $name [string map {sky130_fd_sc_hd__ {}} $cell] [expr {[llength $xs] - 1}] $hpwl \
      $estimated $global [expr {$estimated > 0 ? $global / $estimated : 0}] $slack [expr {$global - $estimated}]]
  }
  set lines [list [format "%-56s %-18s %6s %8s %9s %9s %6s %8s" net driver fanout hpwl_um est_fF route_fF ratio slack]]
  foreach row [lsort -real -decreasing -index 8 $rows] {
    lappend lines [format "%-56s %-18s %6d %8.0f %9.1f %9.1f %6.2f %8.3f" {*}[lrange $row 0 7]]
  }
  estimate_parasitics -global_routing
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
  puts "global route: [dict size $nets] nets of the $count worst paths in [file tail $path]"
}

pin_access
file delete -force $reports/congestion.rpt $reports/congestion_repair_design.rpt $reports/congestion_repair_timing.rpt
# With overflow left the route is still written, so that the congestion map can be read.
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt \
  -allow_congestion -verbose
set overflowed [overflowed_tiles $reports/congestion.rpt]
estimate_parasitics -global_routing
puts "global route: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
trace_worst_nets $reports/global_route_worst_nets.rpt $trace_paths

# repair on global-route parasitics
# Each repair moves or adds cells, so the touched nets are routed again incrementally. Through 84,692 tracks
# of overflow that reroute had not ended after 35 minutes (run R07), so the repair runs only with a few thousand
# tiles at most.
set_placement_padding -masters $padding_tie_cell -left 1 -right 1
if {$overflowed <= $repair_overflow_max} {
  repair_design
  global_route -start_incremental
  detailed_placement
  # Without a limit the reroute takes the router's default of 50 overflow iterations over the whole block while any
  # overflow is left, and R43's had not ended after 18 minutes.
  global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $reports/congestion_repair_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -max_passes $route_repair_passes -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -skip_gate_cloning
  global_route -start_incremental
  detailed_placement -max_displacement $hold_displacement
  global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $reports/congestion_repair_timing.rpt
  set overflowed [overflowed_tiles $reports/congestion_repair_timing.rpt]
  if {$overflowed < 0} {
    puts "global route: overflow after the repair's reroute not reported"
  }
  estimate_parasitics -global_routing
  puts "global route: after repair"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
} else {
  puts "global route: $overflowed overflowed tiles in the report, over $repair_overflow_max, repair left out"
}

# Nets into the SRAMs get their gate area from the run-time LEF, so antenna repair covers them too.
if {$overflowed == 0} {
  repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
} else {
  puts "global route: overflow $overflowed, antenna repair left to the routed design"
}
global_connect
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
