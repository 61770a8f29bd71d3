# A timing round on the routed block: repair with the extracted parasitics, then reroute only the nets
# whose pins were added, resized or moved. A block without violations passes through unchanged.
source flow/config_backend.tcl
source flow/checks.tcl
set_thread_count $num_cores
set reports $build_dir/reports
file mkdir [file dirname $final_odb] $reports
if {[info exists ::env(ROUTE_END_ITERATION)]} {
  set route_end_iteration $::env(ROUTE_END_ITERATION)
}

read_db $routed_odb
set block [ord::get_db_block]
source flow/corners.tcl
foreach name [dict keys $corners] {
  read_spef -corner $name $routed_spef
}
set ::clock_tree_built 1
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
set_dont_use [get_lib_cells $cts_dont_use]
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "eco: before the round"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# what each instance was before the round
proc footprint {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

# A round on a block that the router has left far from closed reroutes thousands of nets through the same
# congestion and does not end in a database: R49 stopped at DRT-0352 after its diodes, and R52, with 11,845 rerouted
# nets, had 116,240 markers after the first pass and stopped at DRT-0206. Such a block is handed on as routed.
set eco_route_violations_max 1000
set channel [open $reports/route_drc.rpt r]
set route_violations [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$route_violations > $eco_route_violations_max} {
  puts "eco: no round with $route_violations router markers left (limit $eco_route_violations_max)"
} else {
  set before [footprint]
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental

  repair_design
  repair_timing -setup -max_passes $eco_passes -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin -skip_gate_cloning

  # only new and resized cells move
  set_placement_padding -masters $padding_tie_cell -left 1 -right 1
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $added instances added, [dict size $touched] nets rerouted"
  # bounded as in the global-route stage, whose unbounded incremental reroute did not end (R43)
  global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $reports/eco_congestion.rpt
  # Diodes only on a block that the router has nearly closed, as in the route stage. On R45's routed block the
  # round's diode repair added 16,336 diodes and the reroute after it stopped at DRT-0352 (congested guides), so no
  # final database was written (R49).
  if {[dict size $touched]} {
    detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/eco_drc.rpt -verbose 1
    set channel [open $reports/eco_drc.rpt r]
    set eco_violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "eco: $eco_violations violations after the reroute"
    if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
      if {$eco_violations <= $antenna_route_violations_max} {
        repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
        detailed_route -droute_end_iter $route_end_iteration -output_drc $reports/eco_drc.rpt -verbose 1
      } else {
        puts "eco: no diode repair with $eco_violations violations left (limit $antenna_route_violations_max)"
      }
    }
  }
}

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies $supply_nets

write_db $final_odb
write_def $final_def
write_verilog -remove_cells [concat $filler_cells sky130_fd_sc_hd__tapvpwrvgnd_1] $final_netlist
