# Failing setup endpoints of one mode at the slow corner, one line each with
# the startpoint, for grouping by unit
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
# wires only once cells are placed
if {$::env(TRIAGE_WIRES)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set slow [lindex $::env(CORNERS) 0]
set out [open $::env(TRIAGE_FILE) w]
set paths [find_timing_paths -path_delay max -corner $slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $::env(TRIAGE_SLACK)]
foreach path $paths {
  set slack [format %.1f [get_property $path slack]]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out "$slack $start $end"
}
close $out
puts "triage: [llength $paths] endpoints"
