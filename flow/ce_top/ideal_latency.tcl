# Ideal clocks at the tree's latency
# The partition's views count their arcs from its own flops, which sit
# CE_TOP_PART_INSERTION ps behind the pin at SS, and the tree will balance the
# top's flops and port registers to the middle of the partitions' spread.
# Until it is built, every clock gets that latency, and the partitions' pins
# none, so that paths between the top, the partitions and the ports are timed
# as the tree will leave them.
set ideal_latency [expr {$::env(CE_TOP_PART_INSERTION) - $::env(CE_TOP_PART_SPREAD) / 2.0}]
set_clock_latency $ideal_latency [all_clocks]
set_clock_latency 0 [get_pins u_part*/clk]
puts "ideal latency: every clock at [format %.1f $ideal_latency] ps, [llength [get_pins u_part*/clk]] partition pins at 0"
