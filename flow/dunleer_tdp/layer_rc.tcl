# Grid layer resistance

# Set M8 and M9 to the extraction rules' sheet values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
