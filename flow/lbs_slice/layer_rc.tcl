# Power layer resistance

# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final
# report (PSM-0021). Take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0

source $::env(FLOW_DIR)/scripts/plain_names.tcl
