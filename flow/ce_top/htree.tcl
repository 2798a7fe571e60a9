# core_clk trunk and H-tree to the partition clock pins (PRE_CTS_TCL)

# ORFS sources hooks inside a procedure, and the procedures below share these.
global htree_block htree_dbu htree_buffer htree_selector htree_repeat_um htree_pitch_um htree_count \
  htree_top_taps htree_paths htree_rows htree_occupied htree_bands htree_via_points htree_parts htree_spans
set htree_block [ord::get_db_block]
set htree_dbu [$htree_block getDbUnitsPerMicron]

set htree_buffer [[ord::get_db] findMaster $::env(CE_TOP_HTREE_BUFFER)]
set htree_selector [[ord::get_db] findMaster AO222x2_ASAP7_75t_SL]
set htree_repeat_um $::env(CE_TOP_HTREE_REPEAT_UM)
set htree_pitch_um $::env(CE_TOP_HTREE_PITCH_UM)
set htree_count 0
set htree_paths [dict create]
set htree_via_points [dict create]

# The stock CTS step runs repair_clock_inverters next, which clones the shift
# phase inverters and leaves their generated clocks on a pin that drives
# nothing; the tree builder then crashes in sta::Sta::checkFanoutPreamble. The
# cells that carry a generated clock are therefore kept as they are.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} { continue }
  foreach source [get_property $clock sources] {
    set_dont_touch [get_cells -of_objects $source]
  }
}

proc htree_um {value} {
  global htree_dbu
  return [expr {round($value * $htree_dbu)}]
}

