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
# GROUTE_ALLOW_CONGESTION = 1 lets the route end with overflow after
# GROUTE_ITERATIONS rounds (the top: its router holds back part of M7 over
# the partitions, which detailed routing has, runs/ce_top/groute_structure.rst);
# the overflow is then in the log and the congestion report.
set groute_iterations [expr {[env_var_exists_and_non_empty GROUTE_ITERATIONS] ? $::env(GROUTE_ITERATIONS) : 30}]
set groute_allow {}
if { [env_var_exists_and_non_empty GROUTE_ALLOW_CONGESTION] && $::env(GROUTE_ALLOW_CONGESTION) } {
  set groute_allow -allow_congestion
}
global_route -congestion_iterations $groute_iterations -congestion_report_file $reports/congestion.rpt \
  -verbose {*}$groute_allow

# GROUTE_SKIP_REPAIR = 1 leaves the repairs below to the routed database (the
# top: repair_design on its global-route parasitics had done 23,000 of its
# 44,000 nets after 25 minutes).
set groute_repair [expr {![env_var_exists_and_non_empty GROUTE_SKIP_REPAIR] || !$::env(GROUTE_SKIP_REPAIR)}]
# GROUTE_SKIP_REPAIR_DESIGN = 1 keeps the timing repairs and leaves out
# repair_design alone (the top, for the time above).
set groute_repair_design [expr {$groute_repair && (![env_var_exists_and_non_empty GROUTE_SKIP_REPAIR_DESIGN] ||
  !$::env(GROUTE_SKIP_REPAIR_DESIGN))}]

# repair on global-route parasitics
# Placement left weak drivers on some long nets (a RAM read register 110 um
# from its loads read 742 ps on one inverter), which only the routed lengths
# show. Slew and load first, then a bounded setup repair, then hold; each is
# legalized and its nets routed again.
if { $groute_repair } {
  set_dont_use $::env(DONT_USE_CELLS)
}
# GROUTE_SETUP_MARGIN, GROUTE_HOLD_MARGIN (ps) and GROUTE_SLEW_MARGIN (percent
# of each limit) set this stage's own margins, where the detailed route is
# known to read worse than the global route's estimate; without them the
# flow's SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN and no slew margin hold.
proc groute_margin { name default } {
  if { [env_var_exists_and_non_empty $name] } {
    return $::env($name)
  }
  return $default
}
set groute_setup_margin [groute_margin GROUTE_SETUP_MARGIN $::env(SETUP_SLACK_MARGIN)]
set groute_hold_margin [groute_margin GROUTE_HOLD_MARGIN $::env(HOLD_SLACK_MARGIN)]
set groute_slew_margin [groute_margin GROUTE_SLEW_MARGIN 0]
puts "groute margins: setup $groute_setup_margin ps, hold $groute_hold_margin ps, slew $groute_slew_margin %"
if { $groute_repair_design } {
  estimate_parasitics -global_routing
  repair_design -verbose -slew_margin $groute_slew_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
}
if { $groute_repair } {

  # The cap bounds the run: the flow's own repair on the first RTL ran far
  # past its iterations without progress.
  estimate_parasitics -global_routing
  repair_timing -setup -verbose -repair_tns $::env(TNS_END_PERCENT) \
    -setup_margin $groute_setup_margin -max_iterations 400
  repair_timing -hold -verbose -hold_margin $groute_hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
  check_placement -verbose
}

write_guides $reports/route.guide
# Detailed routing takes its layer range from the database, so the level's own
# range goes back in before it is written: FASTROUTE_TCL may widen it for the
# global router alone (the top's M8, flow/ce_top/fastroute.tcl), and with M8
# left in range the top's detailed route put signal wires on M8 beside its
# power mesh (runs/ce_top/groute_structure.rst).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
write_db $::env(GROUTE_OUTPUT)

# one SPEF a corner, named after it; estimate_parasitics appends the corner
# to the name it is given. The layers have one set of resistance and
# capacitance for every corner, so the typical corner takes the slow one's.
estimate_parasitics -global_routing -spef_file $reports/groute.spef
foreach corner $::env(CORNERS) {
  file rename -force $reports/groute_$corner.spef $reports/$corner.spef
}
file copy -force $reports/[lindex $::env(CORNERS) 0].spef $reports/typ.spef
