source flow/config_backend.tcl
source flow/checks.tcl
set_thread_count $num_cores

read_db $build_dir/place.odb
set block [ord::get_db_block]
source flow/reset_tree.tcl
source flow/corners.tcl
read_constraints $flow_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_bottom_layer-$route_top_layer
set_dont_use [get_lib_cells $cts_dont_use]

# Global placement pulled each clock mux to the middle of its fanout, and the tree builder then moved every
# clock mux and gate that was not fixed to the middle of what it drives, so the port drove a millimetre of wire.
# The muxes and the root gate are set beside their ports, made stronger and fixed there.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round($clock_root_inset * $dbu)}]
dict for {clock cells} $clock_roots {
  set pin [lindex [[$block findBTerm $clock] getBPins] 0]
  set box [$pin getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach {name master} $cells {
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -masters $padding_tie_cell -left 1 -right 1
detailed_placement
dict for {clock cells} $clock_roots {
  foreach {name master} $cells {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# clock trees
# The tree builder kept clock gates apart from the registers and then delayed the register trees by up to
# 1.6 ns to the gates' side, five to eight levels deep. The trees are built here instead, so that every
# register sees the same number of stages below its domain's root.
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc middle {units} {
  set count [expr {double([llength $units])}]
  return [list [expr {round([tcl::mathop::+ {*}[lmap unit $units {lindex $unit 0}]] / $count)}] \
    [expr {round([tcl::mathop::+ {*}[lmap unit $units {lindex $unit 1}]] / $count)}]]
}

# median cuts along the longer side until every group holds at most fanout units within span
proc clusters {units fanout span} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $units] <= 1 || ([llength $units] <= $fanout && $dx + $dy <= $span)} {
    return [list $units]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $units]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
    [clusters [lrange $sorted $half end] $fanout $span]]
}

# the units on the driver's net, a new one if it has none
proc clock_net {name driver units} {
  global block
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $driver connect $net
  }
  foreach unit $units {
    [lindex $unit 3] connect $net
  }
  return $net
}

proc clock_buffer {name master x y} {
  global block clock_buffer_count clock_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend clock_buffers $buffer
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  incr clock_buffer_count
  return $buffer
}

proc output_pin {inst} {
  return [$inst findITerm [expr {[[$inst getMaster] findMTerm Y] ne "NULL" ? "Y" : "X"}]]
}

# Units are {x y height pin}: a register is at height 0, and a buffer or a gate one above what it drives.
# A gate whose registers fit one leaf drives them itself. A larger one drives a buffer beside it, which drives
# the gate's own leaf buffers. Such a gate with its buffers is slower than two levels of inverters, so it is
# marked to hang two levels higher in the top tree. Where a gate's registers are scattered, its leaves take in
# a wider span, because one buffer driving twenty leaves over a millimetre took 0.77 ns with 0.76 ns of slew.
# On a clock with a clone fanout, a larger gate is cloned instead (see clone_gate). Returns the gate's units.
proc gate_unit {name iterm} {
  global dbu level_stages clock_gate_buffer clock_gate_leaf clock_gate_strong clock_gate_master
  global clock_gate_leaves clock_gate_leaf_span gate_clone_fanout
  set inst [$iterm getInst]
  set gated [[$inst findITerm GCLK] getNet]
  set loads [loads_of $gated]
  lassign [lindex $level_stages 0] fanout span master
  set units {}
  foreach load $loads {
    $load disconnect
    lappend units [list {*}[pin_location $load] 0 $load]
  }
  if {$gate_clone_fanout && [llength $units] > $gate_clone_fanout} {
    return [clone_gate $inst $units]
  }
  set groups [clusters $units $fanout [expr {round($span * $dbu)}]]
  while {[llength $groups] > $clock_gate_leaves && $span < $clock_gate_leaf_span} {
    set span [expr {min($span * 1.5, $clock_gate_leaf_span)}]
    set groups [clusters $units $fanout [expr {round($span * $dbu)}]]
  }
  if {[llength $groups] == 1} {
    if {[llength $units] > $clock_gate_strong} {
      $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
    }
    clock_net $name [$inst findITerm GCLK] $units
    $inst setLocation {*}[middle $units]
    return [list [list {*}[pin_location $iterm] 1 $iterm]]
  }
  set leaves {}
  set index 0
  foreach group $groups {
    lassign [middle $group] x y
    set buffer [clock_buffer ${name}_leaf_$index $clock_gate_leaf $x $y]
    clock_net ${name}_leaf_${index}_net [output_pin $buffer] $group
    lappend leaves [list $x $y 1 [$buffer findITerm A]]
    incr index
  }
  lassign [middle $leaves] x y
  set buffer [clock_buffer ${name}_gate $clock_gate_buffer $x $y]
  clock_net ${name}_gate_net [output_pin $buffer] $leaves
  $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
  $inst setLocation $x $y
  clock_net $name [$inst findITerm GCLK] [list [list $x $y 2 [$buffer findITerm A]]]
  return [list [list {*}[pin_location $iterm] 3 $iterm 2]]
}

