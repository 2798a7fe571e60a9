# ORFS settings of the top's clock tree stage

# trunk and H-tree
# SLVT BUFx16f repeaters at most 360 um apart, on a wire four times as wide
# with twice the spacing. The trunk's stages are wire-bound (about 105 ps for
# 360 um at twice the width), so width gains more than shorter stages: on the
# placed top, the estimate (make top-htree) reads 371.6 ps to the partition
# pins at twice the width, 357.8 ps with stages of 240 um and 291.1 ps at four
# times the width. The rule is off during global routing (fastroute.tcl),
# which otherwise drops it from the widest nets (GRT-0228 at five times the
# width). The shift phases keep repeaters every 120 um.
export CE_TOP_HTREE_BUFFER      = BUFx16f_ASAP7_75t_SL
export CE_TOP_HTREE_PITCH_UM    = 360
export CE_TOP_HTREE_REPEAT_UM   = 120
export CE_TOP_HTREE_NDR_WIDTH   = *4
export CE_TOP_HTREE_NDR_SPACING = *2

# delay buffers that even out the top's taps (about 22 ps each at SS)
export CLOCK_BALANCE_BUFFER     = BUFx4_ASAP7_75t_SL
export CLOCK_BALANCE_STEP       = 22
