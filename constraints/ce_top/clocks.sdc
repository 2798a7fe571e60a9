# ce_top clocks, in ps, after the mode's ce_top_mode and case analysis

# core_clk
# It also runs in shift: the reset synchronizer and the core side of the test
# clock controller stay on it, and its capture gates are shut there.
create_clock -name core_clk -period 1017.25 [get_ports core_clk]

# fabric_clk
# In shift the tester locks it to test_clk, with a fabric_clk rise 1.75 ns
# after every test_clk rise (doc/interface.rst, Scan). In the other modes the
# two are asynchronous and the offset moves nothing.
create_clock -name fabric_clk -period 2500 -waveform {1750 3000} [get_ports fabric_clk]

# test_clk
create_clock -name test_clk -period 10000 [get_ports test_clk]

# shift clocks
# The Johnson counter divides fabric_clk by four. Its synchronizer takes the
# test_clk rise on the fabric_clk edge 1.75 ns later, the edge detector and the
# counter add two more edges, and shift_clk k rises as the counter leaves
# state k. So shift_clk0 rises on the fourth fabric_clk edge, 9.25 ns after
# test_clk (the seventh edge of the waveform), and the other phases follow
# 2.5 ns apart. They are defined on the named cells after the counter flops,
# because the tree builder crashes on a generated clock at a divider's own
# output.
set shift_edges {{7 11 15} {9 13 17} {11 15 19} {13 17 21}}
foreach phase {0 1 2 3} {
  create_generated_clock -name shift_clk$phase -source [get_ports fabric_clk] \
    -master_clock fabric_clk -edges [lindex $shift_edges $phase] \
    [get_pins u_clock_control.u_shift_clock$phase.u_cell/Y]
}

# shift gate enables
# shift_enable_q[k] changes only on the fabric_clk edge where shift_clk k
# falls (rtl/top/ce_clock_control.sv), so its gate sees a change 5 ns after
# one rise and 5 ns before the next. The timer pairs the enable with the
# nearest fabric_clk edges instead, a 2.5 ns setup and a hold check on the
# edge where the phase rises, which no change ever meets. The setup is moved
# back one fabric_clk cycle and the hold to the rise before the change. The
# bench tb/shift_enable_tb.sv (tb/shift_enable_check.py) fails if an enable
# changes on any other edge.
foreach phase {0 1 2 3} {
  set enable [get_pins u_clock_control.u_shift_gate$phase.u_icg/ENA]
  set_multicycle_path 2 -setup -start -from [get_clocks fabric_clk] -to $enable
  set_multicycle_path 3 -hold -start -from [get_clocks fabric_clk] -to $enable
}

# clocks that a mode keeps off the selectors
# The timer's check for registers with several clocks ignores case analysis,
# so the clock that a mode does not use is stopped at its gate instead.
if {$ce_top_mode ne "shift"} {
  # The counter stands still outside shift. Its phases are declared so that
  # the shift gates' enables are timed, and end at the gates.
  set_sense -type clock -stop_propagation -clocks [get_clocks shift_clk*] \
    [get_pins u_clock_control.u_shift_gate*.u_icg/GCLK]
} else {
  # core_clk keeps the reset synchronizer and the capture side of the test
  # clock controller running through shift, but no capture pulse leaves its
  # gates while the phases run.
  set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] \
    [get_pins {u_clock_control.u_capture_gate*.u_icg/GCLK}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
