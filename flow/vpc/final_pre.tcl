# Blackfish-VPC final report hook

# M8 and M9 carry only the grid, and the platform gives them no resistance, which
# stops the flow's drop analysis: take the extraction rules' values per square
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