proc htree_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc htree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Grid and supply geometry
# Rows by their lower edge, with every fixed cell already in them.
set htree_rows {}
foreach row [$htree_block getRows] {
  set box [$row getBBox]
  lappend htree_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set htree_occupied [dict create]
set htree_parts {}
foreach inst [$htree_block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "ce_part"} {
    lappend htree_parts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { continue }
  dict lappend htree_occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Supply straps on M5, M6 and M7 as bands across the whole die (x for the
# vertical layers, y for M6), merged and sorted. A strap that stops short of
# a partition still counts over it, which only costs a few free tracks.
set htree_bands [dict create]
foreach layer {M5 M6 M7} { dict set htree_bands $layer {} }
foreach supply {VDD VSS} {
  foreach swire [[$htree_block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      if {![dict exists $htree_bands $layer]} { continue }
      if {$layer eq "M6"} {
        dict lappend htree_bands $layer [list [$box yMin] [$box yMax]]
      } else {
        dict lappend htree_bands $layer [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach layer [dict keys $htree_bands] {
  set merged {}
  foreach band [lsort -integer -index 0 [lsort -unique [dict get $htree_bands $layer]]] {
    lassign $band low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  dict set htree_bands $layer $merged
}

# 1 when coord (dbu) keeps margin (dbu) from every strap of the layer
proc htree_clear {layer coord margin} {
  global htree_bands
  set bands [dict get $htree_bands $layer]
  set index [lsearch -integer -sorted -bisect -index 0 $bands [expr {$coord + $margin}]]
  for {set k [expr {max(0, $index - 1)}]} {$k <= $index + 1 && $k < [llength $bands]} {incr k} {
    lassign [lindex $bands $k] low high
    if {$coord + $margin > $low && $coord - $margin < $high} { return 0 }
  }
  return 1
}

# Via stack point of a pin in master coordinates: the middle of its tallest
# M1 shape, which fits the M1 enclosure of VIA12.
proc htree_via_point {master mterm_name} {
  global htree_via_points
  set key "[$master getName]/$mterm_name"
  if {[dict exists $htree_via_points $key]} { return [dict get $htree_via_points $key] }
  set best {}
  foreach mpin [[$master findMTerm $mterm_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M1"} { continue }
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$best eq "" || $height > [lindex $best 0]} {
        set best [list $height [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {$best eq ""} { utl::error FLW 904 "H-tree: $key has no M1 shape for a via stack" }
  dict set htree_via_points $key [lrange $best 1 2]
  return [lrange $best 1 2]
}

# stack point of a placed pin, in dbu
proc htree_pin_point {iterm} {
  set inst [$iterm getInst]
  lassign [htree_via_point [$inst getMaster] [[$iterm getMTerm] getName]] x y
  lassign [$inst getLocation] left bottom
  if {[$inst getOrient] eq "MX"} { set y [expr {[[$inst getMaster] getHeight] - $y}] }
  return [list [expr {$left + $x}] [expr {$bottom + $y}]]
}

# 1 when every signal pin of master, placed at (left, bottom) in orient, has
# its stack clear of the M5 and M7 straps across and the M6 straps along.
proc htree_pins_clear {master left bottom orient} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    lassign [htree_via_point $master [$mterm getName]] x y
    if {$orient eq "MX"} { set y [expr {[$master getHeight] - $y}] }
    set x [expr {$left + $x}]
    set y [expr {$bottom + $y}]
    if {![htree_clear M5 $x 150] || ![htree_clear M7 $x 250] || ![htree_clear M6 $y 220]} { return 0 }
  }
  return 1
}

# Fixed placement
# The tree's cells go to the legal site nearest to their computed point
# whose pin stacks clear the straps, and are FIRM from then on, so that the
# wires laid to their pins after the tree (htree_lay_wires) still meet them.
# A point over a partition moves to the nearest row beside it, up to 60 um.
# No two of them share a column (1 um apart at least) within 15 um of each
# other or of the line between a cell and its computed point, where its M7
# jogs and stubs run, so that these never cross another cell's via stack.
set htree_spans {}
proc htree_place {inst x y} {
  global htree_rows htree_occupied htree_spans
  set master [$inst getMaster]
  set width [$master getWidth]
  set target_x [htree_um $x]
  set target_y [htree_um $y]
  set best {}
  foreach row $htree_rows {
    lassign $row row_y row_left row_right orient site
    set dy [expr {abs($row_y - $target_y)}]
    if {$dy > 60000 || ($best ne "" && $dy >= [lindex $best 0])} { continue }
    if {$row_right - $row_left < $width} { continue }
    set start [expr {$row_left + round(($target_x - $row_left) / double($site)) * $site}]
    set taken [expr {[dict exists $htree_occupied $row_y] ? [dict get $htree_occupied $row_y] : {}}]
    for {set step 0} {$step < 1200} {incr step} {
      foreach sign {1 -1} {
        if {$step == 0 && $sign < 0} { continue }
        set left [expr {$start + $sign * $step * $site}]
        set cost [expr {$dy + abs($left - $target_x)}]
        if {$best ne "" && $cost >= [lindex $best 0]} { continue }
        if {$left < $row_left || $left + $width > $row_right} { continue }
        set free 1
        foreach span $taken {
          if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set free 0; break }
        }
        set low [expr {min($row_y, $target_y) - 15000}]
        set high [expr {max($row_y, $target_y) + 15000}]
        foreach span $htree_spans {
          lassign $span span_left span_right span_low span_high
          if {$left < $span_right + 1000 && $left + $width > $span_left - 1000 && $low < $span_high && $high > $span_low} {
            set free 0
            break
          }
        }
        if {$free && [htree_pins_clear $master $left $row_y $orient]} {
          set best [list $cost $left $row_y $orient]
        }
      }
      if {$best ne "" && $step * $site > [lindex $best 0]} { break }
    }
  }
  if {$best eq ""} { utl::error FLW 905 "H-tree: no legal site near ($x, $y) for [$inst getName]" }
  lassign $best cost left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  dict lappend htree_occupied $bottom [list $left [expr {$left + $width}]]
  lappend htree_spans [list $left [expr {$left + $width}] \
    [expr {min($bottom, $target_y) - 15000}] [expr {max($bottom, $target_y) + 15000}]]
}

# nominal route of a net, in um, from its driver's computed point
proc htree_path_add {net points} {
  global htree_paths
  set id [$net getId]
  set path [expr {[dict exists $htree_paths $id] ? [dict get $htree_paths $id] : {}}]
  dict set htree_paths $id [concat $path $points]
}

# A buffer at (x, y) driven by net, returning the buffer's output net.
proc htree_buffer_at {net x y} {
  global htree_block htree_buffer htree_count
  incr htree_count
  set inst [odb::dbInst_create $htree_block $htree_buffer htree_buf$htree_count]
  set out [odb::dbNet_create $htree_block htree_net$htree_count]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  htree_place $inst $x $y
  htree_path_add $out [list [list $x $y]]
  return $out
}

proc htree_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# Buffers at the given distances along a Manhattan polyline; each net's
# route follows the polyline to the next buffer, and the last one runs to
# the far end. Returns the net that leaves the last buffer.
proc htree_along {net points distances} {
  set walked 0.0
  set index 0
  set position [lindex $points 0]
  foreach target $distances {
    set corners {}
    while {$index < [llength $points] - 1} {
      lassign [lindex $points $index] xa ya
      lassign [lindex $points [expr {$index + 1}]] xb yb
      set step [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$walked + $step >= $target - 1e-6} {
        set f [expr {$step > 0 ? ($target - $walked) / $step : 0}]
        set position [list [expr {$xa + $f * ($xb - $xa)}] [expr {$ya + $f * ($yb - $ya)}]]
        break
      }
      set walked [expr {$walked + $step}]
      incr index
      lappend corners [list $xb $yb]
    }
    htree_path_add $net [concat $corners [list $position]]
    set net [htree_buffer_at $net {*}$position]
  }
  htree_path_add $net [lrange $points [expr {$index + 1}] end]
  return $net
}

# Repeaters along a polyline at most htree_repeat_um apart, with one at the
# far end.
proc htree_route {net points} {
  global htree_repeat_um
  set length [htree_length $points]
  set count [expr {max(1, int(ceil($length / $htree_repeat_um)))}]
  set distances {}
  for {set k 1} {$k <= $count} {incr k} { lappend distances [expr {$k * $length / $count}] }
  return [htree_along $net $points $distances]
}

# Repeaters spread evenly along a polyline, at most htree_pitch_um apart and
# none at either end.
proc htree_line {net points} {
  global htree_pitch_um
  set length [htree_length $points]
  set count [expr {max(1, int(ceil($length / $htree_pitch_um - 1e-6)))}]
  set distances {}
  for {set k 1} {$k < $count} {incr k} { lappend distances [expr {$k * $length / $count}] }
  return [htree_along $net $points $distances]
}

proc htree_move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}


# Wires of the fixed structure (called by post_cts.tcl once placement is final)
# Every net with a computed route and not left to CTS is laid as FIXED wire:
# a via stack from M1 to M7 at each pin, horizontal runs on M6 and vertical
# runs on M7 under htree_wide, each run on the free track nearest to its
# computed line. The global router then skips these nets and counts their
# wires against the tracks. Runs are placed in order, trunk first.
global htree_tracks htree_shapes htree_wire_half htree_wire_space htree_wire_pitch
set htree_tracks [dict create M6 {} M7 {}]
# Width and spacing of htree_wide in dbu; runs of two nets keep the width and
# the spacing between their centres.
set htree_wire_half [expr {round($::env(CE_TOP_HTREE_WIRE_UM) * 500)}]
set htree_wire_space [expr {round($::env(CE_TOP_HTREE_SPACE_UM) * 1000)}]
set htree_wire_pitch [expr {2 * $htree_wire_half + $htree_wire_space}]
set htree_shapes {}

proc htree_shape {layer xlo ylo xhi yhi net} {
  global htree_shapes
  lappend htree_shapes [list $layer [expr {min($xlo, $xhi)}] [expr {min($ylo, $yhi)}] \
    [expr {max($xlo, $xhi)}] [expr {max($ylo, $yhi)}] $net]
}

# a run of a wide wire, as a shape and as track use
proc htree_run {layer x1 y1 x2 y2 net} {
  global htree_tracks htree_wire_half
  set half $htree_wire_half
  htree_shape $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
    [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] $net
  if {$layer eq "M6"} {
    set entry [list $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}] $net]
    set key [expr {$y1 / 1000}]
  } else {
    set entry [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}] $net]
    set key [expr {$x1 / 1000}]
  }
  set bins [dict get $htree_tracks $layer]
  dict lappend bins $key $entry
  dict set htree_tracks $layer $bins
}

# 1 when a run of net on layer at coord over [low, high] keeps the rule's
# pitch from every other net's run
proc htree_track_free {layer coord low high net} {
  global htree_tracks htree_wire_pitch
  set bins [dict get $htree_tracks $layer]
  set key [expr {$coord / 1000}]
  foreach bin [list [expr {$key - 1}] $key [expr {$key + 1}]] {
    if {![dict exists $bins $bin]} { continue }
    foreach entry [dict get $bins $bin] {
      lassign $entry other_coord other_low other_high other_net
      if {$other_net == $net} { continue }
      if {abs($other_coord - $coord) >= $htree_wire_pitch} { continue }
      if {$low - 200 < $other_high && $high + 200 > $other_low} { return 0 }
    }
  }
  return 1
}

# the track nearest to want (dbu) for a run over [low, high]
proc htree_track {layer want low high net} {
  global htree_parts
  for {set step 0} {$step < 100} {incr step} {
    foreach sign {1 -1} {
      set coord [expr {$want + $sign * $step * 64}]
      if {![htree_clear $layer $coord 200]} { continue }
      # M6 runs stay off the partitions, which block M1 to M6
      set blocked 0
      if {$layer eq "M6"} {
        foreach part $htree_parts {
          lassign $part xlo ylo xhi yhi
          if {$low < $xhi + 300 && $high > $xlo - 300 && $coord > $ylo - 300 && $coord < $yhi + 300} { set blocked 1; break }
        }
      }
      if {!$blocked && [htree_track_free $layer $coord $low $high $net]} { return $coord }
    }
  }
  global htree_block htree_paths
  utl::error FLW 906 "H-tree: no free $layer track within 6.4 um of [expr {$want / 1000.0}] um for\
    [[odb::dbNet_getNet $htree_block $net] getName] along [dict get $htree_paths $net]"
}

# via stack at a pin, recorded as pads on every layer
proc htree_stack_shapes {x y net} {
  global htree_tech
  foreach via {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67} {
    foreach box [[$htree_tech findVia $via] getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![string match M* $layer]} { continue }
      htree_shape $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $net
    }
  }
}

# Track use of a pin's stack, so that no other net's run passes over it. On
# M7 it covers the column that the pin's jog or stub may take.
proc htree_track_use {x y net} {
  global htree_tracks
  foreach {layer coord key low high} [list M6 $y [expr {$y / 1000}] [expr {$x - 60}] [expr {$x + 60}] \
      M7 $x [expr {$x / 1000}] [expr {$y - 15000}] [expr {$y + 15000}]] {
    set bins [dict get $htree_tracks $layer]
    dict lappend bins $key [list $coord $low $high $net]
    dict set htree_tracks $layer $bins
  }
}

proc htree_lay_net {net encoder} {
  global htree_paths htree_dbu htree_tech htree_rule
  set id [$net getId]
  set driver [htree_driver $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "NULL" || ![llength $loads]} { return 0 }

  # runs of the computed route, collinear pieces merged
  set legs {}
  set previous {}
  foreach point [dict get $htree_paths $id] {
    set point [lmap value $point {expr {round($value * $htree_dbu)}}]
    if {$previous ne "" && $point ne $previous} {
      set direction [expr {[lindex $point 1] == [lindex $previous 1] ? "H" : "V"}]
      if {[llength $legs] && [lindex $legs end 0] eq $direction} {
        lset legs end 2 $point
      } else {
        lappend legs [list $direction $previous $point]
      }
    }
    set previous $point
  }
  # A first or last run shorter than 5 um is left to the jog or the stubs.
  if {[llength $legs] > 1} {
    foreach end {0 end} {
      lassign [lindex $legs $end] - from to
      if {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]) < 5000} {
        set legs [lreplace $legs $end $end]
      }
      if {[llength $legs] < 2} { break }
    }
  }
  lassign [htree_pin_point $driver] driver_x driver_y
  set targets [lmap iterm $loads {htree_pin_point $iterm}]

  # Every net leaves its driver and reaches its loads along M6, with M7 jogs
  # at the pins, so a vertical run gets a horizontal one at either end.
  if {![llength $legs]} {
    lappend legs [list H [list $driver_x $driver_y] [list [lindex $targets 0 0] $driver_y]]
  }
  if {[lindex $legs 0 0] eq "V"} {
    set start [lindex $legs 0 1]
    set legs [linsert $legs 0 [list H [list [lindex $start 0] $driver_y] $start]]
  }
  if {[lindex $legs end 0] eq "V"} {
    set end [lindex $legs end 2]
    lappend legs [list H $end $end]
  }

  # tracks: a run reaches from its neighbour's line to the next one, and the
  # last run covers every load
  set count [llength $legs]
  set tracks {}
  set position [list $driver_x $driver_y]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $legs $k] direction from to
    set axis [expr {$direction eq "H" ? 0 : 1}]
    set span [list [lindex $position $axis]]
    if {$k < $count - 1} {
      lappend span [expr {[lindex $to $axis] - 2000}] [expr {[lindex $to $axis] + 2000}]
    } else {
      lappend span [lindex $to $axis]
      foreach target $targets { lappend span [lindex $target $axis] }
    }
    set low [tcl::mathfunc::min {*}$span]
    set high [tcl::mathfunc::max {*}$span]
    set layer [expr {$direction eq "H" ? "M6" : "M7"}]
    set want [lindex $from [expr {1 - $axis}]]
    set track [htree_track $layer $want $low $high $id]
    lappend tracks $track
    if {$direction eq "H"} {
      set position [list [lindex $position 0] $track]
      if {$k < $count - 1} { lset position 0 [lindex $legs [expr {$k + 1}] 1 0] }
    } else {
      set position [list $track [lindex $position 1]]
      if {$k < $count - 1} { lset position 1 [lindex $legs [expr {$k + 1}] 1 1] }
    }
  }

  # moves from the driver's stack: a jog onto each track, then the corners
  set moves {}
  set x $driver_x
  set y $driver_y
  for {set k 0} {$k < $count} {incr k} {
    set direction [lindex $legs $k 0]
    set track [lindex $tracks $k]
    if {$direction eq "H"} {
      lappend moves [list M7 $x $track]
      set y $track
      if {$k < $count - 1} {
        set x [lindex $tracks [expr {$k + 1}]]
        lappend moves [list M6 $x $y]
      }
    } else {
      lappend moves [list M6 $track $y]
      set x $track
      if {$k < $count - 1} {
        set y [lindex $tracks [expr {$k + 1}]]
        lappend moves [list M7 $x $y]
      }
    }
  }
  set last [lindex $legs end 0]
  set last_layer [expr {$last eq "H" ? "M6" : "M7"}]

  # driver stack
  $encoder newPath [$htree_tech findLayer M1] FIXED
  $encoder addPoint $driver_x $driver_y
  $encoder addITerm $driver
  foreach via {VIA12 VIA23 VIA34 VIA45} { $encoder addTechVia [$htree_tech findVia $via] }
  set junction(M6) [$encoder addTechVia [$htree_tech findVia VIA56]]
  set junction(M7) [$encoder addTechVia [$htree_tech findVia VIA67]]
  htree_stack_shapes $driver_x $driver_y $id

  # trunk of the net up to the start of its last run
  set layer ""
  set x $driver_x
  set y $driver_y
  foreach move $moves {
    lassign $move move_layer next_x next_y
    if {$next_x == $x && $next_y == $y} { continue }
    if {$layer eq ""} {
      $encoder newPath $junction($move_layer) FIXED [$htree_rule getLayerRule [$htree_tech findLayer $move_layer]]
      $encoder addPoint $x $y
    } elseif {$layer ne $move_layer} {
      set via [$encoder addTechVia [$htree_tech findVia VIA67]]
      $encoder newPath $via FIXED [$htree_rule getLayerRule [$htree_tech findLayer $move_layer]]
      $encoder addPoint $x $y
    }
    set layer $move_layer
    $encoder addPoint $next_x $next_y
    htree_run $layer $x $y $next_x $next_y $id
    set x $next_x
    set y $next_y
  }
  if {$layer eq ""} {
    set start $junction($last_layer)
  } elseif {$layer ne $last_layer} {
    set start [$encoder addTechVia [$htree_tech findVia VIA67]]
  } else {
    set start [$encoder addPoint $x $y]
  }
  set rule_last [$htree_rule getLayerRule [$htree_tech findLayer $last_layer]]
  set stub_layer [expr {$last_layer eq "M6" ? "M7" : "M6"}]
  set rule_stub [$htree_rule getLayerRule [$htree_tech findLayer $stub_layer]]

  # last run: out from its start to each load's crossing, both ways, with a
  # stub from the crossing to the load and a stack down to its pin
  set axis [expr {$last eq "H" ? 0 : 1}]
  set origin [expr {$axis == 0 ? $x : $y}]
  set ahead {}
  set behind {}
  foreach iterm $loads target $targets {
    set along [lindex $target $axis]
    if {$along >= $origin} {
      lappend ahead [list $along $iterm $target]
    } else {
      lappend behind [list $along $iterm $target]
    }
  }
  foreach group [list [lsort -integer -index 0 $ahead] [lsort -integer -decreasing -index 0 $behind]] {
    if {![llength $group]} { continue }
    $encoder newPath $start FIXED $rule_last
    $encoder addPoint $x $y
    set here_x $x
    set here_y $y
    set crossings {}
    foreach item $group {
      lassign $item along iterm target
      if {$axis == 0} { set cross_x $along; set cross_y $y } else { set cross_x $x; set cross_y $along }
      if {$cross_x != $here_x || $cross_y != $here_y} {
        htree_run $last_layer $here_x $here_y $cross_x $cross_y $id
      }
      lappend crossings [list [$encoder addPoint $cross_x $cross_y] $cross_x $cross_y $iterm $target]
      set here_x $cross_x
      set here_y $cross_y
    }
    foreach crossing $crossings {
      lassign $crossing point cross_x cross_y iterm target
      lassign $target pin_x pin_y
      $encoder newPath $point FIXED $rule_last
      $encoder addPoint $cross_x $cross_y
      if {$pin_x != $cross_x || $pin_y != $cross_y} {
        $encoder newPath [$encoder addTechVia [$htree_tech findVia VIA67]] FIXED $rule_stub
        $encoder addPoint $cross_x $cross_y
        $encoder addPoint $pin_x $pin_y
        htree_run $stub_layer $cross_x $cross_y $pin_x $pin_y $id
        if {$stub_layer eq "M7"} { $encoder addTechVia [$htree_tech findVia VIA67] }
      } elseif {$last_layer eq "M7"} {
        $encoder addTechVia [$htree_tech findVia VIA67]
      }
      foreach via {VIA56 VIA45 VIA34 VIA23 VIA12} { $encoder addTechVia [$htree_tech findVia $via] }
      $encoder addITerm $iterm
      htree_stack_shapes $pin_x $pin_y $id
    }
  }
  return 1
}

