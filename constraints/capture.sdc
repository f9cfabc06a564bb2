# Capture mode: test_mode high and scan_en low. The clock muxes pass the
# functional clocks through the capture gates, whose enables now come from
# the capture control's own registers, so the gate enables are timed here as
# in neither sign-off mode. The port budgets are taken with both pins free,
# before the case analysis, because OpenSTA passes no clock edge through a
# clock gate whose enable is constant.
set ::etu_test_pins_free 1
source [file join [file dirname [info script]] func.sdc]
unset ::etu_test_pins_free

# capture gates enabled by the capture control
set_case_analysis 1 [get_ports test_mode]
# every scan input deselected
set_case_analysis 0 [get_ports scan_en]
