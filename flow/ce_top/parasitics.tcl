# Wire parasitics of the top: the platform's, and M8, which carries signals
# over the partitions. The platform gives M8 no resistance or capacitance. Its
# resistance is the platform's OpenRCX rules' (rcx_patterns.rules, Metal 8
# RESOVER 0: 8.44656e-3, where Metal 7 reads 1.25095e-2 and setRC.tcl
# 1.25311e-2); its capacitance per unit length is taken as M7's.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656e-03 -capacitance 1.47030E-01
