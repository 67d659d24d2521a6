# =====================================================================
# rc.tcl
# Layer parasitics for estimation
# =====================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and above, at about 19 ohm/um against
# the platform's 51.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the flow's
# own drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
