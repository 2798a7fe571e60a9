# ECO on the routed partition: hold delay on the scan-in hops, drivers sized for slew
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start [clock seconds]
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Only the routed SPEF is read, with no estimate under it, so a resized
# driver keeps the extracted values of its net. A new net has none and its
# wire reads as zero, so every new cell sits next to the pin it drives.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
set report [open $eco_dir/eco.rpt w]

proc report_figures { stage } {
  global report eco_dir
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    report_check_types -max_slew -violators -max_count 100000 -scenes $corner > $eco_dir/slew.rpt
    set stream [open $eco_dir/slew.rpt]
    set slew [regexp -all {\(VIOLATED\)} [read $stream]]
    close $stream
    puts $report [format "%-7s %-5s setup WNS %7.1f ps  hold WNS %7.1f ps  slew violations %d" \
      $stage $corner $setup $hold $slew]
  }
  flush $report
}

# worst slack of the paths from one port, in ps
proc port_slack { port min_max } {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay $min_max -from $port -corner $corner] {
      set worst [expr { min($worst, [sta::time_sta_ui [$path_end slack]]) }]
    }
  }
  return $worst
}

# figures as routed
report_figures routed

# incremental route
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# cells as routed
foreach inst [$block getInsts] {
  set name [$inst getName]
  set routed_master($name) [[$inst getMaster] getName]
  set routed_status($name) [$inst getPlacementStatus]
}

# hold on the scan-in hops
# The hop from a scan_in port to the first flop of its chain gets RVT BUFx2
# cells in series right after the port, one at a time, until both corners
# read the target. They go on the port side because the net on to the flop
# is long, and split there it would lose its extracted wire delay.
set hold_target 6.0
set hold_cell BUFx2_ASAP7_75t_R
set hold_cells_max 4
set hold_count 0
foreach port [get_ports scan_in*] {
  set name [get_full_name $port]
  set before [port_slack $port min]
  set added 0
  while { [port_slack $port min] < $hold_target && $added < $hold_cells_max } {
    set loads {}
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set anchor [[sta::sta_to_db_pin [lindex $loads 0]] getInst]
    set location [lmap coordinate [$anchor getLocation] { ord::dbu_to_microns $coordinate }]
    insert_buffer -load_pins $loads -buffer_cell $hold_cell -location $location \
      -buffer_name eco_hold -net_name eco_hold_net
    incr added
  }
  incr hold_count $added
  set after [port_slack $port min]
  if { $added > 0 } {
    puts $report [format "hold    %-11s %d x %s  hold %6.1f -> %6.1f ps  setup %6.1f ps" \
      $name $added $hold_cell $before $after [port_slack $port max]]
  }
  if { $after < $hold_target } {
    utl::warn FLW 901 "$name reads [format %.1f $after] ps of hold after $added cells."
  }
}

# slew
# Each driver of a pin within the margin of its limit goes one size up, in
# its own Vt. Sizing keeps the net and its extracted wire, where a buffer
# would split it and speed up the near branch: at global route, repair_design
# buffered a sequencer register that also feeds u_pilot_ram0 (50 ps of
# hold), and that branch fell to -14 ps.
set slew_margin 10.0

proc slew_drivers { margin } {
  global eco_dir
  report_check_types -max_slew -max_count 5000 > $eco_dir/slew.rpt
  set stream [open $eco_dir/slew.rpt]
  set drivers {}
  while { [gets $stream line] >= 0 } {
    if { [llength $line] != 5 || ![string is double -strict [lindex $line 3]] } {
      continue
    }
    if { [lindex $line 3] >= $margin } {
      break
    }
    set name [string map {[ \\[ ] \\]} [lindex $line 0]]
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
    } elseif { [get_property $pin direction] ne "output" } {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if { [llength $pin] != 1 } {
      continue
    }
    # the clock tree stays as it is
    if { [[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK" } {
      continue
    }
    set inst [get_cells -of_objects $pin]
    dict set drivers [get_full_name $inst] $inst
  }
  close $stream
  return [dict values $drivers]
}

# the next larger cell of the same function, library and Vt, never one that
# the flow does not use
proc larger_cell { inst } {
  set cell [get_lib_cells -of_objects $inst]
  set name [get_name $cell]
  if { ![regexp {^(.+)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} $name -> family vt] } {
    return ""
  }
  set library [lindex [split [get_full_name $cell] /] 0]
  set area [get_property $cell area]
  set best ""
  foreach candidate [get_lib_cells $library/${family}x*_$vt] {
    set candidate_name [get_name $candidate]
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $candidate_name] } {
        set barred 1
      }
    }
    set candidate_area [get_property $candidate area]
    if { !$barred && $candidate_area > $area && [sta::equiv_cells $cell $candidate]
         && ($best eq "" || $candidate_area < $best_area) } {
      set best $candidate_name
      set best_area $candidate_area
    }
  }
  return $best
}