# A gate that drives a whole FIFO row took 1.17 ns through its inverter and leaves on the return FIFO's rows,
# the latest mclk registers. Each local group of at most gate_clone_fanout of its registers gets a gate of its
# own instead, on the same enable and test enable, and the clones are height 1 units as the bookkeeping gates are.
proc clone_gate {inst units} {
  global dbu block level_stages clock_gate_master gate_clone_fanout gate_clone_count
  set span [lindex $level_stages 0 1]
  set master [[ord::get_db] findMaster $clock_gate_master]
  set enable [[$inst findITerm GATE] getNet]
  set test [[$inst findITerm SCE] getNet]
  $inst swapMaster $master
  set found {}
  set index 0
  foreach group [clusters $units $gate_clone_fanout [expr {round($span * $dbu)}]] {
    set gate $inst
    if {$index} {
      set gate [odb::dbInst_create $block $master [$inst getName]_clone_$index]
      [$gate findITerm GATE] connect $enable
      [$gate findITerm SCE] connect $test
      $gate setSourceType TIMING
      incr gate_clone_count
    }
    $gate setLocation {*}[middle $group]
    $gate setPlacementStatus PLACED
    clock_net [$inst getName]_clone_${index}_clock [$gate findITerm GCLK] $group
    lappend found [list {*}[pin_location [$gate findITerm CLK]] 1 [$gate findITerm CLK]]
    incr index
  }
  return $found
}

# Clusters the units of one height under new buffers one height above, leaving the others.
proc level_up {name units height} {
  global dbu level_stages
  lassign [lindex $level_stages [expr {min($height, [llength $level_stages] - 1)}]] fanout span master
  set current {}
  set others {}
  foreach unit $units {
    if {[lindex $unit 2] == $height} { lappend current $unit } else { lappend others $unit }
  }
  set index 0
  foreach group [clusters $current $fanout [expr {round($span * $dbu)}]] {
    lassign [middle $group] x y
    set buffer [clock_buffer ${name}_${height}_$index $master $x $y]
    clock_net ${name}_${height}_${index}_net [output_pin $buffer] $group
    lappend others [list $x $y [expr {$height + 1}] [$buffer findITerm A]]
    incr index
  }
  return $others
}

# units of equal height for the loads of a net, the loads disconnected from it
proc build_levels {name loads levels} {
  set units {}
  foreach iterm $loads {
    $iterm disconnect
    if {[is_clock_gate [$iterm getInst]]} {
      lappend units {*}[gate_unit ${name}_g[[$iterm getInst] getId] $iterm]
    } else {
      lappend units [list {*}[pin_location $iterm] 0 $iterm]
    }
  }
  set top [tcl::mathfunc::max $levels {*}[lmap unit $units {lindex $unit 2}]]
  for {set height 0} {$height < $top} {incr height} {
    set units [level_up $name $units $height]
  }
  return $units
}