# Nets to lay: every net with a computed route, less those in skip, those
# that reach registers (htree_capture), whose cells keep their placement
# region and are left to the router, and those whose pins lie within
# CE_TOP_HTREE_LAY_MIN_UM (half-perimeter). A short net joins neighbouring
# cells at a split or a gate, where two laid nets can reach pins of one cell:
# the stacks of the top selector's A1 and B1 are 0.162 um apart, and their
# M7 stubs, both from below, came within 0.002 um in tree f8.
proc htree_wired_nets {skip} {
  global htree_block htree_paths
  set shortest [expr {round($::env(CE_TOP_HTREE_LAY_MIN_UM) * [$htree_block getDbUnitsPerMicron])}]
  set nets {}
  foreach id [lsort -integer [dict keys $htree_paths]] {
    set net [odb::dbNet_getNet $htree_block $id]
    if {[$net getName] in $skip} { continue }
    set registers 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} { set registers 1 }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {$registers || ![llength $xs]} { continue }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span >= $shortest} { lappend nets $net }
  }
  return $nets
}

# Cells at the ends of the wires that are not yet fixed (balance buffers,
# gates moved by the repair) go to a strap-clear site near where they stand.
# detailed_placement must follow, to move the cells they now overlap.
proc htree_fix_cells {nets} {
  set moved 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "FIRM"} { continue }
      lassign [$inst getLocation] x y
      htree_place $inst [expr {$x / 1000.0}] [expr {$y / 1000.0}]
      incr moved
    }
  }
  return $moved
}

