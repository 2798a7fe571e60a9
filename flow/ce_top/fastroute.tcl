# Global-route layers of the top (FASTROUTE_TCL of the top's global route)
#
# Top signals use M2 to M7, and M7 is the only one of them over a partition,
# whose abstract blocks M1 to M6. With M7 as the highest routing layer, the
# global router counts a layer that lies between a macro's obstructions below
# and the end of the routing range above as blocked over the macro, so it gave
# M7 no capacity over any partition: every estimate wire then overflowed
# there (a probe on the placed top of this landing read M7 at 9 of 9 tracks
# used over u_part0 with M7 as the highest layer, and 6 of 9 with M8 in the
# range). M8 therefore stays in the router's range with no capacity at all,
# so that M7 counts as free over the partitions while no guide uses M8, which
# carries power only. Detailed routing keeps MAX_ROUTING_LAYER = M7.
set_routing_layers -signal M2-M8
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
# M7 keeps its whole capacity: it carries the estimates across the south row
# and has no cell pins. At the platform's 0.25, the probe on the placed top
# had 5,069 units of M7 overflow in its first pass, and 2,088 at 0.
# M4 and M6 give up only a tenth: the spine channel, 11.9 um wide, holds
# nearly all the top's horizontal wiring on M2, M4 and M6 (the partitions
# block M1 to M6), its demand stood a few percent above its tracks in g6
# (mean 502 horizontal tracks, runs/ce_top/groute_capacity.rst), and the
# overflow spilled over the partitions next to it, where detailed routing
# shorted it to them. Its M4 and M6 wires run straight along the channel
# with few cell pins to reach, so they need little of the margin that the
# platform's 0.25 keeps for pin access; M2, M3 and M5, which reach the pins,
# keep it.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

# Every net loses its non-default rule for the global route: the trunk and
# H-tree their double width and spacing (htree_wide), the tree builder's root
# nets their double spacing. With overflow left after its rounds, the router
# takes the rule off a few nets (GRT-0273) and starts its rounds again. Run
# g7 kept htree_wide and went into a fourth set of rounds, three or four
# H-tree nets at a time, before it was stopped; with every rule off the
# router starts once. The rules go back as soon as global_route returns
# (::restore_after_global_route below), and the route stage puts htree_wide
# back once more before detailed routing (restore_ndr.tcl). Route d3 had
# every rule off for good: its tree was laid at single width, and the mean
# core_clk arrival at the port registers read 1,032 ps at SS.
set ::saved_ndr {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" } {
    lappend ::saved_ndr $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "fastroute: [expr {[llength $::saved_ndr] / 2}] nets lose their rule for the global route"

# The router holds back part of the layer above a block's obstructions.
# Over a partition that takes 57% of M7: a probe
# on tree c14's database read 5,954,233 units of M7 with the partitions as
# blocks, 10,329,583 with them as plain cells and 10,329,583 with them taken
# out, while the abstract blocks only M1 to M6 and M7 has no partition pin.
# So the partition is a plain cell while global_route runs, which still
# blocks M1 to M6 by its obstructions, and a block again as soon as it
# returns, before anything else reads or writes the database; the nets get
# their non-default rules back at the same point.
proc ::restore_after_global_route {args} {
  [[ord::get_db] findMaster ce_part] setType BLOCK
  foreach {net rule} $::saved_ndr {
    $net setNonDefaultRule $rule
  }
  puts "fastroute: ce_part is a block again; [expr {[llength $::saved_ndr] / 2}] non-default rules restored"
  trace remove execution global_route leave ::restore_after_global_route
}
[[ord::get_db] findMaster ce_part] setType CORE
trace add execution global_route leave ::restore_after_global_route