# A stage every step um from a driver to the top of its tree. The stages are inverters, which at ss take about
# half the delay of a clock buffer of the same drive, and the first is a buffer where the count must change parity.
proc trunk {name driver top inverted} {
  global dbu clock_trunk_step clock_trunk_buffer clock_inverter
  lassign [pin_location $driver] x1 y1
  lassign $top x2 y2
  set count [expr {max(1, int(ceil((abs($x2 - $x1) + abs($y2 - $y1)) / ($clock_trunk_step * $dbu))))}]
  set pin $driver
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set master [expr {$index == 0 && $count % 2 != $inverted ? $clock_trunk_buffer : $clock_inverter}]
    set buffer [clock_buffer ${name}_trunk_$index $master \
      [expr {round($x1 + ($x2 - $x1) * $fraction)}] [expr {round($y1 + ($y2 - $y1) * $fraction)}]]
    clock_net ${name}_trunk_${index}_net $pin [list [list 0 0 0 [$buffer findITerm A]]]
    set pin [$buffer findITerm [expr {$master eq $clock_inverter ? "Y" : "X"}]]
  }
  return $pin
}

# groups of units by median cuts, as many as fanout
proc quarters {units fanout} {
  set groups [list $units]
  while {[llength $groups] < $fanout} {
    set split {}
    foreach group $groups {
      if {[llength $group] < 2} {
        lappend split $group {}
        continue
      }
      set xs [lmap unit $group {lindex $unit 0}]
      set ys [lmap unit $group {lindex $unit 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -integer -index $axis $group]
      set half [expr {[llength $sorted] / 2}]
      lappend split [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set groups $split
  }
  return $groups
}

# Top-down tree of inverters over units of one height, halved by median cuts, every branch depth levels deep.
# Each inverter lies midway between its two children, so that both wires are equally long. A unit lifted by k
# hangs on the node k levels above the bottom of the tree. Where more lifted units than clock_lift_fanout fall
# to the nodes one level down, they get inverters of their own beside those nodes: the sixteen return FIFO row
# gates gave one node 22 loads and 0.54 ns.
proc split_tree {name units depth} {
  global clock_inverter tree_units clock_lift_fanout
  set children {}
  set lifted {}
  set rest {}
  foreach unit $units {
    if {[llength $unit] > 4 && [lindex $unit 4] == $depth} {
      lappend children $unit
      lappend tree_units [lindex $unit 3]
    } elseif {[llength $unit] > 4 && [lindex $unit 4] == $depth - 1} {
      lappend lifted $unit
    } else {
      lappend rest $unit
    }
  }
  if {[llength $lifted] > $clock_lift_fanout} {
    lappend tree_units {*}[lmap unit $lifted {lindex $unit 3}]
    set index 0
    foreach group [quarters $lifted [expr {1 << int(ceil(log(double([llength $lifted]) / $clock_lift_fanout) / log(2)))}]] {
      if {![llength $group]} continue
      lassign [middle $group] x y
      set inverter [clock_buffer ${name}_lift_$index $clock_inverter $x $y]
      clock_net ${name}_lift_${index}_net [$inverter findITerm Y] $group
      lappend children [list $x $y 0 [$inverter findITerm A]]
      incr index
    }
  } else {
    lappend rest {*}$lifted
  }
  if {$depth == 0} {
    lappend children {*}$rest
    lappend tree_units {*}[lmap unit $rest {lindex $unit 3}]
  } elseif {[llength $rest]} {
    set index 0
    foreach group [quarters $rest 2] {
      if {[llength $group]} {
        lappend children [split_tree ${name}_$index $group [expr {$depth - 1}]]
      }
      incr index
    }
  }
  lassign [middle $children] x y
  set inverter [clock_buffer $name $clock_inverter $x $y]
  clock_net ${name}_net [$inverter findITerm Y] $children
  return [list $x $y 0 [$inverter findITerm A]]
}

# registers below a net, through clock gates
proc register_count {net} {
  set count 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      incr count [register_count [[$inst findITerm GCLK] getNet]]
    } else {
      incr count
    }
  }
  return $count
}

proc median {values} {
  set sorted [lsort -integer $values]
  set count [llength $sorted]
  return [expr {([lindex $sorted [expr {($count - 1) / 2}]] + [lindex $sorted [expr {$count / 2}]]) / 2}]
}

# A buffer placed at the middle of its loads leaves its input wire to zigzag back to its driver. Each buffer
# driven by another clock buffer is moved, from the root down, to the median of its driver and its loads,
# which shortens the wires without changing the tree.
proc relocate {buffers} {
  foreach buffer $buffers {
    set driver [output_of [[$buffer findITerm A] getNet]]
    if {$driver eq "" || ![regexp {__clk(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
    set points [list [pin_location $driver]]
    foreach load [loads_of [[output_pin $buffer] getNet]] {
      lappend points [pin_location $load]
    }
    $buffer setLocation [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]
  }
}

# The root inverter drives its children from the driver's side of the tree, with trunk inverters ahead of it
# only where the distance needs them, and the depth is chosen so that the registers see an even number of
# inverters, counting those inside the units.
proc build_tree {name driver loads levels} {
  global dbu clock_top_leaf clock_top_leaf_max clock_trunk_step clock_inverter
  global clock_buffers clock_relocate_passes level_stages
  set first [llength $clock_buffers]
  set units [build_levels $name $loads $levels]
  set count [llength $units]
  set inverted 0
  foreach stage [lrange $level_stages 0 [expr {[tcl::mathfunc::max {*}[lmap unit $units {lindex $unit 2}]] - 1}]] {
    incr inverted [string match *clkinv* [lindex $stage 2]]
  }
  lassign [pin_location $driver] x1 y1
  lassign [middle $units] x2 y2
  set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set stages [expr {int($distance / ($clock_trunk_step * $dbu))}]
  set depth [expr {max(0, int(ceil(log($count / double($clock_top_leaf)) / log(2))))}]
  if {($depth + 1 + $stages + $inverted) % 2} {
    if {$depth > 0 && $count <= $clock_top_leaf_max << ($depth - 1)} {
      incr depth -1
    } else {
      incr depth
    }
  }
  set top [split_tree ${name}_top $units $depth]
  set root [[lindex $top 3] getInst]
  set pin $driver
  for {set index 0} {$index <= $stages} {incr index} {
    set fraction [expr {double($index) / ($stages + 1)}]
    set x [expr {round($x1 + ($x2 - $x1) * $fraction)}]
    set y [expr {round($y1 + ($y2 - $y1) * $fraction)}]
    if {$index == $stages} {
      $root setLocation $x $y
      clock_net ${name}_root $pin [list [list $x $y 0 [lindex $top 3]]]
    } else {
      set buffer [clock_buffer ${name}_trunk_$index $clock_inverter $x $y]
      clock_net ${name}_trunk_${index}_net $pin [list [list $x $y 0 [$buffer findITerm A]]]
      set pin [$buffer findITerm Y]
    }
  }
  for {set pass 0} {$pass < $clock_relocate_passes} {incr pass} {
    relocate [lreverse [lrange $clock_buffers $first end]]
  }
  return [list $count [expr {$depth + 1 + $stages}]]
}

# Every register and gate below a net must see an even number of inverters.
proc inverted_sinks {net inverted} {
  set count 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_clock_gate $inst]} {
      incr count [expr {$inverted + [inverted_sinks [[$inst findITerm GCLK] getNet] 0]}]
    } elseif {[regexp {__clk(buf|inv)_} $master -> kind]} {
      incr count [inverted_sinks [[output_pin $inst] getNet] [expr {$inverted ^ ($kind eq "inv")}]]
    } else {
      incr count $inverted
    }
  }
  return $count
}

proc output_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# With the muxes at their own ports, the test clock port drove three wires across the die (3.2 ns of slew):
# each mux gets its own buffered trunk from that port.
dict for {clock cells} $clock_roots {
  set test [[$block findInst [lindex $cells 0]] findITerm A1]
  set port [lindex [[$test getNet] getBTerms] 0]
  if {$port eq ""} continue
  $test disconnect
  clock_net ${clock}_test_root [trunk ${clock}_test $port [pin_location $test] 0] [list [list 0 0 0 $test]]
}

# clock pins of the registers below a pin
proc registers_below {iterm} {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    set net [[$inst findITerm GCLK] getNet]
  } elseif {[regexp {__clk(buf|inv|dlybuf4s\d+)_} [[$inst getMaster] getName]]} {
    set net [[output_pin $inst] getNet]
  } else {
    return [list $iterm]
  }
  set found {}
  foreach load [loads_of $net] {
    lappend found {*}[registers_below $load]
  }
  return $found
}

# a delay cell ahead of a pin
proc pad {name iterm master} {
  global block
  set net [$iterm getNet]
  set cell [clock_buffer $name $master {*}[pin_location $iterm]]
  $iterm disconnect
  [$cell findITerm A] connect $net
  clock_net ${name}_net [output_pin $cell] [list [list 0 0 0 $iterm]]
  return $cell
}

# a delay cell taken out again
proc unpad {iterm cell} {
  set input [[$cell findITerm A] getNet]
  set output [[output_pin $cell] getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# A root gate that holds most of its domain gets the domain's tree, and the registers beside it get a tree
# of their own, whose units are padded below with the others.
set clock_buffers {}
dict for {clock cells} $clock_roots {
  set clock_buffer_count 0
  set gate_clone_count 0
  set level_stages [dict get $clock_stages $clock]
  set gate_clone_fanout [expr {[dict exists $clock_gate_clone_fanout $clock] ? [dict get $clock_gate_clone_fanout $clock] : 0}]
  set root [[[$block findInst [lindex $cells 0]] findITerm X] getNet]
  set registers [register_count $root]
  set main $root
  set side {}
  foreach iterm [loads_of $root] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && [register_count [[$inst findITerm GCLK] getNet]] > $registers / 2} {
      set main [[$inst findITerm GCLK] getNet]
    } else {
      lappend side $iterm
    }
  }
  if {$main eq $root} {
    set side {}
  }
  set tree_units {}
  set levels [dict get $clock_levels $clock]
  lassign [build_tree ${clock}_tree [output_of $main] [loads_of $main] $levels] units depth
  # The side tree's root inverter loaded the clock mux with 38 fF ahead of the root gate. A small buffer
  # beside the mux drives it instead, and the padding below makes up the delay.
  if {[llength $side]} {
    foreach iterm $side {
      $iterm disconnect
    }
    set buffer [clock_buffer ${clock}_side_buffer $clock_side_buffer {*}[pin_location [output_of $root]]]
    [$buffer findITerm A] connect $root
    build_tree ${clock}_side [output_pin $buffer] $side $levels
  }
  dict set bottom_units $clock $tree_units
  puts [format "clock tree: %-5s %6d registers, %5d buffers, %d gate clones, %d beside the root gate, %d units below %d levels" \
    $clock $registers $clock_buffer_count $gate_clone_count [llength $side] $units $depth]
  if {[set inverted [inverted_sinks $root 0]]} {
    error "$clock: $inverted registers or gates see an inverted clock"
  }
}
set_propagated_clock [all_clocks]

# The tree was balanced on the cells' unlegalized places, and legalizing it afterwards moved clock cells by up
# to 216 um and raised the latest mclk register from 4.03 to 4.22 ns at ss. The tree and every round of delay
# cells are legalized before they are timed.
detailed_placement
estimate_parasitics -placement

# Median cuts give sparse regions longer wires, so the branches of a top tree differ by up to a nanosecond at ss.
# Each unit below a top tree whose registers arrive early on average gets a delay cell ahead of it, in rounds
# towards the latest unit of the first round. On the clocks in clock_pad_latest a unit is judged by its latest
# register instead, so that no unit is padded past the latest register of the first round: mclk's limit bounds
# that register, not a mean. A cell's delay depends on what it drives, so a unit that ends up later than the
# target by more than the tolerance gets its last cell one size smaller, or none, and is padded no further.
set ::clock_tree_built 1
unset_dont_use [get_lib_cells */$clock_delay_cell]
set pad_masters [dict keys $clock_pad_cells]
set pads {}
set settled {}
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
  set changed 0
  set latencies [::clock_arrival::latencies]
  dict for {clock units} $bottom_units {
    set arrival {}
    dict for {pin corners} [dict get $latencies $clock] {
      dict set arrival [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e9}]
    }
    set ranked {}
    set judge [expr {$clock in $clock_pad_latest ? "latest" : "mean"}]
    foreach iterm $units {
      set times {}
      foreach register [registers_below $iterm] {
        if {[dict exists $arrival $register]} { lappend times [dict get $arrival $register] }
      }
      if {![llength $times]} continue
      set time [expr {$judge eq "latest" ? [tcl::mathfunc::max {*}$times] : [tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend ranked [list $time $iterm]
    }
    set ranked [lsort -real -index 0 $ranked]
    if {$round == 0} {
      dict set pad_target $clock [lindex $ranked end 0]
    }
    set target [dict get $pad_target $clock]
    set padded 0
    set trimmed 0
    foreach item $ranked {
      lassign $item time iterm
      if {$time > $target + $clock_pad_tolerance && [dict exists $pads $iterm]} {
        set cell [lindex [dict get $pads $iterm] end]
        set index [lsearch -exact $pad_masters [[$cell getMaster] getName]]
        if {$index > 0} {
          $cell swapMaster [[ord::get_db] findMaster [lindex $pad_masters [expr {$index - 1}]]]
        } else {
          unpad $iterm $cell
          dict set pads $iterm [lrange [dict get $pads $iterm] 0 end-1]
          if {![llength [dict get $pads $iterm]]} { dict unset pads $iterm }
        }
        dict set settled $iterm 1
        incr trimmed
        continue
      }
      if {[dict exists $settled $iterm]} continue
      set cell ""
      foreach {master delay} $clock_pad_cells {
        if {$delay <= $target - $time} { set cell $master }
      }
      if {$cell ne ""} {
        dict lappend pads $iterm [pad ${clock}_pad_${round}_$padded $iterm $cell]
        incr padded
      }
    }
    puts [format "%s: round %d, units by %s arrival %.3f to %.3f ns at slow, %d of %d padded, %d trimmed" $clock \
      $round $judge [lindex $ranked 0 0] [lindex $ranked end 0] $padded [llength $ranked] $trimmed]
    incr changed [expr {$padded + $trimmed}]
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}

# Unit padding leaves lightly loaded leaves and small gates early within their units. A leaf whose earliest
# register arrives before the latest register by more than the bound less the margin gets a delay cell ahead of
# it, the largest that keeps its own latest register no later than its clock's latest. Only the registers in
# chosen count towards the spread, all of them where it is empty.
proc pad_leaves {clock bound chosen label} {
  global clock_pad_rounds clock_leaf_margin clock_pad_cells
  for {set round 0} {$round < $clock_pad_rounds} {incr round} {
    set leaves {}
    set all {}
    set ceiling 0
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
      set time [expr {[dict get $corners slow] * 1e9}]
      set ceiling [expr {max($ceiling, $time)}]
      set iterm [sta::sta_to_db_pin $pin]
      set driver [output_of [$iterm getNet]]
      if {$driver eq ""} continue
      dict lappend all [$driver getInst] $time
      if {![dict size $chosen] || [dict exists $chosen $iterm]} {
        dict lappend leaves [$driver getInst] $time
      }
    }
    set arrivals [concat {*}[dict values $leaves]]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set padded 0
    dict for {leaf times} $leaves {
      if {$latest - [tcl::mathfunc::min {*}$times] <= $bound - $clock_leaf_margin} continue
      if {[is_clock_gate $leaf]} {
        set input [$leaf findITerm CLK]
      } elseif {[regexp {__clk(buf|inv|dlybuf4s\d+)_} [[$leaf getMaster] getName]]} {
        set input [$leaf findITerm A]
      } else {
        continue
      }
      set cell ""
      foreach {master delay} $clock_pad_cells {
        if {[tcl::mathfunc::max {*}[dict get $all $leaf]] + $delay <= $ceiling
            && [tcl::mathfunc::min {*}$times] + $delay <= $latest} {
          set cell $master
        }
      }
      if {$cell ne ""} {
        pad ${clock}_${label}_pad_${round}_$padded $input $cell
        incr padded
      }
    }
    puts [format "%s: %s round %d, registers %.3f to %.3f ns at slow, %d of %d leaves padded" $clock $label \
      $round [tcl::mathfunc::min {*}$arrivals] $latest $padded [dict size $leaves]]
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
  }
}

foreach {clock bound} $clock_skew_max {
  pad_leaves $clock $bound {} leaf
}

# Port budgets count from the mean arrival at the registers, so the registers on one interface's ports are
# held closer than the clock's skew bound, which leaves room for routing to spread them.
foreach {clock patterns} $clock_port_groups {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
  }
  set chosen {}
  foreach pin [sta::get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter is_register_clock] {
      dict set chosen [sta::sta_to_db_pin $clock_pin] 1
    }
  }
  foreach pin [sta::get_fanin -to $outputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} { dict set chosen [sta::sta_to_db_pin $pin] 1 }
  }
  if {![dict size $chosen]} {
    error "$clock: no register on the ports $patterns"
  }
  puts "$clock: [dict size $chosen] registers on the ports $patterns"
  pad_leaves $clock $clock_port_spread $chosen port
}

