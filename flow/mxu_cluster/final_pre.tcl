# M8 and M9 resistance
# The platform gives these layers none, which stops the drop analysis of the final report. The
# figures are the extraction rules' own, in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
