# Late ECO on the routed partition, first step: the Vt swaps that slew and setup need on the extracted route
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LATE_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(LATE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LATE_SPEF)
}

set late_dir $::env(LATE_DIR)
file mkdir $late_dir
set report [open $late_dir/eco.rpt w]

proc report_figures { stage } {
  global report
  foreach corner $::env(CORNERS) {
    puts $report [format "%-7s %-5s setup WNS %7.1f ps  hold WNS %7.1f ps" \
      $stage $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  flush $report
}

report_figures routed

# the hold floor of the swaps below: 5 ps, or the routed worst if lower
set hold_floor 5.0
foreach corner $::env(CORNERS) {
  set hold_floor [expr { min($hold_floor, [sta::worst_slack -min -corner $corner]) }]
}

foreach inst [$block getInsts] {
  set routed_master([$inst getName]) [[$inst getMaster] getName]
}

# Vt swap
# The three Vt flavours of a cell share one footprint and pin layout, so a
# swap leaves every wire as routed. This session only chooses the swaps: with
# the global router's incremental state, which the resizer needs (without it
# it crashes in addDirtyNet), every swapped cell's nets lost their wires, so
# eco_late_apply.tcl makes the swaps on the routed database in a session of
# its own.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# slew
# Each driver of a pin over its slew limit, at any corner, takes its SLVT
# flavour, the strongest of the three; clock nets stay as they are. A pin
# still over its limit after that needs a new wire or a larger cell, which
# this ECO does not make: it is counted in the report and left to sign-off.
# The drivers come from the report's lines "pin limit slew slack (VIOLATED)";
# such a line that names no single driver stops the stage.
proc slew_drivers {} {
  global late_dir
  set drivers {}
  foreach corner $::env(CORNERS) {
    report_check_types -max_slew -violators -max_count 100000 -scenes $corner > $late_dir/slew_$corner.rpt
    set stream [open $late_dir/slew_$corner.rpt]
    while { [gets $stream line] >= 0 } {
      if { [llength $line] != 5 || [lindex $line 4] ne "(VIOLATED)" } {
        continue
      }
      set name [string map {[ \\[ ] \\]} [lindex $line 0]]
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        set pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
      } elseif { [get_property $pin direction] ne "output" } {
        set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if { [llength $pin] != 1 } {
        error "eco_late: no single driver for the slew line: $line"
      }
      if { [[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK" } {
        continue
      }
      set inst [get_cells -of_objects $pin]
      dict set drivers [get_full_name $inst] $inst
    }
    close $stream
  }
  return [dict values $drivers]
}

set slew_swapped 0
foreach inst [slew_drivers] {
  set name [get_name [get_lib_cells -of_objects $inst]]
  if { [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL faster] } {
    if { [llength [get_lib_cells -quiet */$faster]] && [[ord::get_db] findMaster $faster] ne "NULL" } {
      replace_cell $inst $faster
      incr slew_swapped
    }
  }
}
set slew_left [llength [slew_drivers]]
puts $report "slew    $slew_swapped drivers over the limit swapped to SLVT, $slew_left still over"
report_figures slew
if { $slew_left } {
  utl::warn FLW 903 "$slew_left drivers still over their slew limit after the SLVT swap."
}

repair_timing -setup -setup_margin 3 -sequence vt_swap -max_iterations 200 -skip_last_gasp -verbose
report_figures vt_swap

# hold
# A faster cell also shortens the hold paths through it. A swapped cell with
# a pin below the hold floor at either corner goes back to its routed Vt, and
# this repeats until no swapped cell has such a pin.
set reverted 0
while { 1 } {
  set back {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { $routed_master($name) eq [[$inst getMaster] getName] } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
      set slack [get_property $pin slack_min]
      if { $slack ne "INF" && $slack < $hold_floor } {
        lappend back $name
        break
      }
    }
  }
  if { ![llength $back] } {
    break
  }
  foreach name $back {
    replace_cell [get_cells $name] $routed_master($name)
  }
  incr reverted [llength $back]
}
puts $report "hold    $reverted swaps taken back at a hold floor of [format %.1f $hold_floor] ps"
report_figures hold

set swaps [open $late_dir/swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists routed_master($name)] } {
    error "eco_late: $name is new; the Vt swap adds no cell"
  }
  set master [$inst getMaster]
  if { $routed_master($name) ne [$master getName] } {
    set was [[ord::get_db] findMaster $routed_master($name)]
    if { [$was getWidth] != [$master getWidth] || [$was getHeight] != [$master getHeight] } {
      error "eco_late: $name went from $routed_master($name) to [$master getName], another footprint"
    }
    puts $swaps [list $name $routed_master($name) [$master getName]]
    puts $report "  $name $routed_master($name) -> [$master getName]"
    incr count
  }
}
close $swaps
puts $report "cells   Vt swapped $count"
close $report
