# Hold in shift, repaired on the tree's database
# The tree stage repairs func, where every scan input is held to a bound with
# no hold check and scan_mode holds the test clock controller still, so a hop
# between two taps of the top's tree keeps whatever skew the taps have. Here
# shift.sdc is read alone and only hold is repaired. In shift the flops' D
# inputs have no hold check, so repair sees the chains' own hops, the outputs
# that the tester strobes in shift and the test clock controller's paths.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_HOLD_INPUT)
set ::clock_tree_built 1
read_sdc constraints/ce_top/shift.sdc
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock {*}$::env(CE_TOP_CLOCK_WIRE_RC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 2000 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(SCAN_HOLD_OUTPUT)