# The tree builder has no insertion target, so a clock that must arrive later gets delay cells at its root,
# behind its clock mux, where both the functional and the test clock pass them.
dict for {clock target} $clock_insertion_target {
  set mux [$block findInst u_${clock}_mux.u_mux]
  set added 0
  while {[set arrival [mean_clock_arrival $clock slow]] < $target - $clock_insertion_tolerance / 2} {
    set root [[$mux findITerm X] getNet]
    set cell [expr {$target - $arrival > $clock_delay_cell_delay ? $clock_delay_cell : $clock_root_buffer}]
    insert_buffer -buffer_cell $cell -net [$root getName] -buffer_name ${clock}_delay_$added \
      -net_name ${clock}_delayed_$added
    incr added
    estimate_parasitics -placement
    if {$added > 12} {
      error "$clock: insertion still [format %.3f $arrival] ns after $added delay cells"
    }
  }
  puts [format "%s: insertion %.3f ns at slow, %d cells added at the root" $clock $arrival $added]
}

# tclk in shift
# tclk reaches each domain over a trunk of its own to that domain's mux, and the domains' trees differ in
# insertion, so it clocked the lclk registers 2.2 ns before the mclk ones and the shift paths between domains
# missed hold by up to 1.9 ns. Delay cells ahead of each mux's test input bring every domain's mean tclk
# arrival to within the tolerance of the latest domain's. Each round takes the longest cell that fits the gap.
# A gap shorter than every cell still gets the shortest where it overshoots by less than the gap, because no
# cell there is shorter than 0.15 ns and the gap would otherwise stay above the tolerance.
proc test_clock_means {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set means {}
  dict for {clock pins} $latencies {
    if {$clock eq "tclk"} continue
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $latencies tclk $pin]} { lappend times [dict get $latencies tclk $pin slow] }
    }
    if {[llength $times]} { dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}] }
  }
  return $means
}