proc htree_lay_wires {nets} {
  global htree_block htree_tech htree_rule
  set htree_tech [[ord::get_db] getTech]
  set htree_rule [$htree_block findNonDefaultRule htree_wide]
  set encoder [odb::dbWireEncoder]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { htree_track_use {*}[htree_pin_point $iterm] [$net getId] }
    }
  }
  set laid {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $encoder begin [odb::dbWire_create $net]
    set done [htree_lay_net $net $encoder]
    $encoder end
    if {!$done} {
      odb::dbWire_destroy [$net getWire]
      continue
    }
    lappend laid $net
  }
  return $laid
}

# Spacing check of the laid wires: shapes of different nets against each
# other (the rule's spacing on M6 and M7, the layer's below), against the
# straps and, on M6 and below, against the partitions.
proc htree_check_wires {} {
  global htree_shapes htree_parts htree_block
  global htree_wire_space
  set spacing [dict create M1 18 M2 18 M3 18 M4 24 M5 24 M6 $htree_wire_space M7 $htree_wire_space]
  set bins [dict create]
  set index 0
  foreach shape $htree_shapes {
    lassign $shape layer xlo ylo xhi yhi
    for {set bx [expr {$xlo / 2000}]} {$bx <= $xhi / 2000} {incr bx} {
      for {set by [expr {$ylo / 2000}]} {$by <= $yhi / 2000} {incr by} {
        dict lappend bins "$layer $bx $by" $index
      }
    }
    incr index
  }
  set faults {}
  set seen [dict create]
  dict for {key members} $bins {
    set layer [lindex $key 0]
    set limit [dict get $spacing $layer]
    foreach a $members {
      foreach b $members {
        if {$b <= $a || [dict exists $seen "$a $b"]} { continue }
        lassign [lindex $htree_shapes $a] - axlo aylo axhi ayhi anet
        lassign [lindex $htree_shapes $b] - bxlo bylo bxhi byhi bnet
        if {$anet == $bnet} { continue }
        dict set seen "$a $b" 1
        set gap [expr {max($bxlo - $axhi, $axlo - $bxhi, $bylo - $ayhi, $aylo - $byhi)}]
        if {$gap < $limit} {
          lappend faults [format "%s nets %s and %s at (%.3f, %.3f), gap %.3f um" $layer \
            [[odb::dbNet_getNet $htree_block $anet] getName] [[odb::dbNet_getNet $htree_block $bnet] getName] \
            [expr {$axlo / 1000.0}] [expr {$aylo / 1000.0}] [expr {$gap / 1000.0}]]
        }
      }
    }
  }
  foreach shape $htree_shapes {
    lassign $shape layer xlo ylo xhi yhi net
    set fault ""
    switch $layer {
      M5 - M7 {
        set middle [expr {($xlo + $xhi) / 2}]
        if {![htree_clear $layer $middle [expr {($xhi - $xlo) / 2 + [dict get $spacing $layer]}]]} {
          set fault "$layer net $net on a strap"
        }
      }
      M6 {
        set middle [expr {($ylo + $yhi) / 2}]
        if {![htree_clear M6 $middle [expr {($yhi - $ylo) / 2 + $htree_wire_space}]]} { set fault "M6 net $net on a strap" }
      }
    }
    if {$layer in {M1 M2 M3 M4 M5 M6}} {
      foreach part $htree_parts {
        lassign $part pxlo pylo pxhi pyhi
        if {$xlo < $pxhi && $xhi > $pxlo && $ylo < $pyhi && $yhi > $pylo} { set fault "$layer net $net over a partition" }
      }
    }
    if {$fault ne ""} {
      lappend faults [format "%s at (%.3f, %.3f)" $fault [expr {$xlo / 1000.0}] [expr {$ylo / 1000.0}]]
    }
  }
  return $faults
}
# partitions, and their column selectors as the drivers of their clk nets
set htree_columns {}
foreach inst [$htree_block getInsts] {
  if {[[$inst getMaster] getName] ne "ce_part"} { continue }
  set pin [$inst findITerm clk]
  set selector [[htree_driver [$pin getNet]] getInst]
  dict lappend htree_columns [$selector getName] [htree_centre $pin]
}
if {[dict size $htree_columns] != 4} {
  utl::error FLW 901 "H-tree: expected four column selectors, found [dict size $htree_columns]"
}

