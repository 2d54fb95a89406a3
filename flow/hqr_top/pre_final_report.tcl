# SUPPLY LAYERS ABOVE M7
# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis (PSM-0021); these are the extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
