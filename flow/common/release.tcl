# A level's released layout (scripts/release.py): the facts of a database,
# and on restore its extracted SPEF and DEF.
#   RELEASE_DB       the database; its facts are printed (part-release,
#                    top-release, and on restore)
#   RELEASE_SPEF     if set, extract the database and write its SPEF here
#                    (part-restore, top-restore)
#   RELEASE_DEF_OUT  if set, write its DEF here, as the flow writes it for
#                    the GDS (part-restore)
# Routing obstructions are deleted, as the flow does before both; the
# database itself is not written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl

read_db $::env(RELEASE_DB)
set block [ord::get_db_block]

# Facts that a restored database must repeat: cells by master, every cell's
# place and orientation, the nets that have wires, and the die. The wires
# themselves are compared by their extracted capacitance (scripts/release.py).
package require sha256
set masters [dict create]
set places {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
  lappend places "[$inst getName] [$inst getLocation] [$inst getOrient]"
}
set census {}
foreach master [lsort [dict keys $masters]] {
  lappend census "$master [dict get $masters $master]"
}
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    incr routed
  }
}
set die [[$block getDieArea] xMax]x[[$block getDieArea] yMax]
puts "release facts: insts [llength [$block getInsts]] nets [llength [$block getNets]] routed $routed\
 die $die masters [::sha2::sha256 -hex [join $census \n]] places [::sha2::sha256 -hex [join [lsort $places] \n]]"

# As the flow does before its extraction and its DEF
deleteRoutingObstructions
if { [env_var_exists_and_non_empty RELEASE_DEF_OUT] } {
  write_def $::env(RELEASE_DEF_OUT)
}
if { [env_var_exists_and_non_empty RELEASE_SPEF] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RELEASE_SPEF)
  file delete $::env(DESIGN_NAME).totCap
}
