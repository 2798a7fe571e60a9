# Insertion delay of the planned trunk and H-tree on a placed database
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
read_db $::env(CE_TOP_DB)
read_sdc constraints/ce_top/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/ce_top/htree.tcl
detailed_placement

set reports $::env(CE_TOP_REPORTS)
file mkdir $reports

# wires of the structure, as the tree stage lays them
set nets [htree_wired_nets $::htree_cts_nets]
puts "H-tree: [htree_fix_cells $nets] cells fixed at the wire ends"
detailed_placement
set laid [htree_lay_wires $nets]
set faults [htree_check_wires]
set out [open $reports/htree_wires.txt w]
puts $out "H-tree: [llength $laid] nets laid, [llength $faults] spacing faults"
foreach fault $faults { puts $out $fault }
close $out
puts "H-tree: [llength $laid] nets laid, [llength $faults] spacing faults"

# Clock wires as M6 across and M7 up and down, at single width: the estimate
# leaves the trunk's rule out.
set_wire_rc -clock -h_resistance 1.18619E-02 -h_capacitance 1.76146E-01 -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max
set out [open $reports/htree.txt w]
puts $out "pin latency_ps"
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ce_part"] -filter "name == clk"] {
  set time [sta::time_sta_ui [dict get [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {core_clk slow rise}]]
  puts $out "[get_full_name $pin] [format %.1f $time]"
}
close $out
set first [lindex [get_pins -of_objects [get_cells -filter "ref_name == ce_part"] -filter "name == clk"] 0]
report_checks -path_delay max -through $first -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/htree_path.txt
# The selectors' pin slew also carries their idle shift and capture inputs,
# so the clock's own slew is read from the A1 arc.
foreach selector [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $first] -filter "direction == output"]] {
  report_dcalc -from [get_pins [get_full_name $selector]/A1] -to [get_pins [get_full_name $selector]/Y] -digits 1 >> $reports/htree_path.txt
}
puts [exec cat $reports/htree.txt]
write_db $reports/htree.odb
