# Clock tree figures of a block at one corner: insertion, skew and clock-pin slew
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# one corner a session, as sign-off times it
set corner $::env(CLOCK_CORNER)
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typ "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)" \
  fast $::env(FAST_LIB_FILES)]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}

read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
# Clock nets get wire parasitics only once the clocks are propagated.
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty CLOCK_SPEF] } {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# latency of each register's clock pin: late, early and their mean, in ps
set blocks [::clock_arrival::macros]
set flops {}
set macros {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set late {}
  set early {}
  dict for {key time} [::clock_arrival::edges $vertex rise max] { lappend late [sta::time_sta_ui $time] }
  dict for {key time} [::clock_arrival::edges $vertex rise min] { lappend early [sta::time_sta_ui $time] }
  if { ![llength $late] } {
    continue
  }
  set late [tcl::mathfunc::max {*}$late]
  set early [tcl::mathfunc::min {*}$early]
  set entry [list [sta::get_full_name $pin] $late $early [expr {($late + $early) / 2}] \
    [get_property $pin slew_max]]
  if { [get_property [$pin instance] ref_name] in $blocks } {
    lappend macros $entry
  } else {
    lappend flops $entry
  }
}
if { ![llength $flops] } {
  error "clock report: no register has a propagated clock"
}

proc column { entries index } {
  return [lmap entry $entries { lindex $entry $index }]
}

set means [column $flops 3]
set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
set insertion [tcl::mathfunc::max {*}[column $flops 1]]
set skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
set slew [tcl::mathfunc::max {*}[column $flops 4]]

set out [open $::env(CLOCK_REPORT) w]
puts $out "corner,item,latest_ps,earliest_ps,mean_ps,skew_ps,slew_ps"
puts $out [format "%s,flops %d,%.1f,%.1f,%.1f,%.1f,%.1f" $corner [llength $flops] $insertion \
  [tcl::mathfunc::min {*}[column $flops 2]] $mean $skew $slew]
foreach entry [lsort -index 0 $macros] {
  lassign $entry name late early middle pin_slew
  puts $out [format "%s,%s,%.1f,%.1f,%.1f,%.1f,%.1f" $corner $name $late $early $middle \
    [expr {$middle - $mean}] $pin_slew]
}
close $out
puts "clock report: $corner insertion [format %.1f $insertion] ps, skew [format %.1f $skew] ps,\
  mean [format %.1f $mean] ps, clock pin slew [format %.1f $slew] ps over [llength $flops] flops"
