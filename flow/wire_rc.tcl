# Wire RC for estimates: the platform's layers, clock wire on M5

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wire at 51 ohm/um, almost three times what M5
# has, and the tree builder then sizes for a tree slower than the one routed.
set_wire_rc -clock -layer M5