set htree_root [[$htree_block findBTerm core_clk] getNet]
set htree_port_box [[$htree_block findBTerm core_clk] getBBox]
set htree_port_x [expr {([$htree_port_box xMin] + [$htree_port_box xMax]) / 2.0 / $htree_dbu}]
set htree_port_y [expr {[$htree_port_box yMin] / double($htree_dbu)}]

# geometry: columns by the mean of their two pins, spine between the rows
set htree_taps {}
set htree_spine 0.0
dict for {selector pins} $htree_columns {
  set x 0.0
  foreach pin $pins {
    lassign $pin px py
    set x [expr {$x + $px / $htree_dbu / [llength $pins]}]
    set htree_spine [expr {$htree_spine + $py / $htree_dbu / 8.0}]
  }
  lappend htree_taps [list $x $selector]
}
set htree_taps [lsort -real -index 0 $htree_taps]
set htree_die [$htree_block getDieArea]
set htree_mid [expr {([$htree_die xMin] + [$htree_die xMax]) / 2.0 / $htree_dbu}]
set htree_strip [expr {$htree_port_y + 26.0}]
set htree_west [expr {([lindex $htree_taps 0 0] + [lindex $htree_taps 1 0]) / 2}]
set htree_east [expr {([lindex $htree_taps 2 0] + [lindex $htree_taps 3 0]) / 2}]
puts "H-tree: port ($htree_port_x, $htree_port_y), spine at $htree_spine um, middle $htree_mid um"
puts "H-tree: first split at $htree_west and $htree_east um, columns at [lmap t $htree_taps {lindex $t 0}] um"

# sinks of the port net, before the trunk takes it over
set htree_local_sinks {}
foreach iterm [$htree_root getITerms] {
  lappend htree_local_sinks $iterm
}

# trunk: a buffer at the pin, so that the port's driver sees no long wire,
# then north from the corner, east along the south strip and north up the
# central channel to the middle of the spine
set htree_start_y [expr {$htree_port_y + 2.0}]
set htree_trunk [htree_buffer_at $htree_root $htree_port_x $htree_start_y]
set htree_trunk [htree_line $htree_trunk [list \
  [list $htree_port_x $htree_start_y] [list $htree_port_x $htree_strip] \
  [list $htree_mid $htree_strip] [list $htree_mid $htree_spine]]]

