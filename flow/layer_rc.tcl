# The platform gives M8 and M9 no resistance, and the grid's drop analysis
# stops on a layer without one. Values from the extraction rules, per micron.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.14
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.14
