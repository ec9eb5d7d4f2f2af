# Final report settings

# Give M8 and M9 the extraction rules' resistance. The platform leaves it at 0, which stops the report's
# IR drop analysis on the top's grid.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
