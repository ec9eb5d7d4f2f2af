# Top wire values

# Take the platform's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M6, where the trunk and the upper levels of the trees run
set_wire_rc -clock -layer M6
