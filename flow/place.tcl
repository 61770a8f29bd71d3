source flow/config.tcl
source flow/checks.tcl
set_thread_count $num_cores

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
source flow/libraries.tcl
read_constraints $flow_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer

# Probe cells carry metal on every layer, and repair took them and delay cells for buffers.
# Resizing a flop changes the load on its clock net, which has no tree yet and thousands of pins, and each
# change recomputes that net's parasitics: repair_design took 13 minutes instead of 20 seconds. Flops keep
# their size until the clock tree is built.
set_dont_use [get_lib_cells $place_dont_use]

source flow/cell_bus.tcl
source flow/capture_registers.tcl

# south strip beneath the macro row
# Logic placed under the state SRAMs and the free-pointer cache reaches the corridor only around them, and its
# nets crossed the head-state macro. Global placement therefore sees hard blockages over the strip beside the QDR
# gap, and they are taken out before repair, so that the bus repeaters can still legalize onto the strip's rows.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match $head_state_pattern [$inst getName]]} {
    set gap_west [$inst getBBox]
  } elseif {[string match $free_cache_pattern [$inst getName]]} {
    set gap_east [$inst getBBox]
  }
}
set strip_top [expr {[$gap_west yMin] - round($macro_halo * $dbu)}]
set strip_blockages [list \
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$gap_west xMax] $strip_top] \
  [odb::dbBlockage_create $block [$gap_east xMin] [$core yMin] [$core xMax] $strip_top]]

# The placer's timing-driven mode rebuffers inside its loop, and on this block its first pass had not ended
# after 30 minutes. Timing is repaired after global placement instead, where it took 4 minutes.
global_placement {*}$place_options -density $place_density
foreach blockage $strip_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [concat $cell_bus_fixed $capture_fixed] {
  $inst setPlacementStatus PLACED
}
source flow/scan_stitch.tcl

# buffering, timing repair, then legal rows
estimate_parasitics -placement
repair_design
# a cloned register would hang off its scan chain
repair_timing -setup -max_passes $setup_repair_passes -skip_gate_cloning

# rebuffer chains
# repair_timing can string dozens of small buffers in series on one path and then fail on it (41 in a row
# once, 7.5 ns of the -1.41 ns path), so every rebuffer that drives only another rebuffer is taken out and
# the timing repaired again
proc rebuffer_chain_links {} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      lappend links [$inst getName]
    }
  }
  return $links
}
set links [rebuffer_chain_links]
puts "place: [llength $links] rebuffers drive only another rebuffer"
if {[llength $links]} {
  remove_buffers {*}$links
  repair_design
  repair_timing -setup -max_passes $setup_repair_passes -skip_gate_cloning
  puts "place: [llength [rebuffer_chain_links]] rebuffers drive only another rebuffer after the second repair"
}
set_placement_padding -masters $padding_tie_cell -left 1 -right 1
detailed_placement
global_connect

check_placement -verbose
check_macros

# After timing repair, check_power_grid judged cells at the size and place they had before the repair, and
# failed on rows that check_placement found legal. Cell supply pins are held by check_placement and the
# net check in check_supplies, and the grid itself by check_power_grid without its instances.
check_supplies $supply_nets -floorplanning
write_db $build_dir/place.odb
