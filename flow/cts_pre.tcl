# Clock tree: before the tree is built
#
# The platform estimates clock wires at 51 ohm/um, nearly three times the M5
# figure of its own layer table. The tree is routed on the upper layers, so
# its estimate is taken from M5.
set_wire_rc -clock -layer M5
