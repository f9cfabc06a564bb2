# OpenSTA passes no clock edge through an ICG whose enable is held at 1, so
# with test_mode held low every register behind the capture gates would be
# untimed in the flow. With scan_en held low the resizer would also take the
# shift enable of 11,000 scan flops for a constant and never buffer it. The
# flow leaves both free, which changes no path of the functional clocks.
# Sign-off reads func.sdc as it stands.
set ::etu_test_pins_free 1
source $::env(ETU_ROOT)/constraints/func.sdc
