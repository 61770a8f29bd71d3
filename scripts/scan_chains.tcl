foreach name {CHECK_DATABASE CHECK_NETLIST CHECK_CHAINS} {
  if {![info exists ::env($name)]} {
    error "scan chains: $name is not set"
  }
}
source [file join [file dirname [info script]] write_netlist.tcl]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# functional clock port of a register, through buffers, clock gates and the root mux
proc clock_port {inst} {
  global port_of_clock
  set net [[$inst findITerm CLK] getNet]
  if {![info exists port_of_clock($net)]} {
    set port_of_clock($net) [clock_root $net]
  }
  return $port_of_clock($net)
}

proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match *__mux2* $master]} {
      set net [[$cell findITerm A0] getNet]
    } elseif {[string match *lclkp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return "none"
}

# register behind a data pin, through buffers only
proc source_register {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
    set cell [$driver getInst]
    if {[[$cell getMaster] findMTerm CLK] ne "NULL"} {
      return $cell
    }
    if {![regexp {__(clk)?buf_} [[$cell getMaster] getName]]} break
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

# walk each chain back from its scan output to its scan input
set output [open $::env(CHECK_CHAINS) w]
set chained 0
for {set chain 0} {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  set flops {}
  set inversions 0
  set start ""
  while {$start eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set start [$bterm getName]
      }
    }
    if {$start ne ""} break
    set driver [driver_of $net]
    if {$driver eq "" || [llength $flops] > $scan_flops} {
      error "scan chains: chain $chain is broken at net [$net getName]"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[$cell findITerm SCD] ne "NULL"} {
      lappend flops $cell
      set net [[$cell findITerm SCD] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlygate4sd\d|dlymetal6s\d+|dlybuf4s\d+)_} $master -> clock kind]} {
      # hold repair puts delay cells on the short scan paths
      incr inversions [expr {$kind eq "inv"}]
      set net [[$cell findITerm A] getNet]
    } else {
      error "scan chains: chain $chain passes $master [$cell getName]"
    }
    if {$net eq "NULL"} {
      error "scan chains: chain $chain has an open scan input at [$cell getName]"
    }
  }
  if {$start ne "scan_in\[$chain\]"} {
    error "scan chains: chain $chain starts at $start"
  }

  set domains [lsort -unique [lmap flop $flops {clock_port $flop}]]
  set last [lindex $flops 0]
  set source [source_register $last]
  set first_stage [expr {[string match *first_stage* [$last getName]] || ($source ne "" && [clock_port $source] ne [clock_port $last])}]
  set reset 0
  foreach pin {RESET_B SET_B} {
    set iterm [$last findITerm $pin]
    if {$iterm eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![string match *__conb* [[[$driver getInst] getMaster] getName]]} {
      set reset 1
    }
  }
  puts $output [list $chain [llength $flops] [join $domains ,] $inversions $first_stage $reset [$last getName]]
  incr chained [llength $flops]
}
puts $output [list scan_flops $scan_flops $chained]
close $output
