# A level's released layout (scripts/release.py): facts of a database, or the
# database and its extracted SPEF rebuilt from the released DEF.
#   RELEASE_DB   read this database and print its facts (part-release,
#                top-release), or
#   RELEASE_DEF  read the technology, the cells (the partition's abstract
#                among them at the top) and this DEF, print the facts and
#                write RELEASE_OUT.odb and .spef (part-restore, top-restore;
#                the netlist is the released one)
source $::env(SCRIPTS_DIR)/util.tcl

if { [env_var_exists_and_non_empty RELEASE_DB] } {
  read_db $::env(RELEASE_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(RELEASE_DEF)
}
set block [ord::get_db_block]

# Facts that a rebuilt database must repeat: cells by master, every cell's
# place and orientation (not its status, which DEF keeps coarser), the nets
# that have wires, and the die. The wires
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

if { [env_var_exists_and_non_empty RELEASE_DEF] } {
  set out $::env(RELEASE_OUT)
  write_db $out.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out.spef
  file delete $::env(DESIGN_NAME).totCap
}
