# Parasitics for every stage
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the clock tree is
# routed on M4 and above. M5 is a fair mean of the layers that carry it.
set_wire_rc -clock -layer M5
