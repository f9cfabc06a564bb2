# Final report: before it reads the layout
#
# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis (PSM-0021). These are the extraction rules' figures for the two
# layers, in the units of the platform's own layer table.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
