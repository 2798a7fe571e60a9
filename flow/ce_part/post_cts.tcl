# Roots, SRAM clocks, balance, port budgets and repair after the tree (POST_CTS_TCL)
global sram_clock_pins
set block [ord::get_db_block]

# root buffers next to the clock pin
# The builder puts the roots in the middle of the sinks, 90 um from the pin
# on the spine edge, and the top's driver then charges that wire. The roots
# move up to the pin and are sized up, so that they drive the trunk.
set clock_port [$block findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_CELL)]
foreach iterm [[$clock_port getNet] getITerms] {
  if { [$iterm isInputSignal] } {
    set root [$iterm getInst]
    $root swapMaster $root_master
    $root setLocation [$pin_box xMin] [expr {[$core yMax] - 4 * [$root_master getHeight]}]
    $root setPlacementStatus PLACED
  }
}

# SRAM clock pins
# Each SRAM clock pin gets its own buffer at the pin, fed from the same net as
# the nearest group buffer of free flops, so that it stands where a group
# buffer would, and the balance below adds what it lacks. Only buffers
# reached from clk through buffers qualify, so that no clock gate can stop
# an SRAM.
set leaves {}
set pending [list [$clock_port getNet]]
while { [llength $pending] } {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] == "NULL" } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    lappend pending $output
    foreach load [$output getITerms] {
      if { [$load isInputSignal] && [string match SDF* [[[$load getInst] getMaster] getName]] } {
        lappend leaves $inst
        break
      }
    }
  }
}

set sram_buffer [[ord::get_db] findMaster $::env(CLOCK_SRAM_CELL)]
set count 0
foreach entry $sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set x [[$iterm getBBox] xMin]
  set y [[$iterm getBBox] yMin]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $leaf
    }
  }
  if { $best == "" } {
    error "post cts: no ungated leaf for $inst_name/$pin_name"
  }
  set feed [[$best findITerm A] getNet]
  set copy [odb::dbInst_create $block $sram_buffer sram_clock_buf_$count]
  set net [odb::dbNet_create $block sram_clock_net_$count]
  $net setSigType CLOCK
  incr count
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $net
  $iterm connect $net
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts "post cts: $inst_name/$pin_name fed from [$feed getName], next to\
    [$best getName] [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away"
}
global_connect

# timing of the tree at the slow corner
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scene [sta::find_scene slow]

# gates and group buffers sized to their load
set loads [lmap load $::env(CLOCK_SIZE_LOADS) { expr {$load * 1e-15} }]
set resized 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set sizes $::env(CLOCK_GATE_SIZES)
    set output GCLK
  } elseif { [string match clock_group_* [$inst getName]] } {
    set sizes $::env(CLOCK_GROUP_SIZES)
    set output Y
  } else {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/$output"]
  set load [[$pin net] capacitance $scene max]
  set size 0
  while { $size < [llength $sizes] - 1 && $load > [lindex $loads $size] } {
    incr size
  }
  set master [[ord::get_db] findMaster [lindex $sizes $size]]
  if { $master != [$inst getMaster] } {
    if { ![$inst swapMaster $master] } {
      error "post cts: [$inst getName] cannot become [$master getName]"
    }
    incr resized
  }
}
puts "post cts: $resized gates and group buffers resized"
estimate_parasitics -placement

# balance at the slow corner, SRAM clock pins included
source $::env(COMMON_FLOW)/clock_balance.tcl
clock_balance [$clock_port getNet] slow $::env(CLOCK_BALANCE_BUFFER) $::env(CLOCK_BALANCE_STEP) 8

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(PART_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency

# The scan links and port buffers are newer than the placement's own repair.
repair_design -verbose

# repair
# Setup repair runs only when CTS_REPAIR_ITERATIONS is above zero. On the
# first RTL (-740 ps) it ran past 2,300 iterations in 17 minutes with WNS
# unchanged, although its cap was 1,000, and was stopped. Hold is repaired in full.
if { $::env(CTS_REPAIR_ITERATIONS) > 0 } {
  repair_timing -setup -verbose -repair_tns $::env(TNS_END_PERCENT) \
    -setup_margin $::env(SETUP_SLACK_MARGIN) -max_iterations $::env(CTS_REPAIR_ITERATIONS)
}
repair_timing -hold -verbose -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
