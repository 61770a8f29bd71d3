# Each synchronized reset left placement as a chain of buffers, whose far end released its registers a few
# nanoseconds after the near end. The chain is taken out and a tree is built by splitting the registers into
# quarters by position, with a buffer at the centre of every group.
set dbu [$block getDbUnitsPerMicron]

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sink pins behind a net, with the buffers on the way removed
proc unbuffer {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__buf_\d+$} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      lappend sinks {*}[unbuffer $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc halves {items axis} {
  set sorted [lsort -integer -index $axis $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# items are {x y iterm}; returns the input pin of the buffer that drives them
proc reset_branch {name items} {
  global block reset_leaf_fanout reset_branch_fanout reset_leaf_buffer reset_branch_buffer reset_buffer_count
  if {[llength $items] <= $reset_leaf_fanout} {
    set master $reset_leaf_buffer
    set loads $items
  } else {
    set master $reset_branch_buffer
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set groups [halves $items [expr {$wide ? 0 : 1}]]
    while {[llength $groups] < $reset_branch_fanout} {
      set split {}
      foreach group $groups {
        lappend split {*}[halves $group [expr {$wide ? 1 : 0}]]
      }
      set groups $split
      set wide [expr {!$wide}]
    }
    set loads {}
    set index 0
    foreach group $groups {
      set pin [reset_branch ${name}_$index $group]
      lappend loads [list {*}[center $pin] $pin]
      incr index
    }
  }

  set x [expr {round([tcl::mathop::+ {*}[lmap item $loads {lindex $item 0}]] / double([llength $loads]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $loads {lindex $item 1}]] / double([llength $loads]))}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  foreach item $loads {
    [lindex $item 2] connect $net
  }
  incr reset_buffer_count
  return [$buffer findITerm A]
}

# In shift mode a synchronizer's own reset pins are timed from its port against tclk, which reaches the mclk
# side about a nanosecond after the mean arrival that the port's delay refers to, and removal failed by 1.3 ns
# at ss. Delay cells beside each synchronizer hold the release there; recovery keeps over 20 ns.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $reset_drivers $name]} continue
  set port_net [[$inst findITerm A1] getNet]
  if {$port_net eq "NULL" || ![llength [$port_net getBTerms]]} continue
  set prefix [regsub {\.u_bypass$} $name {}]
  set pins {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {RESET_B SET_B}
        && [string match $prefix.* [[$iterm getInst] getName]]} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} continue
  set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex [center $pin] 0}]] / double([llength $pins]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex [center $pin] 1}]] / double([llength $pins]))}]
  set net $port_net
  set index 0
  foreach master $reset_sync_delay {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] reset_delay_[string map {. _} $prefix]_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block reset_delay_[string map {. _} $prefix]_${index}_net]
    [$cell findITerm X] connect $net
    incr index
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  puts [format "reset synchronizer: %-22s %d reset pins behind %d delay cells" $prefix [llength $pins] $index]
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $reset_drivers $name]} continue
  set root [[$inst findITerm X] getNet]
  set sinks [unbuffer $root]
  set items {}
  foreach iterm $sinks {
    $iterm disconnect
    lappend items [list {*}[center $iterm] $iterm]
  }
  set reset_buffer_count 0
  set prefix reset_tree_[string map {. _} [regsub {\.u_bypass$} $name {}]]
  set top [reset_branch $prefix $items]
  $top connect $root
  puts [format "reset tree: %-22s %5d registers, %4d buffers" [$root getName] [llength $sinks] $reset_buffer_count]
}
