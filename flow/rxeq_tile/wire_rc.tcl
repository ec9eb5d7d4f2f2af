# Tile wire values

# Take the platform's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the tree runs. The platform's clock value of 51 ohm/um is more than twice M5's.
set_wire_rc -clock -layer M5