set drivers [slew_drivers $slew_margin]
set sized 0
foreach inst $drivers {
  set cell [larger_cell $inst]
  if { $cell ne "" } {
    replace_cell $inst $cell
    incr sized
  }
}
puts $report "slew    [llength $drivers] drivers within $slew_margin ps of the limit, $sized sized"

# Where the wire sets the slew, a larger driver does not help: at FF the
# u_inverter net of place13410 (96 loads on 8 kohm of wire) still read
# 330 ps with a BUFx24 on it. The loads of a net still within the margin
# are split by location into groups, each behind a buffer at its centre.
# Every load then sits behind a new buffer, so no branch gets faster.
set split_size 24
set split_cell BUFx4_ASAP7_75t_L
set split_count 0
foreach inst [slew_drivers $slew_margin] {
  set driver [sta::sta_to_db_inst $inst]
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lassign [$load getAvgXY] found x y
        lappend loads [list $x $y [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    if { [llength $loads] <= $split_size } {
      utl::warn FLW 902 "[$net getName] ([llength $loads] loads) stays within $slew_margin ps of its slew limit."
      continue
    }
    set loads [lsort -real -index 0 $loads]
    set groups [expr { int(ceil([llength $loads] / double($split_size))) }]
    set group_size [expr { int(ceil([llength $loads] / double($groups))) }]
    for { set first 0 } { $first < [llength $loads] } { incr first $group_size } {
      set group [lrange $loads $first [expr { $first + $group_size - 1 }]]
      set x 0.0
      set y 0.0
      set pins {}
      foreach load $group {
        lassign $load load_x load_y name
        set x [expr { $x + $load_x }]
        set y [expr { $y + $load_y }]
        lappend pins [get_pins $name]
      }
      set location [list [ord::dbu_to_microns [expr { round($x / [llength $group]) }]] \
        [ord::dbu_to_microns [expr { round($y / [llength $group]) }]]]
      insert_buffer -load_pins $pins -buffer_cell $split_cell -location $location \
        -buffer_name eco_slew -net_name eco_slew_net
      incr split_count
    }
    puts $report "slew    [$net getName] ([llength $loads] loads) split in $groups groups"
  }
}
flush $report

# setup on the few paths that miss
# Sizes and Vt swaps only, so that every net keeps its extracted wire.
repair_timing -setup -setup_margin 5 -sequence sizeup,swap,vt_swap -max_iterations 200 \
  -skip_last_gasp -verbose
report_figures setup

# hold at the other endpoints
# The routed run 13 missed hold at FF by 0.6 ps on an SRAM data input, which
# the flow's repair before routing had left at +8.7 ps. The margin is 8 ps
# since flat timing of a whole chip reads hold inside a block 4 to 6 ps worse
# than the block's own timing does.
repair_timing -hold -hold_margin 8 -max_buffer_percent 1 -verbose
report_figures hold

# edits
set new_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists routed_master($name)] } {
    lappend new_cells $inst
  } elseif { $routed_master($name) ne [[$inst getMaster] getName] } {
    lappend resized_cells $inst
  }
}
set changed_cells [concat $new_cells $resized_cells]
foreach inst $changed_cells {
  set changed([$inst getName]) 1
}

# legalize the edited cells alone
foreach inst [$block getInsts] {
  if { ![info exists changed([$inst getName])] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists changed($name)] } {
    $inst setPlacementStatus $routed_status($name)
  }
}
check_placement -verbose

puts $report "cells   added [llength $new_cells] ($hold_count on scan-in hops, $split_count for slew,\
  [expr { [llength $new_cells] - $hold_count - $split_count }] by hold repair), resized [llength $resized_cells]"
foreach inst $changed_cells {
  set name [$inst getName]
  set was [expr { [info exists routed_master($name)] ? "$routed_master($name) -> " : "" }]
  set location [lmap coordinate [$inst getLocation] { format %.3f [ord::dbu_to_microns $coordinate] }]
  puts $report "  $name $was[[$inst getMaster] getName] at $location"
}
report_figures edited

# wires to route again
# Only the nets of the edited cells lose their wires; clock nets keep theirs,
# so the tree stays as sign-off measured it. The first run also took the
# signal nets of every cell beside an edit (1 um and a row each way): its
# first detailed-route pass rose from 0 to 2,587 violations, and on DRT-1231
# a second band of 5 um gave 2,222 and the same error again.
proc unroute_cells { cells } {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
        lappend nets $net
      }
    }
  }
  set count 0
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set unrouted [unroute_cells $changed_cells]
puts $report "route   wires removed from $unrouted nets"
flush $report
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

