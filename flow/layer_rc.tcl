# ============================================================================
# layer_rc.tcl  Layer parasitics for estimates and grid analysis
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops grid analysis
# (PSM-0021) now that the top mesh is on them. Values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
