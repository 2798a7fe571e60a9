# ECO on the routed top: slew, setup and hold on the extracted route, then the edited nets routed again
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
set_dont_use $::env(DONT_USE_CELLS)

# Only the routed SPEF is read, so a resized driver keeps its net's
# extracted values and a new net reads as no wire. New cells therefore go
# next to the pins they drive.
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
    puts $report [format "%-8s %-5s setup WNS %7.1f ps  hold WNS %7.1f ps  slew violations %d" \
      $stage $corner $setup $hold $slew]
  }
  flush $report
}

# drivers of the pins within the margin of their slew limit, clock tree excepted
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
    if { [[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK" } {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
      continue
    }
    dict set drivers [get_full_name $inst] $inst
  }
  close $stream
  return [dict values $drivers]
}

# the next larger cell of the same function, library and Vt that the flow uses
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

# Only the nets of the edited cells lose their wires. Clock nets keep theirs,
# so the tree stays as it was measured.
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

# Edited cells alone are legalized, as far as placement reaches at the top
# (half a partition's height), since repair buffers on nets over a partition
# have no row there.
proc legalize_cells { cells } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set status([$inst getName]) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  foreach inst [$block getInsts] {
    if { [lsearch -exact $cells $inst] < 0 } {
      $inst setPlacementStatus $status([$inst getName])
    }
  }
  check_placement -verbose
}

# Detailed route of the nets without wires, then antenna repair. On DRT-1231
# (a pin without access point, on nets that were not touched) the nets of
# the pins that the log names lose their wires and the router runs again, at
# most three times.
proc route_nets { label } {
  global report eco_dir
  set block [ord::get_db_block]
  set route_args [list -output_drc $eco_dir/route_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  lappend route_args -droute_end_iter $::env(ECO_DROUTE_ITERATIONS)

  set route_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set attempts 0
  while { [catch { detailed_route {*}$route_args } message] } {
    if { ![string match *DRT-1231* $message] || [incr attempts] > 3 } {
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
    puts $report "route    DRT-1231 on [llength [lsort -unique $pins]] pins, their nets' wires removed"
    flush $report
  }

  set rounds 0
  while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $eco_dir/antennas.rpt

  set violations 0
  if { [file exists $eco_dir/route_drc.rpt] } {
    set stream [open $eco_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  puts $report "route    detailed-route violations $violations$label, antenna repair rounds $rounds"
  flush $report
}

report_figures routed

# incremental route
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

foreach inst [$block getInsts] {
  set routed_master([$inst getName]) [[$inst getMaster] getName]
}

# slew
# Drivers within the margin go one size up. Sizing keeps the net and its
# extracted wire, where a buffer would split it and speed up the near branch.
set slew_margin 10.0
set drivers [slew_drivers $slew_margin]
set sized 0
foreach inst $drivers {
  set cell [larger_cell $inst]
  if { $cell ne "" } {
    replace_cell $inst $cell
    incr sized
  }
}
puts $report "slew     [llength $drivers] drivers within $slew_margin ps of the limit, $sized sized"

# setup by sizes and Vt swaps only, so that every net keeps its extracted wire
repair_timing -setup -setup_margin 5 -sequence sizeup,swap,vt_swap -max_iterations 200 \
  -skip_last_gasp -verbose
report_figures setup

# Hold at FF. Flat timing of the top with its partitions' netlists is the
# judge at this level, and hold across a partition's edge has read a few ps
# worse there than on the views.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose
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
legalize_cells $changed_cells
puts $report "cells    added [llength $new_cells], resized [llength $resized_cells]"
foreach inst $changed_cells {
  set name [$inst getName]
  set was [expr { [info exists routed_master($name)] ? "$routed_master($name) -> " : "" }]
  set location [lmap coordinate [$inst getLocation] { format %.3f [ord::dbu_to_microns $coordinate] }]
  puts $report "  $name $was[[$inst getMaster] getName] at $location"
}
report_figures edited

# The top's full detailed route takes hours, so only the edited nets are
# routed again, from guides of the incremental global route.
puts $report "route    wires removed from [unroute_cells $changed_cells] nets"
flush $report
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
route_nets ""

# slew on the new route
# Drivers over the limit first take their SLVT flavour, which keeps footprint,
# pins and wires. Those still over it are sized and their nets routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/routed.spef
}
report_figures rerouted

set swapped {}
foreach inst [slew_drivers 0.0] {
  set driver [sta::sta_to_db_inst $inst]
  set name [[$driver getMaster] getName]
  if { [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL faster] } {
    set master [[ord::get_db] findMaster $faster]
    if { $master ne "NULL" } {
      $driver swapMaster $master
      lappend swapped "[$driver getName] $name -> $faster"
    }
  }
}
puts $report "slew     [llength $swapped] drivers over the limit after the route swapped to SLVT"
foreach line $swapped {
  puts $report "  $line"
}

set late_sized {}
foreach inst [slew_drivers 0.0] {
  set cell [larger_cell $inst]
  if { $cell ne "" } {
    replace_cell $inst $cell
    lappend late_sized [sta::sta_to_db_inst $inst]
  }
}
puts $report "slew     [llength $late_sized] drivers still over the limit sized"
if { [llength $late_sized] } {
  legalize_cells $late_sized
  puts $report "route    wires removed from [unroute_cells $late_sized] nets of the sized drivers"
  route_nets " after the slew pass"
}

# fill and results
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $eco_dir/6_final.odb
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $eco_dir/6_final.v -remove_cells [find_physical_only_masters]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/6_final.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/6_final.spef
}
report_figures eco

set peak [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status]] 1]
puts $report [format "run      %.1f min, peak memory %.1f GB" \
  [expr { ([clock seconds] - $start) / 60.0 }] [expr { $peak / 1048576.0 }]]
close $report
