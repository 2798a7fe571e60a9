# core_clk trunk and H-tree to the partition clock pins (PRE_CTS_TCL)

# ORFS sources hooks inside a procedure, and the procedures below share these.
global htree_block htree_dbu htree_buffer htree_selector htree_repeat_um htree_count
set htree_block [ord::get_db_block]
set htree_dbu [$htree_block getDbUnitsPerMicron]
set htree_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set htree_selector [[ord::get_db] findMaster AO222x2_ASAP7_75t_SL]
set htree_repeat_um [expr {[info exists ::env(CE_TOP_HTREE_REPEAT_UM)] ? $::env(CE_TOP_HTREE_REPEAT_UM) : 120.0}]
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

# Sinks of the port net other than the selectors and capture gates stay on
# a local branch at the corner.
set htree_local_sinks {}
foreach iterm [$htree_root getITerms] {
  lappend htree_local_sinks $iterm
}

# trunk: a buffer at the pin, so that the port's driver sees no long wire,
# then north from the corner, east along the south strip and north up the
# central channel to the middle of the spine
set htree_start_y [expr {$htree_port_y + 2.0}]
set htree_trunk [htree_buffer_at $htree_root $htree_port_x $htree_start_y]
set htree_trunk [htree_route $htree_trunk [list \
  [list $htree_port_x $htree_start_y] [list $htree_port_x $htree_strip] \
  [list $htree_mid $htree_strip] [list $htree_mid $htree_spine]]]

# H-tree: split west and east along the spine, then once more to each
# column, so every partition pin sits at the same wire length from the port
set htree_leaves {}
foreach {side split left right} [list west $htree_west 0 1 east $htree_east 2 3] {
  set branch [htree_route $htree_trunk [list [list $htree_mid $htree_spine] [list $split $htree_spine]]]
  foreach column [list $left $right] {
    lassign [lindex $htree_taps $column] x selector
    lappend htree_leaves [list $selector $x [htree_route $branch [list [list $split $htree_spine] [list $x $htree_spine]]]]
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

# the top's branch: its selector and capture gate at the middle of the spine,
# with the top's own distribution (below) behind them
set htree_top_net [htree_buffer_at $htree_trunk $htree_mid [expr {$htree_spine + 1.0}]]
$htree_top_net rename htree_top
foreach iterm $htree_local_sinks {
  set inst [$iterm getInst]
  if {[$iterm getNet] ne $htree_root} { continue }
  set master [[$inst getMaster] getName]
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

# What remains on the port net (the core reset synchronizer and the capture
# handshake) goes behind one buffer on the top's branch too. A branch of its
# own from the corner would clock them some 400 ps before every other flop,
# which turns the reset's removal check into a long hold repair.
set htree_local [odb::dbNet_create $htree_block htree_local]
$htree_local setSigType CLOCK
set htree_local_buffer [odb::dbInst_create $htree_block $htree_buffer htree_local_buf]
[$htree_local_buffer findITerm A] connect $htree_top_net
[$htree_local_buffer findITerm Y] connect $htree_local
htree_place $htree_local_buffer [expr {$htree_mid - 2.0}] [expr {$htree_spine + 1.0}]
set ::htree_local_pins {}
foreach iterm $htree_local_sinks {
  if {[$iterm getNet] eq $htree_root} {
    htree_move $iterm $htree_local
    lappend ::htree_local_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

# The top's flops lie along the whole spine and south strip. One tree from the
# middle of the spine took 14 buffer levels and clocked them some 350 ps after
# the partitions' flops, so their clock runs along the spine to the four
# column taps as the partitions' does, and CTS builds a local tree at each tap
# for the flops nearest to it.
set htree_top_leaves {}
foreach iterm [$htree_top_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match AO222* [[$inst getMaster] getName]]} { continue }
  set top_clock [[$inst findITerm Y] getNet]
  set sinks {}
  foreach sink [$top_clock getITerms] {
    if {[$sink isInputSignal]} { lappend sinks $sink }
  }
  set start [htree_buffer_at $top_clock $htree_mid $htree_spine]
  set leaves {}
  foreach {split left right} [list $htree_west 0 1 $htree_east 2 3] {
    set branch [htree_route $start [list [list $htree_mid $htree_spine] [list $split $htree_spine]]]
    foreach column [list $left $right] {
      set x [lindex $htree_taps $column 0]
      lappend leaves [list $x [htree_route $branch [list [list $split $htree_spine] [list $x $htree_spine]]]]
    }
  }
  foreach sink $sinks {
    set sink_x [expr {[lindex [htree_centre $sink] 0] / $htree_dbu}]
    set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves {
      list [expr {abs([lindex $leaf 0] - $sink_x)}] [lindex $leaf 1]
    }]] 0 1]
    htree_move $sink $nearest
  }
  foreach leaf $leaves {
    lappend htree_top_leaves [[lindex $leaf 1] getName]
  }
}

# The trunk and H-tree route at double width and spacing on M6 and M7.
create_ndr -name htree_2w2s -width {*2} -spacing {*2}
foreach net [$htree_block getNets] {
  if {[string match htree_net* [$net getName]]} { assign_ndr -ndr htree_2w2s -net [$net getName] }
}

global_connect
puts "H-tree: $htree_count buffers"


# CTS builds only these, so that it does not buffer the trunk again: the
# ungated sinks, the top's flops at the four taps, and the other clocks.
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
# SLVT buffers keep the local trees short.
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -clk_nets {[join $htree_cts_nets]}"
