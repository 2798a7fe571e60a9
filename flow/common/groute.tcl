# Global route of a database with its clock tree, and the parasitics it gives
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GROUTE_INPUT)

set ::clock_tree_built 1
read_sdc $::env(GROUTE_SDC)
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

# layers and capacity
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}

set reports $::env(GROUTE_REPORTS)
file mkdir $reports
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -verbose
write_guides $reports/route.guide
write_db $::env(GROUTE_OUTPUT)

# one SPEF a corner, named after it; estimate_parasitics appends the corner
# to the name it is given. The layers have one set of resistance and
# capacitance for every corner, so the typical corner takes the slow one's.
estimate_parasitics -global_routing -spef_file $reports/groute.spef
foreach corner $::env(CORNERS) {
  file rename -force $reports/groute_$corner.spef $reports/$corner.spef
}
file copy -force $reports/[lindex $::env(CORNERS) 0].spef $reports/typ.spef
