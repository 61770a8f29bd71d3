set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set domain [clock_domain [$inst findITerm CLK] $scan_clock_ports]
  if {$domain eq ""} {
    error "scan: no functional clock found for [$inst getName]"
  }
  dict lappend scan_flops $domain $inst
}

# chains a domain as the settings split them
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] "$scan_in_port\\\[*"]]
if {$ports != $scan_chains} {
  error "scan: $ports $scan_in_port ports for $scan_chains chains"
}
set chains_of $scan_chain_split
if {[lsort [dict keys $chains_of]] ne [lsort [dict keys $scan_flops]]} {
  error "scan: chains split over [dict keys $chains_of], scan flops found on [dict keys $scan_flops]"
}
if {[tcl::mathop::+ {*}[dict values $chains_of]] != $scan_chains} {
  error "scan: the split $chains_of does not add up to $scan_chains chains"
}

# serpentine order over horizontal bands, so that each chain is a compact run
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc chain_end {inst clock_ports} {
  set master [$inst getMaster]
  expr {([$master findMTerm RESET_B] ne "NULL" || [$master findMTerm SET_B] ne "NULL")
        && ![first_stage $inst $clock_ports]}
}

set tie_nets {}
set chain 0
set dbu [$block getDbUnitsPerMicron]
foreach domain [lsort [dict keys $scan_flops]] {
  set ordered [serpentine [dict get $scan_flops $domain] [expr {round($scan_band * $dbu)}]]
  set count [dict get $chains_of $domain]
  set length [expr {double([llength $ordered]) / $count}]
  set parts {}
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $ordered [expr {round($part * $length)}] [expr {round(($part + 1) * $length) - 1}]]
  }

  # The flop nearest the chain's end that has an asynchronous reset and is no synchronizer's first stage is
  # moved to the end, so that scan_out is known from the reset on in functional mode.
  set missing {}
  for {set part 0} {$part < $count} {incr part} {
    set members [lindex $parts $part]
    set index [llength $members]
    while {[incr index -1] >= 0 && ![chain_end [lindex $members $index] $scan_clock_ports]} {}
    if {$index < 0} {
      lappend missing $part
      continue
    }
    lset parts $part [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  }

  # A chain of FIFO rows alone has no such flop, so it takes the one nearest its end from another chain of
  # the domain, whose own end stays.
  foreach part $missing {
    lassign [[lindex $parts $part end] getLocation] end_x end_y
    set best {}
    for {set other 0} {$other < $count} {incr other} {
      if {$other == $part || $other in $missing} continue
      foreach inst [lrange [lindex $parts $other] 0 end-1] {
        if {![chain_end $inst $scan_clock_ports]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $other $inst]
        }
      }
    }
    if {$best eq ""} {
      error "scan: chain [expr {$chain + $part}] has no flop with a reset outside a synchronizer's first stage"
    }
    lassign $best distance other inst
    set donor [lindex $parts $other]
    set position [lsearch -exact $donor $inst]
    lset parts $other [lreplace $donor $position $position]
    lset parts $part [concat [lindex $parts $part] [list $inst]]
  }

  foreach members $parts {
    set source [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SCD] connect $source
      set output [$inst findITerm Q]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
        $output connect $source
      }
    }

    # the scan output's buffer, which the RTL drives low, now takes the chain's last flop
    set port [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match *__buf_* [[[$driver getInst] getMaster] getName]]} {
      error "scan: $scan_out_port\[$chain\] is not driven by a buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    lappend tie_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $source
    puts [format "scan: chain %2d on %-5s %5d flops, ends at %s" $chain $domain [llength $members] [[lindex $members end] getName]]
    incr chain
  }
}

# tie cells left without loads
foreach net [lsort -unique $tie_nets] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads } else { lappend ties [$iterm getInst] }
  }
  if {!$loads && ![llength [$net getBTerms]]} {
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}
