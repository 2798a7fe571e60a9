# core_clk trunk and H-tree to the partition clock pins (PRE_CTS_TCL)

# ORFS sources hooks inside a procedure, and the procedures below share these.
global htree_block htree_dbu htree_buffer htree_selector htree_repeat_um htree_pitch_um htree_count htree_top_taps
set htree_block [ord::get_db_block]
set htree_dbu [$htree_block getDbUnitsPerMicron]
set htree_buffer [[ord::get_db] findMaster $::env(CE_TOP_HTREE_BUFFER)]
set htree_selector [[ord::get_db] findMaster AO222x2_ASAP7_75t_SL]
set htree_repeat_um $::env(CE_TOP_HTREE_REPEAT_UM)
set htree_pitch_um $::env(CE_TOP_HTREE_PITCH_UM)
set htree_count 0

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

proc htree_place {inst x y} {
  global htree_dbu
  $inst setLocation [htree_um $x] [htree_um $y]
  $inst setPlacementStatus PLACED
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
  return $out
}

# Repeaters along a Manhattan polyline, at most htree_repeat_um apart, with
# one at the far end; returns the net that leaves the last one.
proc htree_route {net points} {
  global htree_repeat_um
  lassign [lindex $points 0] x0 y0
  set length 0.0
  set segments {}
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend segments [list $x0 $y0 $x1 $y1 $step]
    set length [expr {$length + $step}]
    lassign $point x0 y0
  }
  set count [expr {max(1, int(ceil($length / $htree_repeat_um)))}]
  set pitch [expr {$length / $count}]
  for {set k 1} {$k <= $count} {incr k} {
    set target [expr {$k * $pitch}]
    set walked 0.0
    foreach segment $segments {
      lassign $segment xa ya xb yb step
      if {$walked + $step >= $target - 1e-6} {
        set f [expr {$step > 0 ? ($target - $walked) / $step : 0}]
        set net [htree_buffer_at $net [expr {$xa + $f * ($xb - $xa)}] [expr {$ya + $f * ($yb - $ya)}]]
        break
      }
      set walked [expr {$walked + $step}]
    }
  }
  return $net
}

# Repeaters spread evenly along a polyline, at most htree_pitch_um apart and
# none at either end; returns the net that reaches the far end.
proc htree_line {net points} {
  global htree_pitch_um
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {max(1, int(ceil($length / $htree_pitch_um - 1e-6)))}]
  for {set k 1} {$k < $count} {incr k} {
    set target [expr {$k * $length / $count}]
    set walked 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lassign $a xa ya
      lassign $b xb yb
      set step [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$step > 0 && $walked + $step >= $target - 1e-6} {
        set f [expr {($target - $walked) / $step}]
        set net [htree_buffer_at $net [expr {$xa + $f * ($xb - $xa)}] [expr {$ya + $f * ($yb - $ya)}]]
        break
      }
      set walked [expr {$walked + $step}]
    }
  }
  return $net
}

proc htree_move {iterm net} {
  $iterm disconnect
  $iterm connect $net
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
  set best {}
  foreach channel $htree_channels {
    set length [expr {abs($driver_x - $channel) + abs($channel - $x)}]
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
# channel in both rows. One repeated line runs from the middle of the spine
# to each tap column. A strip tap is fed straight down on M7 over the south
# row, the only free layer there, so it has no repeater between the spine and
# the strip. post_cts.tcl evens the taps out.
foreach inst [$htree_block getInsts] {
  if {[[$inst getMaster] getName] ne "ce_part"} { continue }
  set row [list [expr {[[$inst getBBox] yMin] / double($htree_dbu)}] [expr {[[$inst getBBox] yMax] / double($htree_dbu)}]]
  if {[$inst getOrient] eq "R0"} { set htree_south_row $row } else { set htree_north_row $row }
}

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

  # one line a tap column, shared by the taps that leave the spine there
  set start [htree_buffer_at $top_clock $htree_mid $htree_spine]
  set lines [dict create]
  foreach index [lsort -integer [dict keys $groups]] {
    lassign [lindex $htree_top_taps $index] x y spine_x
    set key [format %.1f $spine_x]
    if {![dict exists $lines $key]} {
      dict set lines $key [htree_line [htree_buffer_at $start $htree_mid $htree_spine] \
        [list [list $htree_mid $htree_spine] [list $spine_x $htree_spine]]]
    }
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
  puts "H-tree: the top's flops on [dict size $groups] taps from [dict size $lines] lines"
}

# The trunk and H-tree route at twice the width and twice the spacing
# (CE_TOP_HTREE_NDR_WIDTH and _SPACING). The flow's estimate divides the
# resistance of these nets by the width and keeps the single width's
# capacitance per um. The wider spacing is meant to hold the coupling near
# that figure, which only extraction can confirm.
create_ndr -name htree_wide -width $::env(CE_TOP_HTREE_NDR_WIDTH) -spacing $::env(CE_TOP_HTREE_NDR_SPACING)
foreach net [$htree_block getNets] {
  if {[string match htree_net* [$net getName]]} { assign_ndr -ndr htree_wide -net [$net getName] }
}

global_connect
puts "H-tree: $htree_count buffers"


# CTS builds only these, so that it does not buffer the trunk again: the
# ungated sinks, the top's flops at their taps, and the other clocks.
set htree_cts_nets [concat [list [$htree_local getName]] $htree_top_leaves]
foreach port {test_clk fabric_clk} {
  set net [[$htree_block findBTerm $port] getNet]
  lappend htree_cts_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend htree_cts_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}
# The platform's clock wire (51 ohm/um) is nearly three times M5's, which
# makes the tree builder buffer every short span; estimate them as M5.
set_wire_rc -clock -layer M5

# The names go to CTS as one string, backslashes and all.
# SLVT buffers keep the local trees short. The tree builder's clock net repair
# (-repair_clock_nets) is left out: it split the trunk's 360 um spans with
# extra buffers, 50 ps in all, and it stops on a dont_touch net (RSZ-3006).
set ::env(CTS_ARGS) "-sink_clustering_enable \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -clk_nets {[join $htree_cts_nets]}"
