# Wire estimates
# The platform's values, but clock wires at those of M5: the tree is routed
# on M4 and M5, whose resistance is under half the platform's clock figure.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
