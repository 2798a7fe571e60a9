# Flat timing of ce_top and its eight partitions at one corner and mode (OpenSTA)
source /opt/signoff/sdc.tcl

# One corner a session, so that no clock latency mixes corners.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
define_corners $corner
foreach library $::env(FLAT_LIBS) {
  if { [string match *ce_part* [file tail $library]] } {
    continue
  }
  read_liberty $library
}

# The partitions' SRAMs have one typical view, as in the partition's flow.
foreach sram {fakeram_256x128 fakeram_256x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
}

# netlists and one SPEF per instance
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ce_top
read_spef $::env(FLAT_TOP_SPEF)
set partitions [get_cells -filter "ref_name == ce_part"]
if { [llength $partitions] != 8 } {
  error "flat timing: [llength $partitions] ce_part instances, 8 expected"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(FLAT_PART_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/ce_top/$mode.sdc
set_propagated_clock [all_clocks]

set reports $::env(FLAT_REPORTS)
file mkdir $reports
set stem $reports/${mode}_$corner

# slack
set setup [format %.1f [sta::worst_slack -max]]
set setup_tns [format %.1f [sta::total_negative_slack -max]]
set hold [format %.1f [sta::worst_slack -min]]
set hold_tns [format %.1f [sta::total_negative_slack -min]]
set summary [open $stem.csv w]
puts $summary "$mode,$corner,$setup,$setup_tns,$hold,$hold_tns"
close $summary
puts "flat timing: $mode $corner setup $setup tns $setup_tns hold $hold hold tns $hold_tns"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $stem.hold.rpt
check_setup -verbose > $stem.check_setup.rpt

# core_clk insertion and skew over every flop, partitions and top alike
# Late arrivals give the insertion and the skew; the earliest early arrival
# is reported beside them, since it adds the derates. The test clock
# controller's registers on htree_capture are clocked ahead of the H-tree taps
# on purpose (flow/ce_top/htree.tcl), so they get a line of their own.
if { $mode != "func" } {
  exit
}
sta::worst_slack_cmd max
set late {}
set early {}
set ahead {}
set count 0
set worst_pin ""
set worst_arrival 0.0
foreach pin [sta::all_registers -clock_pins] {
  if { [[[$pin instance] cell] name] in {fakeram_256x64 fakeram_256x128} } {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if { $edge eq "" } {
    continue
  }
  set key [list core_clk $corner rise]
  set late_times [::clock_arrival::edges $vertex $edge max]
  set early_times [::clock_arrival::edges $vertex $edge min]
  if { ![dict exists $late_times $key] } {
    continue
  }
  set arrival [sta::time_sta_ui [dict get $late_times $key]]
  set net [$pin net]
  if { $net ne "NULL" && [get_full_name $net] eq "htree_capture" } {
    lappend ahead $arrival
    continue
  }
  # a running maximum: the list's own maximum on every pin took the run
  # quadratic in the flop count (132,000 flops)
  if { $worst_pin eq "" || $arrival > $worst_arrival } {
    set worst_pin [get_full_name $pin]
    set worst_arrival $arrival
  }
  lappend late $arrival
  lappend early [sta::time_sta_ui [dict get $early_times $key]]
  incr count
}
if { $count == 0 } {
  error "flat timing: no flop sees core_clk"
}
set latest [tcl::mathfunc::max {*}$late]
set earliest_late [tcl::mathfunc::min {*}$late]
set earliest [tcl::mathfunc::min {*}$early]
set clocks [open $reports/clock_$corner.txt w]
puts $clocks [format "flops %d" $count]
puts $clocks [format "insertion_ps %.1f" $latest]
puts $clocks [format "skew_ps %.1f" [expr {$latest - $earliest_late}]]
puts $clocks [format "early_to_late_ps %.1f" [expr {$latest - $earliest}]]
puts $clocks "latest_flop $worst_pin"
if { [llength $ahead] } {
  puts $clocks [format "ahead_of_taps %d flops, %.1f to %.1f ps" [llength $ahead] \
    [tcl::mathfunc::min {*}$ahead] [tcl::mathfunc::max {*}$ahead]]
}
close $clocks
puts [exec cat $reports/clock_$corner.txt]
report_checks -path_delay max -to $worst_pin -format full_clock_expanded -digits 1 \
  > $reports/clock_${corner}_latest.rpt