for {set round 0} {$round < $clock_pad_rounds} {incr round} {
  set means [test_clock_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {clock mean} $means {
    set gap [expr {$latest - $mean}]
    set cell ""
    if {$gap > $clock_test_tolerance} {
      foreach {master delay} $clock_test_cells {
        if {$delay <= $gap || ($cell eq "" && $delay - $gap < $gap)} { set cell $master }
      }
    }
    if {$cell ne ""} {
      pad ${clock}_test_delay_$round [[$block findInst u_${clock}_mux.u_mux] findITerm A1] $cell
      incr added
    }
  }
  puts "tclk: round $round, mean arrival [join [lmap {clock mean} $means {format {%s %.3f} $clock $mean}] {, }] ns at slow, $added delay cells"
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}

set_dont_use [get_lib_cells $cts_dont_use]
detailed_placement

# With the tree in place, port budgets refer to the registers' mean clock arrival.
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock [dict keys $clock_skew_max] {
  lassign [::clock_arrival::measure $clock] name pins means
  set times [lmap {pin corners} $pins {expr {[dict get $corners slow] * 1e9}}]
  set fast [lmap {pin corners} $pins {expr {[dict get $corners fast] * 1e9}}]
  puts [format "%s: %d registers, latency at slow %.3f to %.3f ns, mean %.3f ns, at fast %.3f to %.3f ns" $clock \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[dict get $means slow] * 1e9}] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

# repair at both corners
repair_design
# Setup repair is left out here: with both corners loaded it had not finished two passes over the worst
# endpoints after 9 minutes, and most of the misses are the RTL's long mclk paths.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -skip_gate_cloning

# Hold buffers crowd the FIFO rows by the north pins, where the default window of 500 sites and 100 rows
# left 9 of them without a site.
detailed_placement -max_displacement $hold_displacement
global_connect

check_placement -verbose
check_macros
check_supplies $supply_nets -floorplanning

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db $build_dir/cts.odb
