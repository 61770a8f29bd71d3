# The SRAM supply rings lie inside the macros, under met4 obstructions, and the core straps run parallel to
# the ring's met4 sides. Each met4 ring side is therefore extended out of the macro at both ends, and joined by a
# met3 bar to the nearest core strap of its net beyond the halo.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set ring_layer [$tech findLayer met4]
set bar_layer [$tech findLayer met3]
set cut [$tech findVia M3M4_PR]
set keepout [expr {round(0.3 * $dbu)}]
set edge_reach [expr {round(8.0 * $dbu)}]
set bar_gap [expr {round(1.0 * $dbu)}]
set stub_reach [expr {round(3.0 * $dbu)}]
set stub_into [expr {round(1.0 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set bar_spacing [expr {round(0.3 * $dbu)}]

# master coordinates to placed ones, for the orientations that macros.tcl uses and their mirrors
proc to_placed {inst x1 y1 x2 y2} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set corners {}
  foreach {x y} [list $x1 $y1 $x2 $y2] {
    switch [$inst getOrient] {
      R0    { lappend corners $x $y }
      R90   { lappend corners [expr {$height - $y}] $x }
      R180  { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
      R270  { lappend corners $y [expr {$width - $x}] }
      MX    { lappend corners $x [expr {$height - $y}] }
      MY    { lappend corners [expr {$width - $x}] $y }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
    }
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx) + [$box xMin]}] [expr {min($ay, $by) + [$box yMin]}] \
    [expr {max($ax, $bx) + [$box xMin]}] [expr {max($ay, $by) + [$box yMin]}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc add_shape {swire layer rect} {
  odb::dbSBox_create $swire $layer {*}$rect STRIPE
}

# single cuts at the rule's 0.4 um pitch, inset by their enclosure, clear of the grid's own cuts by the cut spacing
proc add_cuts {swire rect {grid {}}} {
  global cut dbu
  lassign $rect x1 y1 x2 y2
  set inset [expr {round(0.2 * $dbu)}]
  set pitch [expr {round(0.4 * $dbu)}]
  set reach [expr {round(0.3 * $dbu)}]
  set count 0
  for {set x [expr {$x1 + $inset}]} {$x <= $x2 - $inset} {incr x $pitch} {
    for {set y [expr {$y1 + $inset}]} {$y <= $y2 - $inset} {incr y $pitch} {
      set clear 1
      foreach box $grid {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x + $reach && $x - $reach < $bx2 && $by1 < $y + $reach && $y - $reach < $by2} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      odb::dbSBox_create $swire $cut $x $y STRIPE
      incr count
    }
  }
  if {!$count} {
    error "sram supply: no room for a via in $rect"
  }
}

# core straps of each net
foreach net_name $supply_nets {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $ring_layer && [$shape getDY] > [$shape getDX]} {
        lappend straps($net_name) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# The grid's via stacks from the rails to the straps already put via3 cuts where a bar crosses a rail, and cuts
# of the bar laid over them merged into long or crowded cuts (via3.1_b and via3.2 in R52's DRC).
set cut_layer [$tech findLayer via3]
set grid_cuts {}
set grid_pads {}
foreach net_name $supply_nets {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set placed [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
          [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
        if {[$box getTechLayer] eq $cut_layer} {
          dict lappend grid_cuts $via_x $placed
        } elseif {[$box getTechLayer] eq $bar_layer} {
          dict lappend grid_pads $via_x $placed
        }
      }
    }
  }
}

set joins 0
foreach inst [macros_named *] {
  set master [$inst getMaster]
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] mx1 my1 mx2 my2

  # what a stub must keep clear of: obstructions, signal pins and the other net's ring, all on met4
  set blocked {}
  foreach shape [$master getObstructions] {
    if {[$shape getTechLayer] eq $ring_layer} {
      lappend blocked [to_placed $inst [expr {[$shape xMin] - $keepout}] [expr {[$shape yMin] - $keepout}] \
        [expr {[$shape xMax] + $keepout}] [expr {[$shape yMax] + $keepout}]]
    }
  }
  set rings {}
  foreach mterm [$master getMTerms] {
    set net [[$inst findITerm [$mterm getName]] getNet]
    set is_supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $ring_layer} continue
        set rect [to_placed $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$is_supply} {
          lappend rings [list $net $rect]
        }
        lassign $rect x1 y1 x2 y2
        lappend blocked [list $net [list [expr {$x1 - $keepout}] [expr {$y1 - $keepout}] [expr {$x2 + $keepout}] [expr {$y2 + $keepout}]]]
      }
    }
  }

  foreach ring $rings {
    lassign $ring net rect
    set net_name [$net getName]
    set slot [lsearch $supply_nets $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    lassign $rect x1 y1 x2 y2
    set upright [expr {$y2 - $y1 > $x2 - $x1}]

    # each end of the ring side that lies near a macro edge
    foreach end {low high} {
      if {$upright} {
        set edge [expr {$end eq "low" ? $my1 : $my2}]
        set reach [expr {$end eq "low" ? $y1 - $my1 : $my2 - $y2}]
      } else {
        set edge [expr {$end eq "low" ? $mx1 : $mx2}]
        set reach [expr {$end eq "low" ? $x1 - $mx1 : $mx2 - $x2}]
      }
      if {$reach > $edge_reach} continue
      set outward [expr {$end eq "low" ? -1 : 1}]

      # stub out of the macro, and the met3 bar towards the strap
      if {$upright} {
        set bar_near [expr {$edge + $outward * ($bar_gap + $slot * ($bar_gap + $x2 - $x1))}]
        set bar_far [expr {$bar_near + $outward * ($x2 - $x1)}]
        set inner [expr {$end eq "low" ? $y1 + $stub_into : $y2 - $stub_into}]
        set stub [list $x1 [expr {min($bar_far, $inner)}] $x2 [expr {max($bar_far, $inner)}]]
        set bar_y1 [expr {min($bar_near, $bar_far)}]
        set bar_y2 [expr {max($bar_near, $bar_far)}]
        set heading [expr {($x1 + $x2) / 2 < ($mx1 + $mx2) / 2 ? -1 : 1}]
        set overlap [list $x1 $bar_y1 $x2 $bar_y2]
        set bar_start [expr {$heading < 0 ? $x2 : $x1}]
      } else {
        set stub_end [expr {$edge + $outward * $stub_reach}]
        set inner [expr {$end eq "low" ? $x1 + $stub_into : $x2 - $stub_into}]
        set stub [list [expr {min($stub_end, $inner)}] $y1 [expr {max($stub_end, $inner)}] $y2]
        set bar_y1 $y1
        set bar_y2 $y2
        set heading $outward
        set bar_start [expr {$edge + $outward * $bar_gap}]
        set overlap [list [expr {min($bar_start, $stub_end)}] $y1 [expr {max($bar_start, $stub_end)}] $y2]
      }
      set clear 1
      foreach item $blocked {
        if {[llength $item] == 2} {
          lassign $item other shape
          if {$other eq $net} continue
        } else {
          set shape $item
        }
        if {[overlaps $stub $shape]} {
          set clear 0
          break
        }
      }
      if {!$clear} continue

      # nearest strap of the net beyond the halo, in the bar's heading
      set target {}
      foreach strap $straps($net_name) {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sy1 > $bar_y1 || $sy2 < $bar_y2} continue
        if {$heading < 0 && $sx2 < $mx1 - $halo && ($target eq "" || $sx2 > [lindex $target 2])} {
          set target $strap
        }
        if {$heading > 0 && $sx1 > $mx2 + $halo && ($target eq "" || $sx1 < [lindex $target 0])} {
          set target $strap
        }
      }
      if {$target eq "" || abs([lindex $target [expr {$heading < 0 ? 0 : 2}]] - $bar_start) > 2 * $strap_pitch * $dbu} {
        error "sram supply: no $net_name strap near [$inst getName] for its ring side at $rect"
      }
      lassign $target sx1 sy1 sx2 sy2
      set bar [list [expr {$heading < 0 ? $sx1 : $bar_start}] $bar_y1 [expr {$heading < 0 ? $bar_start : $sx2}] $bar_y2]
      add_shape $swire $ring_layer $stub
      add_shape $swire $bar_layer $bar
      add_cuts $swire $overlap
      set strap_x [expr {($sx1 + $sx2) / 2}]
      add_cuts $swire [list $sx1 $bar_y1 $sx2 $bar_y2] [expr {[dict exists $grid_cuts $strap_x] ? [dict get $grid_cuts $strap_x] : {}}]

      # A rail's met3 pad on the strap that ends just short of the bar left a slit under the met3 spacing (m3.2 in
      # R52's DRC), so the gap is filled.
      if {[dict exists $grid_pads $strap_x]} {
        foreach pad [dict get $grid_pads $strap_x] {
          lassign $pad px1 py1 px2 py2
          if {$py1 >= $bar_y2 && $py1 - $bar_y2 < $bar_spacing} {
            add_shape $swire $bar_layer [list $sx1 $bar_y2 $sx2 $py1]
          } elseif {$py2 <= $bar_y1 && $bar_y1 - $py2 < $bar_spacing} {
            add_shape $swire $bar_layer [list $sx1 $py2 $sx2 $bar_y1]
          }
        }
      }
      incr joins
    }
  }
}
puts "sram supply: $joins ring joins"
