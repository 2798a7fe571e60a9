# core_clk insertion and skew on a database with its tree, per partition pin and for the top's flops
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CE_TOP_DB)
set ::clock_tree_built 1
read_sdc constraints/ce_top/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $::env(CE_TOP_REPORTS)
file mkdir $reports
set insertion $::env(CE_TOP_PART_INSERTION)
set spread $::env(CE_TOP_PART_SPREAD)
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == ce_part"] -filter "name == clk"]
file delete $reports/clocks_path.txt

# arrival of the rising edge at a pin, in ps: late at the slow corner, early at the fast one
proc arrival {pin corner side} {
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set key [list core_clk $corner rise]
  if {![dict exists $times $key]} { return "" }
  return [sta::time_sta_ui [dict get $times $key]]
}

# the top's core_clk flops, without the partitions and SRAMs
proc top_flops {} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[$pin instance] cell]
    if {[$master name] in [::clock_arrival::macros]} { continue }
    if {[arrival $pin slow max] eq ""} { continue }
    lappend found $pin
  }
  return $found
}

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

# Each estimate is reported: every clock wire as M5, as the tree builder saw
# it, and the trunk's double-width M6 and M7 for every clock wire.
set out [open $reports/clocks.txt w]
foreach {label rc} {
  "clock wires as M5" {-layer M5}
  "clock wires as M6 and M7 at double width" {-resistance 6.1e-3 -capacitance 0.178}
} {
  set_wire_rc -clock {*}$rc
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  puts $out "# $label"
  puts $out "pin slow_late_ps slow_early_ps fast_early_ps"
  set pin_late {}
  set pin_early {}
  foreach pin $partition_pins {
    set late [arrival $pin slow max]
    set early [arrival $pin slow min]
    lappend pin_late $late
    lappend pin_early $early
    puts $out [format "%s %.1f %.1f %.1f" [get_full_name $pin] $late $early [arrival $pin fast min]]
  }

  set flops [top_flops]
  set late {}
  set early {}
  set fast {}
  foreach pin $flops {
    lappend late [arrival $pin slow max]
    lappend early [arrival $pin slow min]
    lappend fast [arrival $pin fast min]
  }
  lassign [summary $late] least mean most
  puts $out [format "top flops (%d) slow late: min %.1f mean %.1f max %.1f ps" [llength $flops] $least $mean $most]
  lassign [summary $early] least mean most
  puts $out [format "top flops slow early: min %.1f mean %.1f max %.1f ps" $least $mean $most]
  lassign [summary $fast] least mean most
  puts $out [format "top flops fast early: min %.1f mean %.1f max %.1f ps" $least $mean $most]

  # Partition flops lie between the pin plus the view's insertion, less the
  # partition's own spread, and the pin plus the insertion. Skew is taken on
  # late arrivals alone; the spread from the earliest early to the latest late
  # arrival adds the derates.
  set pin_least [tcl::mathfunc::min {*}$pin_late]
  set pin_most [tcl::mathfunc::max {*}$pin_late]
  puts $out [format "partition pins slow late: %.1f to %.1f ps, skew %.1f ps" $pin_least $pin_most \
    [expr {$pin_most - $pin_least}]]
  set part_least [expr {$pin_least + $insertion - $spread}]
  set part_most [expr {$pin_most + $insertion}]
  puts $out [format "partition flops slow late: %.1f to %.1f ps (pin plus %d - %d to %d ps)" \
    $part_least $part_most $insertion $spread $insertion]
  set all_most [expr {max($part_most, [tcl::mathfunc::max {*}$late])}]
  set all_least [expr {min($part_least, [tcl::mathfunc::min {*}$late])}]
  set all_earliest [expr {min([tcl::mathfunc::min {*}$pin_early] + $insertion - $spread, [tcl::mathfunc::min {*}$early])}]
  puts $out [format "all flops slow: insertion at most %.1f ps, skew %.1f ps, early to late %.1f ps" \
    $all_most [expr {$all_most - $all_least}] [expr {$all_most - $all_earliest}]]
  puts $out ""
}

# clock path to the first partition pin
report_checks -path_delay max -corner slow -from [lindex $partition_pins 0] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $reports/clocks_path.txt
report_clock_skew -digits 1 >> $reports/clocks_path.txt
close $out
puts [exec cat $reports/clocks.txt]
