# Wire parasitics of the partition
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M5 (19 mohm/um), not at the platform's clock average
# of 51 mohm/um, which would overstate insertion and skew.
set_wire_rc -clock -layer M5
