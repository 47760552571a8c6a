# ============================================================================
# supply_layers.tcl : resistance of the M8 and M9 mesh
# ============================================================================
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis. The values are the extraction rules' sheet resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
