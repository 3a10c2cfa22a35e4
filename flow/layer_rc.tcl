source $::env(PLATFORM_DIR)/setRC.tcl

# UPPER SUPPLY LAYERS
# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
