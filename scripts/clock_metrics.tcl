source [expr {[info exists ::env(CLOCK_SETTINGS)] ? $::env(CLOCK_SETTINGS) : "flow/config_backend.tcl"}]
set corner $::env(CORNER)
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : $final_odb}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$build_dir/final/timpani_qlm.$corner.spef"}]
# a run on a bad settings file writes beside the good report, not over it
set report $build_dir/reports/clock_$corner.rpt
if {[info exists ::env(CLOCK_SETTINGS)]} {
  set report $build_dir/reports/clock_${corner}_[file rootname [file tail $::env(CLOCK_SETTINGS)]].rpt
}
file mkdir [file dirname $report]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# CLOCK_SPEF=placement times an unrouted database with placement estimates instead
foreach path [list $database {*}[expr {$spef eq "placement" ? {} : [list $spef]}]] {
  if {![file isfile $path]} {
    puts "CLOCK CHECK FAILED: $path is missing"
    exit 1
  }
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corners $corner].lib
foreach master $sram_masters {
  read_liberty $view_dir/$master.lib
}
read_db $database
set block [ord::get_db_block]
if {$spef eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Insertion delay is the latency from the clock port to a sink's clock pin, and every register and SRAM clock
# pin of the domain is a sink. A limit bounds the latest sink, and a target window holds every sink.
set sinks [::clock_arrival::latencies]
set lines [list "clock tree at $corner, [file tail $database], [file tail $spef]" ""]
lappend lines [format "%-6s %6s %10s %10s %10s %10s %14s" clock sinks min max skew mean target]
foreach clock [dict keys $clock_skew_max] {
  if {![dict exists $sinks $clock]} {
    fail "$clock: no register is clocked"
    continue
  }
  set times {}
  dict for {pin corners} [dict get $sinks $clock] {
    lappend times [expr {[lindex [dict values $corners] 0] * 1e9}]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set skew [expr {$high - $low}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  set limit [dict get $clock_skew_max $clock]
  if {$skew > $limit} {
    fail [format "%s: skew %.3f ns at %s, limit %.3f ns" $clock $skew $corner $limit]
  }
  set target ""
  if {$corner eq "slow"} {
    if {[dict exists $clock_insertion_target $clock]} {
      set centre [dict get $clock_insertion_target $clock]
      set target [format "%.2f +- %.2f" $centre $clock_insertion_tolerance]
      if {$low < $centre - $clock_insertion_tolerance || $high > $centre + $clock_insertion_tolerance} {
        fail [format "%s: sinks at %.3f to %.3f ns, target %s ns" $clock $low $high $target]
      }
    } else {
      set target "<= $clock_insertion_max"
      if {$high > $clock_insertion_max} {
        fail [format "%s: latest sink at %.3f ns, limit %.2f ns" $clock $high $clock_insertion_max]
      }
    }
  }
  lappend lines [format "%-6s %6d %10.3f %10.3f %10.3f %10.3f %14s" $clock [llength $times] $low $high $skew $mean $target]
}

# utilization as planned: cells after synthesis and macros over the core
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set channel [open $build_dir/synth/stat.rpt r]
if {![regexp {Chip area for (?:top )?module '[^']*':\s*([0-9.]+)} [read $channel] -> synthesized_area]} {
  fail "utilization: no chip area in the synthesis report"
  set synthesized_area 0
}
close $channel
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / double($dbu) / $dbu}]
  }
}
set utilization [expr {100 * ($synthesized_area + $macro_area) / $core_area}]
if {abs($utilization - 100 * $core_utilization) > 100 * $utilization_tolerance} {
  fail [format "utilization: %.1f%%, planned %.1f%%" $utilization [expr {100 * $core_utilization}]]
}
lappend lines "" [format "utilization %.1f%% (cells after synthesis and macros over the core), planned %.1f%%" \
  $utilization [expr {100 * $core_utilization}]]

lappend lines "" {*}[lmap failure $failures {string cat "FAIL " $failure}]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures]} {
  puts "CLOCK CHECK FAILED: [llength $failures] misses at $corner"
  exit 1
}
puts "clock check: every clock within its targets at $corner"
