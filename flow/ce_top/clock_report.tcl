# core_clk insertion and skew on a database with its tree, per partition pin and for the top's flops
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CE_TOP_DB)
set ::clock_tree_built 1
read_sdc constraints/ce_top/func.sdc
# signal wires as the flow times them (flow/ce_top/parasitics.tcl)
source $::env(LAYER_PARASITICS_FILE)

set reports $::env(CE_TOP_REPORTS)
file mkdir $reports
set insertion $::env(CE_TOP_PART_INSERTION)
set spread $::env(CE_TOP_PART_SPREAD)
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == ce_part"] -filter "name == clk"]
if {[llength $partition_pins] != 8} {
  error "clock report: expected eight partition clock pins, found [llength $partition_pins]"
}
file delete $reports/clocks_path.txt

# arrival of the rising edge at a pin, in ps
proc arrival {pin corner side} {
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set key [list core_clk $corner rise]
  if {![dict exists $times $key]} { return "" }
  return [sta::time_sta_ui [dict get $times $key]]
}

proc must_arrive {pin corner side} {
  set time [arrival $pin $corner $side]
  if {$time eq ""} { error "clock report: no core_clk arrival at [get_full_name $pin] ($corner $side)" }
  return $time
}

# the top's core_clk flops, without the partitions; with early set, only the
# test clock controller's registers that htree.tcl clocks ahead of the H-tree
# taps (net htree_capture), which the others leave out and which are
# reported on a line of their own
proc top_flops {{early 0}} {
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[$pin instance] cell]
    if {[$master name] in [::clock_arrival::macros]} { continue }
    if {[arrival $pin slow max] eq ""} { continue }
    set on_early [expr {[[[sta::sta_to_db_pin $pin] getNet] getName] eq "htree_capture"}]
    if {$on_early != $early} { continue }
    lappend found $pin
  }
  if {$early} { return $found }
  if {![llength $found]} { error "clock report: no top flop on core_clk" }
  return $found
}

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

