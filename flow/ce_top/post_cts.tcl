# Balance, port budgets and repair after the tree (POST_CTS_TCL)
source /opt/signoff/sdc.tcl
source flow/common/clock_balance.tcl

# Clock wires are timed as M6 across and M7 up and down (clock.mk).
set_wire_rc -clock {*}$::env(CE_TOP_CLOCK_WIRE_RC)
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# A partition's flops see core_clk at its pin plus its own insertion, which
# its views state (CE_TOP_PART_INSERTION in ps at the slow corner, less
# CE_TOP_PART_SPREAD at the earliest flop). The top's flops hang on shorter
# branches, so buffers go in ahead of the top selector, and then ahead of the
# ungated branch, until the mean arrival of their flops reaches the
# partitions' flops. Arrivals are the late ones at the slow corner, which is
# what the partition's insertion states. Taken midway between early and late,
# they put the top's flops 40 ps after the partitions' in late terms.
global balance_block balance_buffer
set balance_block [ord::get_db_block]
set balance_buffer [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]

# The tree builder copied the fabric clock gate towards part of its flops
# (clone_1_u_clock_control.u_fabric_gate.u_icg) and left the copy's CLK pin
# unconnected, so the AHB slave's flops behind it had no clock (caught by the
# scan check after the tree). A copy named clone_N_GATE takes the clock net
# of GATE's own CLK pin; a copy whose gate is not found stops the stage.
foreach inst [$balance_block getInsts] {
  if {![regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> original]} { continue }
  set clk [$inst findITerm CLK]
  if {$clk in {"" NULL}} { continue }
  set net [$clk getNet]
  if {$net ni {"" NULL}} { continue }
  set source [$balance_block findInst $original]
  set source_net ""
  if {$source ni {"" NULL}} { set source_net [[$source findITerm CLK] getNet] }
  if {$source_net in {"" NULL}} {
    error "post_cts: [$inst getName] has no CLK net and no gate $original to take it from"
  }
  $clk connect $source_net
  puts "post_cts: [$inst getName]/CLK joined to [$source_net getName]"
}

proc balance_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::edges $vertex rise max] {core_clk slow rise}]]
}

proc balance_mean {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [balance_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# One buffer at a time goes in ahead of the loads (odb iterms, on one net).
proc balance_branch {loads pins target name} {
  global balance_block balance_buffer
  for {set step 0} {$step < 24} {incr step} {
    set mean [balance_mean $pins]
    puts "balance: $name at [format %.1f $mean] ps, partition flops at [format %.1f $target] ps"
    if {$mean >= $target - 10} { return }
    set driver_net [[lindex $loads 0] getNet]
    set location [[lindex $loads 0] getBBox]
    set inst [odb::dbInst_create $balance_block $balance_buffer ${name}_balance_buf$step]
    set net [odb::dbNet_create $balance_block ${name}_balance_net$step]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $driver_net
    [$inst findITerm Y] connect $net
    $inst setLocation [$location xMin] [$location yMin]
    $inst setPlacementStatus PLACED
    global_connect
    estimate_parasitics -placement
  }
}

# The top's taps are evened out first, to the latest flop behind the top
# selector. clock_balance would aim at the latest register of the whole
# design, which can be an ungated flop at the corner or another clock's, so
# its rounds are run here with that target.
proc balance_taps {root rounds} {
  global clock_balance_below clock_balance_latencies clock_balance_count
  if {![info exists clock_balance_count]} { set clock_balance_count 0 }
  set buffer [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
  set step $::env(CLOCK_BALANCE_STEP)
  set target ""
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    array unset clock_balance_below
    array unset clock_balance_latencies
    sta::worst_slack_cmd max
    foreach pin [sta::all_registers -clock_pins] {
      set time [clock_balance_latency $pin slow]
      if {$time ne ""} { set clock_balance_latencies([sta::sta_to_db_pin $pin]) $time }
    }
    array unset clock_balance_below
    set latest [clock_balance_subtree $root]
    if {$latest eq ""} { error "balance: no flops behind [$root getName]" }
    if {$target eq ""} { set target $latest }
    set inserted [clock_balance_visit $root $target $step $buffer]
    puts [format "balance: taps round %d, latest %.1f ps, target %.1f ps, %d buffers" $round $latest $target $inserted]
    incr total $inserted
    if {!$inserted} { break }
    estimate_parasitics -placement
  }
  global_connect
  return $total
}

foreach iterm [[$balance_block findNet htree_top] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match AO222* [[$inst getMaster] getName]]} {
    balance_taps [[$inst findITerm Y] getNet] 8
  }
}
estimate_parasitics -placement

