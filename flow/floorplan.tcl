source flow/config.tcl
source flow/checks.tcl
set_thread_count $num_cores

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $view_dir/$master.lef
}
source flow/libraries.tcl
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
set block [ord::get_db_block]

# fixed outline, with the utilization measured against it
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set core_sites [expr {$core_width / $site_width}]
set core_rows [expr {$core_height / $row_height}]
if {abs($core_sites - round($core_sites)) > 1e-6 || abs($core_rows - round($core_rows)) > 1e-6} {
  error [format "floorplan: core %.3f x %.3f um is not a whole number of sites and rows" $core_width $core_height]
}
set core_x1 $margin_x
set core_y1 $margin_y
set core_x2 [expr {$margin_x + $core_width}]
set core_y2 [expr {$margin_y + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
source $platform_dir/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

source flow/macros.tcl

# rows around the macros, and well taps
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

source flow/pins.tcl
source flow/scan_swap.tcl
source flow/channels.tcl

# tapcell leaves some row ends beside a macro more than a tap distance from the row's last tap; a capture row
# holds only its register and tap, and a blockage covers the rest of it
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set tap_reach [expr {round($tap_distance * $dbu)}]
set taps_at {}
set fixed_at {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $tap_cell} {
    dict lappend taps_at [$box yMin] [$box xMin]
  } else {
    dict lappend fixed_at [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set end_taps 0
foreach row [$block getRows] {
  if {[string match CAPTURE_* [$row getName]]} continue
  set box [$row getBBox]
  set row_y [$box yMin]
  set inside {}
  if {[dict exists $taps_at $row_y]} {
    foreach x [dict get $taps_at $row_y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend inside $x
      }
    }
  }
  set inside [lsort -integer $inside]
  set wanted {}
  if {![llength $inside] || [lindex $inside 0] - [$box xMin] > $tap_reach} {
    lappend wanted [$box xMin]
  }
  if {![llength $inside] || [$box xMax] - [lindex $inside end] - $tap_width > $tap_reach} {
    lappend wanted [expr {[$box xMax] - $tap_width}]
  }
  foreach x [lsort -unique -integer $wanted] {
    set taken 0
    if {[dict exists $fixed_at $row_y]} {
      foreach span [dict get $fixed_at $row_y] {
        if {[lindex $span 0] < $x + $tap_width && [lindex $span 1] > $x} {
          set taken 1
        }
      }
    }
    if {$taken} continue
    set tap [odb::dbInst_create $block $tap_master TAP_ROW_END_$end_taps]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $row_y
    $tap setPlacementStatus FIRM
    incr end_taps
  }
}
puts "floorplan: $end_taps taps added at row ends"
source flow/pdn.tcl

check_macros
check_supplies $supply_nets -floorplanning

write_db $build_dir/floorplan.odb