# worst slew over the clock pins of the registers and partitions, in ps, at
# whichever corner is worse: those that core_clk reaches, and all of them
proc clock_pin_slew {} {
  set worst {core_clk {0.0 ""} all {0.0 ""}}
  foreach pin [concat [sta::all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name == ce_part"] -filter "name == clk"]] {
    set slew [get_property $pin slew_max]
    foreach group [expr {[arrival $pin slow max] ne "" ? {core_clk all} : {all}}] {
      if {$slew > [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slew [get_full_name $pin]]
      }
    }
  }
  return $worst
}

# On a database with its tree, two estimates: clock wires as M6 across and M7
# up and down, which the flow balances to, and every clock wire as M5, the
# bound for the local trees. Neither divides the resistance of the
# structure's nets by their rule's width, which the estimate does not do, so
# their 0.16 um wires count at single width. On a globally routed database
# (CE_TOP_PARASITICS = global_routing) the nets take the global route's
# parasitics, and the structure's nets, which the router skips, their
# extraction by OpenRCX from the laid wires (tree.spef).
set estimates {
  "clock wires as M6 and M7" {-h_resistance 1.18619E-02 -h_capacitance 1.76146E-01
    -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01}
  "clock wires as M5" {-layer M5}
}
# The global route's parasitics are read from the SPEF files that the route
# stage wrote in its own session (CE_TOP_GROUTE_SPEF), since a database read
# again gives estimate_parasitics no routes (EST-0005) once some nets carry
# wires and no guides.
# The extraction runs in a session of its own: in this one, no SPEF read
# after it was annotated.
if {[info exists ::env(CE_TOP_PARASITICS)] && $::env(CE_TOP_PARASITICS) eq "global_routing"} {
  set script [open $reports/extract_tree.tcl w]
  puts $script "read_db $::env(CE_TOP_DB)"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $reports/tree.spef"
  close $script
  file delete $reports/tree.spef
  exec openroad -exit -no_init -threads 1 $reports/extract_tree.tcl > $reports/extract_tree.log 2>@1
  # A second read_spef for a corner replaces the first, so the structure's
  # nets are appended to the route's file of each corner, in its names and
  # units (ff and kohm; OpenRCX writes pf and ohm and a name map).
  set handle [open $reports/tree.spef]
  set tree [read $handle]
  close $handle
  set start [string first "*D_NET" $tree]
  set body [string range $tree $start end]
  set names [dict create]
  foreach {- key name} [regexp -all -inline -line {^(\*[0-9]+) (\S+)$} [string range $tree 0 $start]] {
    dict set names $key $name
  }
  set map {}
  foreach key [lsort -unique [regexp -all -inline {\*[0-9]+} $body]] {
    lappend map [list $key [dict get $names $key]]
  }
  set map [concat {*}[lsort -decreasing -command {apply {{a b} {
    expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}}}} $map]]
  set nets {}
  set section ""
  foreach line [split [string map $map $body] \n] {
    set line [string trimright $line]
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} {
      set line "*D_NET $net [expr {$total * 1000.0}]"
    } elseif {[regexp {^\*(CAP|RES|CONN|END)} $line -> section]} {
    } elseif {$section in {CAP RES} && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
      set line $head[expr {$section eq "CAP" ? $value * 1000.0 : $value / 1000.0}]
    }
    lappend nets $line
  }
  foreach corner {slow fast} {
    file copy -force $::env(CE_TOP_GROUTE_SPEF)/$corner.spef $reports/$corner.spef
    set handle [open $reports/$corner.spef a]
    puts $handle "\n[join $nets \n]"
    close $handle
    read_spef -corner $corner $reports/$corner.spef
  }
  report_parasitic_annotation
  set estimates {"global route, structure extracted" {}}
}
set out [open $reports/clocks.txt w]
foreach {label rc} $estimates {
  if {[llength $rc]} {
    set_wire_rc -clock {*}$rc
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max

  puts $out "# $label"
  puts $out "pin slow_late_ps slow_early_ps fast_late_ps fast_early_ps"
  set pin_times [dict create]
  foreach pin $partition_pins {
    set row {}
    foreach {corner side} {slow max slow min fast max fast min} {
      set time [must_arrive $pin $corner $side]
      dict lappend pin_times "$corner $side" $time
      lappend row [format %.1f $time]
    }
    puts $out "[get_full_name $pin] [join $row]"
  }

  set flops [top_flops]
  set flop_times [dict create]
  foreach pin $flops {
    foreach {corner side} {slow max slow min fast max fast min} {
      dict lappend flop_times "$corner $side" [must_arrive $pin $corner $side]
    }
  }
  foreach {corner side name} {slow max "slow late" slow min "slow early" fast max "fast late" fast min "fast early"} {
    lassign [summary [dict get $flop_times "$corner $side"]] least mean most
    set count [expr {$name eq "slow late" ? " ([llength $flops])" : ""}]
    puts $out [format "top flops%s %s: min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
      $count $name $least $mean $most [expr {$most - $least}]]
  }
  set early_flops [top_flops 1]
  if {[llength $early_flops]} {
    lassign [summary [lmap pin $early_flops {must_arrive $pin slow max}]] least mean most
    puts $out [format "test clock controller registers ahead of the taps (%d) slow late: %.1f to %.1f ps, left out below" \
      [llength $early_flops] $least $most]
  }
  foreach corner {slow fast} {
    set late [dict get $pin_times "$corner max"]
    set least [tcl::mathfunc::min {*}$late]
    set most [tcl::mathfunc::max {*}$late]
    puts $out [format "partition pins %s late: %.1f to %.1f ps, skew %.1f ps" $corner $least $most [expr {$most - $least}]]
  }

  # Partition flops lie between the pin plus the view's insertion, less the
  # partition's own spread, and the pin plus the insertion. Both are given
  # for the slow corner only, so the combined figures are read there. Skew is
  # taken on late arrivals alone; the spread from the earliest early to the
  # latest late arrival adds the derates.
  set pin_late [dict get $pin_times "slow max"]
  set late [dict get $flop_times "slow max"]
  set part_least [expr {[tcl::mathfunc::min {*}$pin_late] + $insertion - $spread}]
  set part_most [expr {[tcl::mathfunc::max {*}$pin_late] + $insertion}]
  puts $out [format "partition flops slow late: %.1f to %.1f ps (pin plus %d - %d to %d ps)" \
    $part_least $part_most $insertion $spread $insertion]
  set all_most [expr {max($part_most, [tcl::mathfunc::max {*}$late])}]
  set all_least [expr {min($part_least, [tcl::mathfunc::min {*}$late])}]
  set all_earliest [expr {min([tcl::mathfunc::min {*}[dict get $pin_times "slow min"]] + $insertion - $spread,
    [tcl::mathfunc::min {*}[dict get $flop_times "slow min"]])}]
  puts $out [format "all flops slow: insertion at most %.1f ps, skew %.1f ps, early to late %.1f ps" \
    $all_most [expr {$all_most - $all_least}] [expr {$all_most - $all_earliest}]]

  dict for {group worst} [clock_pin_slew] {
    puts $out [format "clock pin slew, %s: at most %.1f ps (%s)" [expr {$group eq "all" ? "every clock" : $group}] {*}$worst]
  }
  foreach corner {slow fast} {
    puts $out [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  puts $out ""
}

# clock path to the first partition pin
report_checks -path_delay max -corner slow -from [lindex $partition_pins 0] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $reports/clocks_path.txt
report_clock_skew -digits 1 >> $reports/clocks_path.txt
close $out
puts [exec cat $reports/clocks.txt]
