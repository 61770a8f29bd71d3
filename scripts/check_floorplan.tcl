set settings [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : "flow/config.tcl"}]
source $settings
source flow/checks.tcl
set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/place.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc box_um {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# fixed outline
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
if {abs($die_x2 - $die_x1 - $die_width) > 0.005 || abs($die_y2 - $die_y1 - $die_height) > 0.005} {
  fail [format "die: %.2f x %.2f um, fixed outline %.2f x %.2f um" \
    [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $die_width $die_height]
}

# utilization at the start: cells after synthesis and macros over the core
set core [box_um [$block getCoreArea]]
lassign $core core_x1 core_y1 core_x2 core_y2
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set channel [open $build_dir/synth/stat.rpt r]
set found [regexp {Chip area for (?:top )?module '[^']*':\s*([0-9.]+)} [read $channel] -> synthesized_area]
close $channel
if {!$found} {
  fail "utilization: no chip area in the synthesis report"
  set synthesized_area 0
}
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
}
set utilization [expr {($synthesized_area + $macro_area) / $core_area}]
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  fail [format "utilization: %.1f%% at the start, planned %.1f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
set aspect [expr {($core_x2 - $core_x1) / ($core_y2 - $core_y1)}]
if {$aspect < 0.95 || $aspect > 1.05} {
  fail [format "core: aspect ratio %.3f is not near square" $aspect]
}

# macros: roles, orientation, keep-outs and channels
set roles [list $head_cache_pattern rotated $tail_state_pattern upright $head_state_pattern upright $free_cache_pattern upright]
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set role ""
  foreach {pattern shape} $roles {
    if {[string match $pattern [$inst getName]]} {
      set role $shape
    }
  }
  if {$role eq ""} {
    fail "macros: [$inst getName] has no place in the plan"
  } elseif {($role eq "rotated") != ($y2 - $y1 > $x2 - $x1)} {
    fail "macros: [$inst getName] is [$inst getOrient], and should be $role"
  }
  if {$x1 - $core_x1 < $sram_channel - 0.5 || $core_x2 - $x2 < $sram_channel - 0.5} {
    fail "macros: [$inst getName] leaves less than $sram_channel um to the core's side"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_um [$other getBBox]] ox1 oy1 ox2 oy2
    set facing [expr {$oy1 < $y2 && $y1 < $oy2}]
    set gap [expr {max($ox1 - $x2, $x1 - $ox2, $oy1 - $y2, $y1 - $oy2)}]
    set wanted [expr {$role eq "rotated" && $facing ? $head_cache_channel : $sram_channel}]
    if {$gap < $wanted - 0.5} {
      fail [format "macros: %.1f um between %s and %s, at least %.1f wanted" $gap [$inst getName] [$other getName] $wanted]
    }
  }
}
set keepout_violations 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_um [$inst getBBox]] cx1 cy1 cx2 cy2
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x1 y1 x2 y2
    if {$cx1 < $x2 + $macro_halo - 0.01 && $x1 - $macro_halo + 0.01 < $cx2 && $cy1 < $y2 + $macro_halo - 0.01 && $y1 - $macro_halo + 0.01 < $cy2} {
      incr keepout_violations
      if {$keepout_violations <= 5} {
        fail "macros: [$inst getName] inside the halo of [$macro getName]"
      }
    }
  }
}

# pins: each interface on its own edge, on a permitted layer
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set edge ""
  foreach {pattern side} $pin_sides {
    if {$edge eq "" && [string match $pattern $name]} {
      set edge $side
    }
  }
  set bpins [$bterm getBPins]
  if {$edge eq "" || ![llength $bpins]} {
    fail "pins: $name has no planned edge or no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x1 y1 x2 y2
      set on [dict create left [expr {$x1 <= $die_x1 + 0.01}] right [expr {$x2 >= $die_x2 - 0.01}] \
        bottom [expr {$y1 <= $die_y1 + 0.01}] top [expr {$y2 >= $die_y2 - 0.01}]]
      if {![dict get $on $edge]} {
        fail "pins: $name is not on the $edge edge"
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical] || [layer_number $layer] > [layer_number $route_top_layer]} {
        fail "pins: $name is on $layer"
      }
    }
  }
}

# routing layers: signals on met1 to met4, and nothing of the block's above
if {$route_bottom_layer ne "met1" || $route_top_layer ne "met4"} {
  fail "layers: signals are set to route on $route_bottom_layer to $route_top_layer, not met1 to met4"
}
if {[layer_number $clock_bottom_layer] < [layer_number $route_bottom_layer] || [layer_number $strap_layer] > [layer_number $route_top_layer]} {
  fail "layers: clock or supply layers reach outside $route_bottom_layer to $route_top_layer"
}
set top_level [layer_number $route_top_layer]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [expr {[$shape isVia] ? "" : [$shape getTechLayer]}]
      if {$layer ne "" && [$layer getRoutingLevel] > $top_level} {
        fail "layers: [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
foreach net [lmap name $supply_nets {$block findNet $name}] {
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $strap_layer} {
          fail "layers: supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# scan chains: count, domain, length, and how each one ends

# scan inputs and output ports that a net reaches, through any buffers that repair put in
proc scan_reach {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] "$scan_in_port\\\[*"]]
if {$ports != $scan_chains} {
  fail "scan: $ports $scan_in_port ports for $scan_chains chains"
}
set chains_of {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$port eq "NULL"} {
    fail "scan: no port $scan_in_port\[$chain\]"
    continue
  }
  set reach [scan_reach [$port getNet]]
  set domains {}
  set length 0
  set last ""
  set reaches 0
  while {1} {
    set flops [lsearch -all -inline -not -glob $reach {[a-z]*}]
    if {"$scan_out_port\[$chain\]" in $reach} {
      set reaches 1
    }
    if {[llength $flops] != 1 || $length > $scan_flops} break
    set last [lindex $flops 0]
    dict set domains [clock_domain [$last findITerm CLK] $scan_clock_ports] 1
    incr length
    set reach [scan_reach [[$last findITerm Q] getNet]]
  }
  incr stitched $length
  if {!$reaches} {
    fail "scan: chain $chain does not reach $scan_out_port\[$chain\]"
  }
  if {[dict size $domains] != 1 || [dict keys $domains] eq ""} {
    fail "scan: chain $chain runs through the domains [dict keys $domains]"
  }
  if {$length < $scan_chain_length_min || $length > $scan_chain_length_max} {
    fail "scan: chain $chain holds $length flops, outside $scan_chain_length_min to $scan_chain_length_max"
  }
  if {$last ne "" && [first_stage $last $scan_clock_ports]} {
    fail "scan: chain $chain ends on the synchronizer stage [$last getName]"
  }
  dict lappend chains_of [dict keys $domains] $chain
  puts [format "scan: chain %2d %-5s %5d flops" $chain [dict keys $domains] $length]
}
dict for {domain count} $scan_chain_split {
  set found [expr {[dict exists $chains_of $domain] ? [llength [dict get $chains_of $domain]] : 0}]
  if {$found != $count} {
    fail "scan: $found chains on $domain, the settings ask for $count"
  }
}
if {$stitched != $scan_flops} {
  fail "scan: chains hold $stitched of $scan_flops scan flops"
}

puts [format "floorplan: utilization %.1f%%, %d macros, %d scan flops in %d chains" \
  [expr {100 * $utilization}] [llength $macros] $scan_flops $scan_chains]
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] problems"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
