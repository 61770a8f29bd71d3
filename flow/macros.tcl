set dbu [$block getDbUnitsPerMicron]

proc macros_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_sram {inst x y orient} {
  global dbu
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-48s %-6s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# SRAM top edges 0.8 um above a multiple of 6.9 um
proc top_at_or_below {limit} {
  global sram_top_pitch sram_top_offset
  return [expr {[snap_down [expr {$limit - $sram_top_offset}] $sram_top_pitch] + $sram_top_offset}]
}

proc top_at_or_above {limit} {
  global sram_top_pitch sram_top_offset
  return [expr {ceil(($limit - $sram_top_offset) / $sram_top_pitch - 1e-9) * $sram_top_pitch + $sram_top_offset}]
}

set head_cache [macros_named $head_cache_pattern]
set tail_state [macros_named $tail_state_pattern]
set head_state [macros_named $head_state_pattern]
set free_cache [macros_named $free_cache_pattern]
if {[llength $head_cache] != 4 || [llength $tail_state] != 1 || [llength $head_state] != 1 || [llength $free_cache] != 1} {
  error "macros: expected 4 head cache, 1 tail state, 1 head state and 1 free cache SRAM, found\
    [llength $head_cache], [llength $tail_state], [llength $head_state], [llength $free_cache]"
}
set placed [concat $head_cache $tail_state $head_state $free_cache]
if {[llength [macros_named *]] != [llength $placed]} {
  error "macros: [expr {[llength [macros_named *]] - [llength $placed]}] macros match no role"
}

# north row: head cache pairs, rotated, each pair facing a shared read channel
# MXR90 puts the read port on the east side and R90 on the west, both in the lower half
set width [expr {[[[lindex $head_cache 0] getMaster] getHeight] / double($dbu)}]
set height [expr {[[[lindex $head_cache 0] getMaster] getWidth] / double($dbu)}]
set edge_gap $macro_edge_gap
set channel [expr {($core_width - 4 * $width - 2 * $edge_gap) / 3.0}]
if {$channel < $head_cache_channel} {
  error [format "macros: north row channels of %.1f um, below %.1f um" $channel $head_cache_channel]
}
set north_top [top_at_or_below [expr {$core_y2 - $north_strip}]]
set north_bottom [expr {$north_top - $height}]
foreach inst $head_cache orient {MXR90 R90 MXR90 R90} index {0 1 2 3} {
  set x [snap_down [expr {$core_x1 + $edge_gap + $index * ($width + $channel)}] $site_width]
  place_sram $inst $x $north_bottom $orient
}

# Rotated, the SRAM's met4 data pins on its side edges lie across met4's preferred direction, and its met3
# address pins on the top and bottom edges across met3's. The router then runs stubs along the edge beside the
# macro's obstructions (R47). It reaches a side pin cleanly with a via3 in the pin on a met4 track 0.08 um
# inside the edge, with the pin centres on met3 tracks. The macro is 452.76 met4 pitches wide, so its east
# edge goes on the track grid and one track is added inside its west edge.
set tech [ord::get_db_tech]
lassign [[$block findTrackGrid [$tech findLayer met4]] getGridPatternX 0] met4_origin met4_count met4_pitch
lassign [[$block findTrackGrid [$tech findLayer met3]] getGridPatternY 0] met3_origin met3_count met3_pitch
set depth [expr {round($rotated_pin_track_depth * $dbu)}]
foreach inst $head_cache {
  set box [$inst getBBox]
  set past_track [expr {([$box xMax] - $depth - $met4_origin) % $met4_pitch}]
  set pin_box [[$inst findITerm {dout1[0]}] getBBox]
  set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set off_track [expr {($pin_centre - $met3_origin) % $met3_pitch}]
  if {$off_track > $met3_pitch / 2} {
    set off_track [expr {$off_track - $met3_pitch}]
  }
  place_sram $inst [expr {([$box xMin] - $past_track) / double($dbu)}] [expr {([$box yMin] - $off_track) / double($dbu)}] \
    [$inst getOrient]
  [$block findTrackGrid [$tech findLayer met4]] addGridPatternX [expr {[[$inst getBBox] xMin] + $depth}] 1 $met4_pitch
}

# south row: tail and head state west of the QDR datapath gap, free-pointer cache east of it
# unrotated, so that the read port faces the corridor
set state_width [expr {[[[lindex $tail_state 0] getMaster] getWidth] / double($dbu)}]
set state_height [expr {[[[lindex $tail_state 0] getMaster] getHeight] / double($dbu)}]
set cache_width [expr {[[[lindex $free_cache 0] getMaster] getWidth] / double($dbu)}]
set cache_height [expr {[[[lindex $free_cache 0] getMaster] getHeight] / double($dbu)}]
set south_floor [expr {$core_y1 + $south_strip}]
set x [snap_down [expr {$core_x1 + $edge_gap}] $site_width]
place_sram [lindex $tail_state 0] $x [expr {[top_at_or_above [expr {$south_floor + $state_height}]] - $state_height}] R0
set x [snap_down [expr {$x + $state_width + $sram_channel}] $site_width]
place_sram [lindex $head_state 0] $x [expr {[top_at_or_above [expr {$south_floor + $state_height}]] - $state_height}] R0
set qdr_gap_west [expr {$x + $state_width}]
set x [snap_down [expr {$core_x2 - $edge_gap - $cache_width}] $site_width]
place_sram [lindex $free_cache 0] $x [expr {[top_at_or_above [expr {$south_floor + $cache_height}]] - $cache_height}] R0
set qdr_gap_east $x
if {$qdr_gap_east - $qdr_gap_west < $qdr_gap_min} {
  error [format "macros: QDR datapath gap of %.1f um, below %.1f um" [expr {$qdr_gap_east - $qdr_gap_west}] $qdr_gap_min]
}
puts [format "macros: north channels %.1f um, QDR gap %.1f to %.1f um" $channel $qdr_gap_west $qdr_gap_east]

# halos, and soft blockages over the channel mouths so that global placement leaves room for routing
foreach inst $placed {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] \
    [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
  foreach {mouth_y1 mouth_y2} [list $y1 [expr {$y1 + $channel_mouth_depth}] [expr {$y2 - $channel_mouth_depth}] $y2] {
    create_blockage -soft -region [list [expr {$x1 - $sram_channel}] $mouth_y1 $x1 $mouth_y2]
    create_blockage -soft -region [list $x2 $mouth_y1 [expr {$x2 + $sram_channel}] $mouth_y2]
  }
}
