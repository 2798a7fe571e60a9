# Clock gates split by location before the tree is built
#
# A gate that drives thousands of flops across the block gets a deep tree of
# its own below it, and its flops then see the clock 60 ps after those of a
# small gate. Each gate with more flops than the limit is cloned, and each
# copy takes one group of nearby flops, found by halving the group along its
# longer side until it is small enough. With a small limit every gate drives
# its flops directly, as the last stage of the tree. The copies share the
# enable and test enable nets, so every flop sees the same gated clock as
# before. Every gate, copies included, becomes the stronger leaf cell.
proc split_clock_gate_sinks { sinks limit } {
  if { [llength $sinks] <= $limit } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_clock_gate_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_clock_gate_sinks [lrange $sorted $half end] $limit]]
}

proc split_clock_gates { gate_pattern output limit leaf_cell } {
  set block [ord::get_db_block]
  set leaf [[ord::get_db] findMaster $leaf_cell]
  if { $leaf == "NULL" } {
    error "clock gate split: no cell $leaf_cell"
  }
  set clones 0
  set split 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if { ![string match $gate_pattern [$master getName]] } {
      continue
    }
    $gate swapMaster $leaf
    set master $leaf
    set gated [[$gate findITerm $output] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if { [$iterm isInputSignal] } {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if { [llength $sinks] <= $limit } {
      continue
    }
    incr split
    set groups [split_clock_gate_sinks $sinks $limit]

    # the first group stays on the original gate, which moves to its middle
    set first [lindex $groups 0]
    $gate setLocation \
      [expr {[tcl::mathop::+ {*}[lmap sink $first { lindex $sink 1 }]] / [llength $first]}] \
      [expr {[tcl::mathop::+ {*}[lmap sink $first { lindex $sink 2 }]] / [llength $first]}]
    foreach group [lrange $groups 1 end] {
      set name "[$gate getName]_split$clones"
      set clone [odb::dbInst_create $block $master $name]
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if { $net != "NULL" && $pin != $output && [$net getSigType] ni {POWER GROUND} } {
          [$clone findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$clone findITerm $output] connect $net
      set x 0
      set y 0
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
      }
      set count [llength $group]
      $clone setLocation [expr {$x / $count}] [expr {$y / $count}]
      $clone setPlacementStatus PLACED
      incr clones
    }
  }
  global_connect
  puts "clock gate split: $split gates over $limit flops, $clones copies added"
  return $clones
}
