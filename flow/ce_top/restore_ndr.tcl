# Trunk and H-tree rule back on every htree net before detailed routing
# The global router drops a net's rule when congestion is left after its
# rounds (GRT-0273) and writes the net back without it, which would leave
# the tree at single width.
read_db $::env(NDR_ODB)
set block [ord::get_db_block]
set rule [$block findNonDefaultRule htree_wide]
if { $rule eq "NULL" } {
  error "restore_ndr: no rule htree_wide in $::env(NDR_ODB)"
}

set kept 0
set restored {}
foreach net [$block getNets] {
  if { ![string match htree_net* [$net getName]] } {
    continue
  }
  if { [$net getNonDefaultRule] eq "NULL" } {
    $net setNonDefaultRule $rule
    lappend restored [$net getName]
  } else {
    incr kept
  }
}
if { $kept + [llength $restored] == 0 } {
  error "restore_ndr: no htree net in $::env(NDR_ODB)"
}
puts "restore_ndr: htree_wide kept on $kept nets, put back on [llength $restored]: [join $restored]"
write_db $::env(NDR_ODB)
