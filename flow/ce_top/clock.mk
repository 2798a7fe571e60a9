# ORFS settings of the top's clock tree stage

# trunk and H-tree
# SLVT BUFx16f repeaters at most 240 um apart on M6 and M7 at twice the width
# and twice the spacing (htree_wide). On the placed top the estimate
# (make top-htree) reads 369 ps to the partition pins with stages of 360 um
# and 355 ps with 240 um; at 180 um a strip tap's repeater falls over a
# partition with no row within 60 um. The shift phases keep repeaters every
# 120 um.
export CE_TOP_HTREE_BUFFER      = BUFx16f_ASAP7_75t_SL
export CE_TOP_HTREE_PITCH_UM    = 240
export CE_TOP_HTREE_REPEAT_UM   = 120
# M6 and M7 take 0.032, 0.16, 0.288 um ... (LEF58_WIDTHTABLE), and a wire
# wider than the minimum keeps 0.072 um from its neighbours, so the wide rule
# is the next legal width.
export CE_TOP_HTREE_WIRE_UM     = 0.16
export CE_TOP_HTREE_SPACE_UM    = 0.072
# Nets of the structure shorter than this (pin half-perimeter) are left to
# the router (htree_wired_nets).
export CE_TOP_HTREE_LAY_MIN_UM  = 20

# delay buffers that even out the top's taps (about 22 ps each at SS)
export CLOCK_BALANCE_BUFFER     = BUFx4_ASAP7_75t_SL
export CLOCK_BALANCE_STEP       = 22

# clock wires in the tree stage and the scan check after it
# Single-width M6 across and M7 up and down, as make top-clocks reads them.
# The estimate does not divide a net's resistance by its rule's width (the
# trunk's arrivals are the same with htree_wide taken off), so the
# structure's 0.16 um wires count at five times their resistance until
# global route extracts them. The 2.5 times larger figure that the tree
# stage took before put the partition pins at 839 ps at SS instead of
# 488 ps on f7's tree.
export CE_TOP_CLOCK_WIRE_RC = -h_resistance 1.18619E-02 -h_capacitance 1.76146E-01 \
  -v_resistance 1.25311E-02 -v_capacitance 1.47030E-01