# On run 15 the route of the edited nets alone stopped at 1,290 violations
# after 60 passes, spread over the whole partition. So every signal wire
# goes, and the router works from the global route's guides, which the
# database keeps for every net. The clock nets keep their wires and the
# tree stays as measured.
set signal_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr signal_wires
  }
}
puts $report "route   wires removed from all $signal_wires signal nets"
flush $report

# detailed route
set route_args [list -output_drc $eco_dir/route_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# On DRT-1231 (a pin without access point, on nets that were not touched)
# the nets of the pins it names lose their wires, and the router runs again,
# at most three times. The pins are read from this run's log, since the error
# itself carries only its number.
set route_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set route_attempts 0
while { [catch { detailed_route {*}$route_args } message] } {
  if { ![string match *DRT-1231* $message] || [incr route_attempts] > 3 } {
    error $message
  }
  set stream [open $route_log]
  set named [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  set pins {}
  foreach { match pin } $named {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
    if { $inst ne "NULL" } {
      set iterm [$inst findITerm [string range $pin [expr { $split + 1 }] end]]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL" } {
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
      lappend pins $pin
    }
  }
  puts $report "route   DRT-1231 on [llength [lsort -unique $pins]] pins, their nets' wires removed"
  flush $report
}

# antennas
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $eco_dir/antennas.rpt

set violations 0
if { [file exists $eco_dir/route_drc.rpt] } {
  set stream [open $eco_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
puts $report "route   detailed-route violations $violations, antenna repair rounds $antenna_rounds"

# slew after the route
# The route from the guides does not follow the wires that the sizing above
# read, and some nets come out longer (run 15: two pins at 599 ps behind an
# XNOR2x1 55 um away). On the extracted route, every driver of a pin over
# its limit goes one size up, the edited cells are legalized alone, and only
# their nets are routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/routed.spef
}
report_figures rerouted

# The drivers over the limit first take their SLVT flavour, which shares the
# footprint and pin layout, so every wire stays. Only those still over it are
# sized and routed again, because the second detailed route of run 18 went
# over the whole partition again (70 violations in its first pass).
set late_swapped {}
foreach inst [slew_drivers 0.0] {
  set driver [sta::sta_to_db_inst $inst]
  set name [[$driver getMaster] getName]
  if { [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL faster] } {
    set master [[ord::get_db] findMaster $faster]
    if { $master ne "NULL" } {
      $driver swapMaster $master
      lappend late_swapped "[$driver getName] $name -> $faster"
    }
  }
}
puts $report "slew    [llength $late_swapped] drivers over the limit after the route swapped to SLVT"
foreach line $late_swapped {
  puts $report "  $line"
}
report_figures swapped

set late_drivers [slew_drivers 0.0]
set late_sized {}
foreach inst $late_drivers {
  set cell [larger_cell $inst]
  if { $cell ne "" } {
    replace_cell $inst $cell
    lappend late_sized [sta::sta_to_db_inst $inst]
  }
}
puts $report "slew    [llength $late_drivers] drivers over the limit after the route, [llength $late_sized] sized"
foreach inst $late_sized {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
flush $report
if { [llength $late_sized] } {
  foreach inst [$block getInsts] {
    set status([$inst getName]) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  foreach inst $late_sized {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [lsearch -exact $late_sized $inst] < 0 } {
      $inst setPlacementStatus $status([$inst getName])
    }
  }
  check_placement -verbose
  set unrouted [unroute_cells $late_sized]
  puts $report "route   wires removed from $unrouted nets of the sized drivers"
  flush $report
  detailed_route {*}$route_args
  set antenna_rounds 0
  while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  check_antennas -report_file $eco_dir/antennas.rpt
  set violations 0
  if { [file exists $eco_dir/route_drc.rpt] } {
    set stream [open $eco_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  puts $report "route   detailed-route violations $violations after the slew pass, antenna repair rounds $antenna_rounds"
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# results
write_db $eco_dir/6_final.odb
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $eco_dir/6_final.v -remove_cells [find_physical_only_masters]

# extraction as in the flow's final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/6_final.spef
file delete $::env(DESIGN_NAME).totCap

# figures after the ECO
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/6_final.spef
}
report_figures eco

set peak [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
puts $report [format "run     %.1f min, peak memory %.1f GB" \
  [expr { ([clock seconds] - $start) / 60.0 }] [expr { $peak / 1048576.0 }]]
close $report
