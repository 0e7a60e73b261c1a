# Wire values for estimates

# Take the platform's values, then estimate clock wires on M5
# The platform's clock value of 51 ohm/um suits the lower layers, while the
# trunk and tree are routed on M4 to M7 at about 19 ohm/um.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
