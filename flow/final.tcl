# Final report setup

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out, so that the drop analysis can run on the top mesh
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
