# Each cell bus stage register is set in its column, at one third or two thirds of the core width, on the row
# nearest the bus pin that it connects to, so that every bit runs straight from west to east. The registers are
# held there through global placement.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round($site_width * $dbu)}]

# rows, and what the taps already take in each
set row_orient {}
set taken {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set row_ys [lsort -integer [dict keys $row_orient]]

proc pin_height {inst} {
  foreach pin {D Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return ""
}

proc free_slot {y x1 x2 width} {
  global taken site
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  for {set x $x1} {$x + $width <= $x2} {incr x $site} {
    set clear 1
    foreach span $spans {
      lassign $span low high
      if {$x < $high && $low < $x + $width} {
        set clear 0
        set x [expr {$high - $site}]
        break
      }
    }
    if {$clear} {
      return $x
    }
  }
  return ""
}

set cell_bus_fixed {}
foreach {patterns fraction} $cell_bus_stages {
  set half [expr {round($cell_bus_column_width * $dbu / 2)}]
  set center [expr {[$core xMin] + round($fraction * [$core dx])}]
  set x1 [expr {[$core xMin] + ($center - $half - [$core xMin]) / $site * $site}]
  set x2 [expr {$center + $half}]
  set members {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set height [pin_height $inst]
        if {$height ne ""} {
          lappend members [list $height $inst]
        }
        break
      }
    }
  }
  if {![llength $members]} {
    error "cell bus: no register matches $patterns"
  }

  # Registers in a single line down the column took met1 from every horizontal track crossing it, and left a line
  # of overflow there (runs R43 and R44), so neighbouring bits take turns over the lanes of the column.
  set lane_width [expr {($x2 - $x1) / $cell_bus_lanes / $site * $site}]
  set index 0
  foreach item [lsort -integer -index 0 $members] {
    lassign $item height inst
    set width [[$inst getMaster] getWidth]
    set ranked [lsort -integer -index 1 [lmap y $row_ys {list $y [expr {abs($y - $height)}]}]]
    set lane_x [expr {$x1 + ($index % $cell_bus_lanes) * $lane_width}]
    incr index
    set placed 0
    foreach candidate [lrange $ranked 0 40] {
      set y [lindex $candidate 0]
      set x [free_slot $y $lane_x $x2 $width]
      if {$x eq ""} {
        set x [free_slot $y $x1 $x2 $width]
      }
      if {$x ne ""} {
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
        lappend cell_bus_fixed $inst
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "cell bus: no room in the column for [$inst getName]"
    }
  }
  puts [format "cell bus: %d registers of %s set at %.1f um" [llength $members] $patterns [expr {$center / double($dbu)}]]
}
