# Layer parasitics: the platform's, plus the supply layers

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021). They carry
# only the supply mesh, so we take the extraction rules' values for them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