# H-tree: split west and east along the spine, then once more to each
# column, so every partition pin sits at the same wire length from the port.
# Each branch starts with a buffer of its own at the split. One buffer that
# drove both sides of a split drove twice the wire of its path for one stage.
set htree_leaves {}
foreach {side split left right} [list west $htree_west 0 1 east $htree_east 2 3] {
  set branch [htree_buffer_at $htree_trunk $htree_mid $htree_spine]
  set branch [htree_line $branch [list [list $htree_mid $htree_spine] [list $split $htree_spine]]]
  foreach column [list $left $right] {
    lassign [lindex $htree_taps $column] x selector
    set leaf [htree_buffer_at $branch $split $htree_spine]
    lappend htree_leaves [list $selector $x [htree_line $leaf [list [list $split $htree_spine] [list $x $htree_spine]]]]
  }
}

# leaves: each selector and its capture and shift gates sit at the tap, on
# the spine, and the selector drives its two partitions straight across it.
# The RTL's RVT selector costs 25 ps more than the SLVT one.
set htree_shift_gates {}
foreach leaf $htree_leaves {
  lassign $leaf name x net
  set selector [$htree_block findInst $name]
  $selector swapMaster $htree_selector
  htree_place $selector [expr {$x - 1.0}] [expr {$htree_spine - 0.27}]
  htree_move [$selector findITerm A1] $net
  set gate [[htree_driver [[$selector findITerm C1] getNet]] getInst]
  htree_place $gate [expr {$x + 1.0}] [expr {$htree_spine - 0.27}]
  htree_move [$gate findITerm CLK] $net
  set shift_gate [[htree_driver [[$selector findITerm B1] getNet]] getInst]
  htree_place $shift_gate [expr {$x + 3.0}] [expr {$htree_spine - 0.27}]
  lappend htree_shift_gates [list $shift_gate $x]
  htree_place [[htree_driver [[$selector findITerm A2] getNet]] getInst] [expr {$x - 3.0}] [expr {$htree_spine - 0.27}]
}

# the top's branch: its selector (SLVT, as the columns') and capture gate at
# the middle of the spine, with the top's own distribution (below) behind them
set htree_top_net [htree_buffer_at $htree_trunk $htree_mid [expr {$htree_spine + 1.0}]]
$htree_top_net rename htree_top
foreach iterm $htree_local_sinks {
  set inst [$iterm getInst]
  if {[$iterm getNet] ne $htree_root} { continue }
  set master [[$inst getMaster] getName]
  if {[string match AO222* $master]} { $inst swapMaster $htree_selector }
  if {[string match AO222* $master] || [string match ICG* $master]} {
    htree_place $inst $htree_mid [expr {$htree_spine + 2.0}]
    htree_move $iterm $htree_top_net
  }
}

# partition rows, south and north of the spine
foreach inst [$htree_block getInsts] {
  if {[[$inst getMaster] getName] ne "ce_part"} { continue }
  set row [list [expr {[[$inst getBBox] yMin] / double($htree_dbu)}] [expr {[[$inst getBBox] yMax] / double($htree_dbu)}]]
  if {[$inst getOrient] eq "R0"} { set htree_south_row $row } else { set htree_north_row $row }
}

# Shift phases: each phase runs from the counter in the south strip through a
# channel and along the spine to its column's gate, with repeaters, and the
# first column's gated phase on along the spine to the top's selector. Left
# to themselves these nets are several hundred um long with no buffer, and
# their slew (550 ps) reached the selectors' outputs.
set htree_edges [list [expr {[$htree_die xMin] / double($htree_dbu)}]]
foreach inst [$htree_block getInsts] {
  if {[[$inst getMaster] getName] ne "ce_part" || [$inst getOrient] ne "R0"} { continue }
  lappend htree_edges [expr {[[$inst getBBox] xMin] / double($htree_dbu)}] [expr {[[$inst getBBox] xMax] / double($htree_dbu)}]
}
lappend htree_edges [expr {[$htree_die xMax] / double($htree_dbu)}]
set htree_edges [lsort -real $htree_edges]
set htree_channels {}
foreach {left right} $htree_edges {
  lappend htree_channels [expr {($left + $right) / 2}]
}
foreach pair $htree_shift_gates {
  lassign $pair gate x
  set sink [$gate findITerm CLK]
  lassign [htree_centre [htree_driver [$sink getNet]]] driver_x driver_y
  set driver_x [expr {$driver_x / $htree_dbu}]
  set driver_y [expr {$driver_y / $htree_dbu}]
  # From the south strip the phase may cross to any channel; from anywhere
  # else it takes the channel it stands in, since its first run would
  # otherwise lie on M6 over a partition.
  set best {}
  set in_strip [expr {$driver_y < [lindex $htree_south_row 0]}]
  foreach channel $htree_channels {
    set length [expr {abs($driver_x - $channel) + ($in_strip ? abs($channel - $x) : 0)}]
    if {$best eq "" || $length < [lindex $best 1]} { set best [list $channel $length] }
  }
  set channel [lindex $best 0]
  set start [htree_buffer_at [$sink getNet] $driver_x $driver_y]
  htree_move $sink [htree_route $start [list [list $driver_x $driver_y] [list $channel $driver_y] \
    [list $channel $htree_spine] [list [expr {$x + 3.0}] $htree_spine]]]
}
foreach iterm [$htree_top_net getITerms] {
  set inst [$iterm getInst]
  if {![string match AO222* [[$inst getMaster] getName]]} { continue }
  set sink [$inst findITerm B1]
  lassign [htree_centre [htree_driver [$sink getNet]]] gate_x
  set gate_x [expr {$gate_x / $htree_dbu}]
  set start [htree_buffer_at [$sink getNet] $gate_x $htree_spine]
  htree_move $sink [htree_route $start [list [list $gate_x $htree_spine] [list $htree_mid $htree_spine]]]
  htree_place [[htree_driver [[$inst findITerm A2] getNet]] getInst] [expr {$htree_mid - 3.0}] [expr {$htree_spine + 2.0}]
}

