# supply layers
# the platform gives M8 and M9 no resistance, which stops the supply drop analysis of the final
# report, so they take the extraction rules' values here
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
