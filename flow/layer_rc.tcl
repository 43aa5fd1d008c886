# TOP LAYERS
# The platform gives M8 and M9 no resistance, which stops power grid analysis.
# These values follow the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