# Select lines: scan_mode reaches every selector (B2, C2 and its select
# inverter) through a repeated line from its port along the trunk's route,
# with a buffer at each selector. A second buffer there drives the
# selector's pins over a routed net, since their stacks would stand 54 nm
# from the stack of the shift line at B1. Left on the port net it reached the
# selectors with several ns of slew, which OpenSTA carries into the selectors'
# outputs although the pins are constant in every mode.
set htree_scan [[$htree_block findBTerm scan_mode] getNet]
set htree_select {}
foreach inst [$htree_block getInsts] {
  if {![string match AO222* [[$inst getMaster] getName]]} { continue }
  if {[[$inst findITerm B2] getNet] ne $htree_scan} { continue }
  set pins [list [$inst findITerm B2] [$inst findITerm C2]]
  set inverter [htree_driver [[$inst findITerm A2] getNet]]
  if {$inverter ne "NULL" && [[[$inverter getInst] findITerm A] getNet] eq $htree_scan} {
    lappend pins [[$inverter getInst] findITerm A]
  }
  lappend htree_select [list [expr {[lindex [$inst getLocation] 0] / double($htree_dbu)}] $pins]
}
if {[llength $htree_select] != 5} {
  utl::error FLW 907 "H-tree: expected five clock selectors on scan_mode, found [llength $htree_select]"
}
set htree_scan_box [[$htree_block findBTerm scan_mode] getBBox]
set htree_scan_x [expr {([$htree_scan_box xMin] + [$htree_scan_box xMax]) / 2.0 / $htree_dbu}]
set htree_scan_y [expr {[$htree_scan_box yMin] / double($htree_dbu) + 2.0}]
set htree_select_line [htree_buffer_at $htree_scan $htree_scan_x $htree_scan_y]
set htree_select_line [htree_line $htree_select_line [list [list $htree_scan_x $htree_scan_y] \
  [list $htree_scan_x $htree_strip] [list $htree_mid $htree_strip] [list $htree_mid $htree_spine]]]
foreach side {-1 1} {
  set net $htree_select_line
  foreach selector [lsort -real -index 0 [lmap item $htree_select {
      lassign $item x pins
      if {$side * ($x - $htree_mid) < 0 || ($side < 0 && abs($x - $htree_mid) < 1.0)} { continue }
      list [expr {abs($x - $htree_mid)}] $x $pins}]] {
    lassign $selector - x pins
    if {$net ne $htree_select_line} { htree_path_add $net [list [list $x $htree_spine]] }
    set net [htree_buffer_at $net $x $htree_spine]
    set leaf [odb::dbInst_create $htree_block $htree_buffer htree_select_buf[incr htree_count]]
    set leaf_net [odb::dbNet_create $htree_block htree_select$htree_count]
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    htree_place $leaf $x [expr {$htree_spine - 1.0}]
    foreach pin $pins { htree_move $pin $leaf_net }
  }
}

# The core_clk side of the test clock controller stands at the middle of the
# spine (its placement region, flow/ce_top/floorplan.py) and hangs on a buffer
# of the top's branch there, unbalanced: it then launches the capture pulse
# before the H-tree taps see the edge, and the gates at the taps take it
# within the period. Balanced to the partitions' flops like the rest of the
# ungated sinks, it launched 627 ps after those gates (run c12).
set htree_capture_pattern {^u_clock_control\.(capture_(pulse|second|done)_q|u_capture_request_sync\.)}
set htree_capture_sinks {}
foreach iterm $htree_local_sinks {
  if {[$iterm getNet] ne $htree_root} { continue }
  if {[regexp $htree_capture_pattern [string map {\\ {}} [[$iterm getInst] getName]]]} {
    lappend htree_capture_sinks $iterm
  }
}
if {[llength $htree_capture_sinks] < 5} {
  utl::error FLW 903 "H-tree: expected the five core_clk registers of the test clock controller, found [llength $htree_capture_sinks]"
}
set htree_capture [htree_buffer_at $htree_top_net $htree_mid [expr {$htree_spine + 1.0}]]
$htree_capture rename htree_capture
foreach iterm $htree_capture_sinks {
  htree_move $iterm $htree_capture
}
puts "H-tree: [llength $htree_capture_sinks] test clock controller registers on htree_capture at the middle of the spine"

# What remains on the port net (the core reset synchronizer) hangs on the
# top's branch too. A branch of its own from the
# corner would clock them some 400 ps before every other flop, which turns
# the reset's removal check into a long hold repair. These flops sit in the
# south strip, so a repeated line runs back down to them from the middle of
# the spine. With their buffer at the middle, the tree builder cloned it
# into the strip and left the top's branch driving 1,100 um of bare wire.
set htree_local_x 0.0
set htree_local_y 0.0
set htree_local_count 0
foreach iterm $htree_local_sinks {
  if {[$iterm getNet] ne $htree_root} { continue }
  lassign [htree_centre $iterm] x y
  set htree_local_x [expr {$htree_local_x + $x / $htree_dbu}]
  set htree_local_y [expr {$htree_local_y + $y / $htree_dbu}]
  incr htree_local_count
}
if {!$htree_local_count} { utl::error FLW 902 "H-tree: no ungated core_clk sinks left on the port net" }
set htree_local_x [expr {$htree_local_x / $htree_local_count}]
set htree_local_y [expr {$htree_local_y / $htree_local_count}]
set htree_local_line [htree_buffer_at $htree_top_net $htree_mid [expr {$htree_spine + 1.0}]]
set htree_local_line [htree_line $htree_local_line [list \
  [list $htree_mid [expr {$htree_spine + 1.0}]] [list $htree_mid $htree_strip] \
  [list $htree_local_x $htree_strip] [list $htree_local_x $htree_local_y]]]
