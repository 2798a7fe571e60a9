# Before the detailed route (PRE_DETAIL_ROUTE_TCL of the flow's
# detail_route.tcl): the H-tree's nets are laid as FIXED wires before the
# global route, which skips them, so they have no guides, and OpenROAD 26Q2
# loads a database's guides only when every net of two or more terms has
# some; grt::have_routes is then false and the flow's step stops ("Global
# routing failed"). The global route's own guide file
# (flow/common/groute.tcl, write_guides), which holds the guides that the
# database holds, is read in their place.
read_guides $::env(TOP_ROUTE_GUIDES)
if { ![grt::have_routes] } {
  error "pre_droute: no routes after reading $::env(TOP_ROUTE_GUIDES)"
}
puts "pre_droute: guides read from $::env(TOP_ROUTE_GUIDES)"
