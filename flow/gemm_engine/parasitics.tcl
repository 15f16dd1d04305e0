# Wire parasitics for placement-stage estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire (51 ohm/um) is far above M5's, where the tree's trunks run.
set_wire_rc -clock -layer M5
