# Slack of one mode on a database with its clock tree, at each corner of the flow
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

# parasitics: one SPEF a corner from global route, else placement estimates
if { [env_var_exists_and_non_empty TIMING_SPEF_DIR] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TIMING_SPEF_DIR)/$corner.spef
  }
} else {
  estimate_parasitics -placement
}

set mode $::env(TIMING_MODE)
set report_dir $::env(TIMING_REPORTS)
file mkdir $report_dir

# summary rows: mode, corner, setup WNS and TNS, hold WNS and TNS, in ps
set summary [open $report_dir/$mode.csv w]
foreach corner $::env(CORNERS) {
  set setup [format %.1f [sta::worst_slack -max -corner $corner]]
  set tns [format %.1f [sta::total_negative_slack -max -corner $corner]]
  set hold [format %.1f [sta::worst_slack -min -corner $corner]]
  set hold_tns [format %.1f [sta::total_negative_slack -min -corner $corner]]
  puts $summary "$mode,$corner,$setup,$tns,$hold,$hold_tns"
  puts "tree timing: $mode $corner setup $setup tns $tns hold $hold hold tns $hold_tns"
}
close $summary

# worst paths
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
report_checks -path_delay max -corner $slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/$mode.setup.rpt
report_checks -path_delay min -corner $fast -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $report_dir/$mode.hold.rpt
