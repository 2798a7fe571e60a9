# ce_top clock-domain crossings and asynchronous inputs, in ps

# core_clk, fabric_clk and test_clk are asynchronous (in shift fabric_clk is
# locked to test_clk). Each crossing is bounded with -ignore_clock_latency, so
# that the bound holds whatever the trees, and its hold check is dropped
# because the receiving synchronizer or held bus takes the value cycles later.

# configuration request, fabric to core
# A two-flop synchronizer; one core_clk period keeps the toggle within a cycle.
set request_from [get_cells u_ahb_slave.request*]
set request_to [get_pins u_register_file.u_request_sync.stage1_q*/D]
set_max_delay 1017.25 -ignore_clock_latency -from $request_from -to $request_to
set_false_path -hold -from $request_from -to $request_to

# configuration command, fabric to core
# Held from before the request until the acknowledge and read only after the
# request has passed the synchronizer, two core_clk cycles later.
set command_from [get_cells {u_ahb_slave.command_write* u_ahb_slave.command_addr* u_ahb_slave.command_wdata*}]
set_max_delay 2034.5 -ignore_clock_latency -from $command_from -to [get_clocks core_clk]
set_false_path -hold -from $command_from -to [get_clocks core_clk]

# acknowledge, busy and ready, core to fabric
# Synchronized by two fabric_clk flops; bounded to the faster clock's period.
set bridge_from [get_cells {u_register_file.acknowledge* u_register_file.busy* u_register_file.ready*}]
set bridge_to [get_pins u_ahb_slave.u_bridge_sync.stage1_q*/D]
set_max_delay 1017.25 -ignore_clock_latency -from $bridge_from -to $bridge_to
set_false_path -hold -from $bridge_from -to $bridge_to

# response, core to fabric
# Held from before the acknowledge until the next request, and taken once the
# acknowledge has passed two fabric_clk flops.
set response_from [get_cells {u_register_file.response_rdata* u_register_file.response_error*}]
set_max_delay 2500 -ignore_clock_latency -from $response_from -to [get_clocks fabric_clk]
set_false_path -hold -from $response_from -to [get_clocks fabric_clk]

# slot done interrupt, core to fabric
# A level into a two-flop synchronizer.
set irq_from [get_cells u_register_file.slot_done*]
set irq_to [get_pins u_ahb_slave.u_irq_sync.stage1_q*/D]
set_max_delay 1017.25 -ignore_clock_latency -from $irq_from -to $irq_to
set_false_path -hold -from $irq_from -to $irq_to

# BIST start, test to core
# TEST_CTRL.BIST_START into a two-flop synchronizer.
set start_from [get_cells u_tap.bist_start*]
set start_to [get_pins u_bist_control.u_start_sync.stage1_q*/D]
set_max_delay 1017.25 -ignore_clock_latency -from $start_from -to $start_to
set_false_path -hold -from $start_from -to $start_to

# BIST status, core to test
# Each bit has its own two-flop synchronizer. The controller registers the
# fail flags two core_clk cycles before it raises DONE, and both then hold
# until BIST_START is cleared. With each bit held to one core_clk period, the
# flags settle at least a period before DONE can arrive, less the skew between
# the controller's flops, so a Capture-DR that sees DONE sees the final flags.
# The bound must stay below two periods less that skew.
set status_from [get_cells {u_bist_control.done* u_bist_control.fail*}]
set status_to [get_pins u_tap.u_status_sync.stage1_q*/D]
set_max_delay 1017.25 -ignore_clock_latency -from $status_from -to $status_to
set_false_path -hold -from $status_from -to $status_to

# test clock controller, core to fabric
# The capture handshake's done level into a two-flop synchronizer.
set done_from [get_cells u_clock_control.capture_done_q*]
set done_to [get_pins u_clock_control.u_test_control_sync.stage1_q*/D]
set_max_delay 1017.25 -ignore_clock_latency -from $done_from -to $done_to
set_false_path -hold -from $done_from -to $done_to

# test clock controller, fabric to core
# The capture request level into a two-flop synchronizer.
set capture_from [get_cells u_clock_control.capture_request_q*]
set capture_to [get_pins u_clock_control.u_capture_request_sync.stage1_q*/D]
set_max_delay 1017.25 -ignore_clock_latency -from $capture_from -to $capture_to
set_false_path -hold -from $capture_from -to $capture_to

# test_clk sampled by the shift counter
# test_clk is data into a two-flop synchronizer on fabric_clk, and the shift
# clocks keep the phase of the fabric_clk edge that first sees it high. In
# shift that must be the edge 1.75 ns after the test_clk rise, so the path is
# held to half a fabric_clk period.
set sample_to [get_pins u_clock_control.u_test_clock_sync.stage1_q*/D]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks test_clk] -to $sample_to
set_false_path -hold -from [get_clocks test_clk] -to $sample_to

# core reset
# rst_n is asserted asynchronously into the reset synchronizer and released on
# core_clk; the release must settle within a core_clk period.
set reset_to [get_pins u_clock_control.u_core_reset_sync.*/* -filter "direction == input"]
set_max_delay 1017.25 -ignore_clock_latency -from [get_ports rst_n] -to $reset_to
set_false_path -hold -from [get_ports rst_n] -to $reset_to

# core reset under the shift clocks
# The tester holds rst_n released through a scan session, so the synchronized
# reset is static while the flops shift on the phases. It is held to one shift
# period.
set core_reset_from [get_cells u_clock_control.u_core_reset_sync.sync_rst_n*]
set_max_delay 10000 -ignore_clock_latency -from $core_reset_from -to [get_clocks {test_clk shift_clk*}]
set_false_path -hold -from $core_reset_from -to [get_clocks {test_clk shift_clk*}]

# internal scan enable, fabric_clk to every scan flop and partition
# It changes only while the column clocks are stopped, and the test clock
# controller waits eight fabric_clk cycles before any clock runs again, so
# its fanout tree is held to two of them. The bound ends at the SE and scan_en
# pins, so that the register's own next-state path stays a fabric_clk path.
set scan_enable_from [get_cells u_clock_control.scan_enable*]
set scan_enable_to [concat \
  [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"] \
  [get_pins u_part*/scan_en]]
set_max_delay 5000 -ignore_clock_latency -from $scan_enable_from -to $scan_enable_to
set_false_path -hold -from $scan_enable_from -to $scan_enable_to

# scan paths outside shift
# Every scan flop's SI and every partition's scan_in is held to one test_clk
# period outside shift, with no hold check. With scan_mode low the gate on
# scan_enable_q holds every scan enable low, and in capture the test clock
# controller clears scan_enable_q eight fabric_clk cycles before it asks for
# the pulses. ASAP7 scan flops and the partition's view keep an SI check that
# does not depend on SE, so case analysis alone leaves these paths at
# core_clk. A bound rather than a cut keeps the hops between clocks, through
# the lockup latches and from scan_in, bounded. Before the chains are
# stitched there is no scan flop and the partitions' scan inputs are tied, so
# nothing is bounded then.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*"]
if {$ce_top_mode ne "shift" && [llength $scan_flops]} {
  set scan_inputs [concat \
    [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"] \
    [get_pins u_part*/scan_in*]]
  set_max_delay 10000 -ignore_clock_latency -to $scan_inputs
  set_false_path -hold -to $scan_inputs
}
