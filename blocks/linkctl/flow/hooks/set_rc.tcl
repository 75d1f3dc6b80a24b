# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the tree is routed. The platform's clock figure is 51 ohm/um, against 19 on M5.
set_wire_rc -clock -layer M5