set htree_local [odb::dbNet_create $htree_block htree_local]
$htree_local setSigType CLOCK
set htree_local_buffer [odb::dbInst_create $htree_block $htree_buffer htree_local_buf]
[$htree_local_buffer findITerm A] connect $htree_local_line
[$htree_local_buffer findITerm Y] connect $htree_local
htree_place $htree_local_buffer $htree_local_x $htree_local_y
puts [format "H-tree: %d ungated sinks around (%.1f, %.1f)" $htree_local_count $htree_local_x $htree_local_y]
set ::htree_local_pins {}
foreach iterm $htree_local_sinks {
  if {[$iterm getNet] eq $htree_root} {
    htree_move $iterm $htree_local
    lappend ::htree_local_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

# The top's flops lie along the spine, in the channels between the
# partitions and in the south strip. Four taps on the spine left local trees
# that reached down into the strip and spread the flops over 325 ps, so each
# flop now goes to the nearest of a grid of taps: every 113.6 um along the
# spine and along the middle of the strip, and at the middle of each inner
# channel in both rows. A line runs west and one east from the middle of the
# spine past the tap columns. A strip tap is fed straight down on M7 over the south
# row, the only free layer there, so it has no repeater between the spine and
# the strip. post_cts.tcl evens the taps out.

set htree_column_pitch [expr {([lindex $htree_taps 1 0] - [lindex $htree_taps 0 0]) / 2}]
set htree_strip_y [expr {([lindex $htree_south_row 0] + [$htree_die yMin] / double($htree_dbu)) / 2}]
set htree_top_taps {}
for {set k -4} {$k <= 4} {incr k} {
  set x [expr {$htree_mid + $k * $htree_column_pitch}]
  lappend htree_top_taps [list $x $htree_spine $x] [list $x $htree_strip_y $x]
}
# A channel tap shares the line of the grid column nearest to its channel.
foreach channel [lrange $htree_channels 1 end-1] {
  set spine_x [expr {$htree_mid + round(($channel - $htree_mid) / $htree_column_pitch) * $htree_column_pitch}]
  foreach row [list $htree_south_row $htree_north_row] {
    lappend htree_top_taps [list $channel [expr {([lindex $row 0] + [lindex $row 1]) / 2}] $spine_x]
  }
}

proc htree_nearest_tap {sink} {
  global htree_top_taps htree_dbu
  lassign [htree_centre $sink] sink_x sink_y
  set sink_x [expr {$sink_x / $htree_dbu}]
  set sink_y [expr {$sink_y / $htree_dbu}]
  set best {}
  set index 0
  foreach tap $htree_top_taps {
    lassign $tap x y
    set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $index $distance] }
    incr index
  }
  return $best
}

set htree_top_leaves {}
foreach iterm [$htree_top_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match AO222* [[$inst getMaster] getName]]} { continue }
  set top_clock [[$inst findITerm Y] getNet]
  set groups [dict create]
  set reach [dict create]
  foreach sink [$top_clock getITerms] {
    if {![$sink isInputSignal]} { continue }
    lassign [htree_nearest_tap $sink] index distance
    dict lappend groups $index $sink
    if {![dict exists $reach $index] || $distance > [dict get $reach $index]} { dict set reach $index $distance }
  }

  # One line west and one east along the spine, with a repeater at every
  # tap column that has taps beyond it. A line for each column crowded the
  # middle of the spine with nine buffers and nine parallel M6 runs.
  set start [htree_buffer_at $top_clock $htree_mid $htree_spine]
  set lines [dict create [format %.1f $htree_mid] $start]
  set columns [lsort -unique -real [lmap index [dict keys $groups] {lindex $htree_top_taps $index 2}]]
  foreach side {-1 1} {
    set farthest [expr {$htree_mid + $side * max(0, [tcl::mathfunc::max {*}[lmap x $columns {expr {$side * ($x - $htree_mid)}}]])}]
    set net [htree_buffer_at $start $htree_mid $htree_spine]
    set previous $htree_mid
    for {set k 1} {$k <= 4} {incr k} {
      set x [expr {$htree_mid + $side * $k * $htree_column_pitch}]
      if {$side * ($x - $farthest) > 1.0} { break }
      if {$k > 1} { set net [htree_buffer_at $net $previous $htree_spine] }
      htree_path_add $net [list [list $x $htree_spine]]
      dict set lines [format %.1f $x] $net
      set previous $x
    }
  }
  foreach index [lsort -integer [dict keys $groups]] {
    lassign [lindex $htree_top_taps $index] x y spine_x
    set key [format %.1f $spine_x]
    set leaf [dict get $lines $key]
    if {$y != $htree_spine} {
      set leaf [htree_buffer_at $leaf $spine_x $htree_spine]
      set leaf [htree_line $leaf [list [list $spine_x $htree_spine] [list $x $y]]]
    }
    set leaf [htree_buffer_at $leaf $x $y]
    foreach sink [dict get $groups $index] {
      htree_move $sink $leaf
    }
    lappend htree_top_leaves [$leaf getName]
    puts [format "H-tree: top tap (%.1f, %.1f) takes %d flops, the farthest %.1f um away" \
      $x $y [llength [dict get $groups $index]] [dict get $reach $index]]
  }
  puts "H-tree: the top's flops on [dict size $groups] taps from [expr {[dict size $lines] - 1}] spine columns"
}

global_connect
puts "H-tree: $htree_count buffers"


# CTS builds only these, so that it does not buffer the trunk again: the
# ungated sinks, the top's flops at their taps, and the other clocks.
set ::htree_cts_nets [concat [list [$htree_local getName]] $htree_top_leaves]
foreach port {test_clk fabric_clk} {
  set net [[$htree_block findBTerm $port] getNet]
  lappend ::htree_cts_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend ::htree_cts_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}
# Every net of the structure takes htree_wide (CE_TOP_HTREE_WIRE_UM and
# _SPACE_UM); htree_lay_wires draws their runs at its width.
create_ndr -name htree_wide \
  -width "M6 $::env(CE_TOP_HTREE_WIRE_UM) M7 $::env(CE_TOP_HTREE_WIRE_UM)" \
  -spacing "M6 $::env(CE_TOP_HTREE_SPACE_UM) M7 $::env(CE_TOP_HTREE_SPACE_UM)"
set htree_wide [$htree_block findNonDefaultRule htree_wide]
foreach net [htree_wired_nets $::htree_cts_nets] {
  $net setNonDefaultRule $htree_wide
}

# The platform's clock wire (51 ohm/um) is nearly three times M5's, which
# makes the tree builder buffer every short span; estimate them as M5.
set_wire_rc -clock -layer M5

# The names go to CTS as one string, backslashes and all.
# SLVT buffers keep the local trees short. The tree builder's clock net repair
# (-repair_clock_nets) is left out: it split the trunk's 360 um spans with
# extra buffers, 50 ps in all, and it stops on a dont_touch net (RSZ-3006).
set ::env(CTS_ARGS) "-sink_clustering_enable \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -clk_nets {[join $::htree_cts_nets]}"
