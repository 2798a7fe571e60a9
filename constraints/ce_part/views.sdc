# ce_part, timing views for the top: every mode's arcs on core_clk
set part_clock core_clk
set clk_period 1017.25
create_clock -name $part_clock -period $clk_period [get_ports clk]

# The test and BIST controls are left free, as in the flow's SDC, so that the
# views hold the functional, BIST and scan arcs together.

# No driving cell on the inputs. write_timing_model would count the clock
# port's driver into every arc (about 25 ps), which the top already times
# with its own tree, and the top's hold checks on the views would come out
# that much too good. It sets port delays, loads and derates aside itself.