set balance_target 0.0
set balance_pins [get_pins -of_objects [get_cells -filter "ref_name == ce_part"] -filter "name == clk"]
sta::worst_slack_cmd max
foreach pin $balance_pins {
  set balance_target [expr {$balance_target + [balance_arrival $pin] / [llength $balance_pins]}]
}
set balance_target [expr {$balance_target + $::env(CE_TOP_PART_INSERTION) - $::env(CE_TOP_PART_SPREAD) / 2.0}]

# the top's flops: htree.tcl lists the ungated ones in htree_local_pins
set balance_local {}
set balance_top {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} { continue }
  if {![dict exists [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {core_clk slow rise}]} { continue }
  set name "[[sta::sta_to_db_inst [$pin instance]] getName]/[get_property $pin lib_pin_name]"
  # the test clock controller's registers stay ahead of the taps (htree.tcl)
  if {[[[sta::sta_to_db_pin $pin] getNet] getName] eq "htree_capture"} { continue }
  if {$name in $::htree_local_pins} {
    lappend balance_local $pin
  } else {
    lappend balance_top $pin
  }
}

if {![llength $balance_local] || ![llength $balance_top]} {
  error "balance: no flops found on the top's ungated branch or behind its selector"
}

# The ungated line leaves htree_top too but is balanced on its own, since
# its 680 um back down to the strip make it later than the taps.
set balance_loads {}
foreach iterm [[$balance_block findNet htree_top] getITerms] {
  if {[$iterm isInputSignal] && ![string match htree_* [[$iterm getInst] getName]]} { lappend balance_loads $iterm }
}
balance_branch $balance_loads $balance_top $balance_target top

# The tree builder clones htree_local_buf towards the far sinks, so every
# load at the end of the ungated line is evened out before the branch moves.
set balance_ungated [[[$balance_block findInst htree_local_buf] findITerm A] getNet]
balance_taps $balance_ungated 8
set balance_loads {}
foreach iterm [$balance_ungated getITerms] {
  if {[$iterm isInputSignal]} { lappend balance_loads $iterm }
}
balance_branch $balance_loads $balance_local $balance_target ungated

# Timing repair after the tree put a BUFx3 into the trunk (57 ps, 100 ps of
# slew), so the trunk, the H-trees, the balance buffers and their nets are
# left alone from here on. The tree builder itself refuses dont_touch nets, so
# this waits until the tree is built.
foreach net [$balance_block getNets] {
  if {[regexp {^htree_|_balance_net|^clock_balance_} [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
foreach inst [$balance_block getInsts] {
  if {[regexp {^htree_|_balance_buf|^clock_balance_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# The tree step moved the selectors and their gates onto the spine, which
# stretched their enable and select nets; repair those before timing.
repair_design_helper

# port budgets from the built tree, then repair
# Setup is capped at 2000 moves: the top misses by some 400 ps on paths that
# only the RTL can shorten, and an open-ended pass ran on for many minutes.
set ::clock_tree_built 1
source $::env(CE_TOP_SDC)

# hold endpoints before repair, by launch and capture clock
set hold_groups [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_SLACK_MARGIN)] {
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set key "[expr {$launch eq "" ? "none" : [get_name $launch]}] to [expr {$capture eq "" ? "none" : [get_name $capture]}]"
  set slack [get_property $path slack]
  if {![dict exists $hold_groups $key]} { dict set hold_groups $key [list 0 $slack] }
  lassign [dict get $hold_groups $key] count worst
  dict set hold_groups $key [list [incr count] [expr {min($worst, $slack)}]]
}
dict for {key value} $hold_groups {
  puts [format "post_cts: hold before repair, %s: %d endpoints, worst %.1f ps" $key {*}$value]
}

# Without gate cloning: it copied the fabric clock gate
# (clone_1_u_clock_control.u_fabric_gate.u_icg) without connecting its CLK
# pin, which left the AHB slave's flops behind it with no clock (caught by the
# scan check after the tree). A dont_touch on the clock gates instead stopped
# repair_design from buffering their enables (RSZ-3006).
set ::env(SKIP_GATE_CLONING) 1
repair_timing_helper -max_iterations 2000
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# wires of the fixed structure (htree.tcl), laid once placement is final
set htree_nets [htree_wired_nets $::htree_cts_nets]
puts "post_cts: [htree_fix_cells $htree_nets] cells fixed at the wire ends"
detailed_placement
set htree_laid [htree_lay_wires $htree_nets]
set htree_faults [htree_check_wires]
puts "post_cts: [llength $htree_laid] nets of the structure laid, [llength $htree_faults] spacing faults"
foreach fault [lrange $htree_faults 0 19] { puts "post_cts: $fault" }
if {[llength $htree_faults]} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_faults.odb
  error "post_cts: the laid structure has [llength $htree_faults] spacing faults"
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
