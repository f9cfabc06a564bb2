# flow.mk hashes each labelled section below on its own, so a setting must sit
# under the stage that first reads it.

# design
export DESIGN_NAME = etu
export DESIGN_NICKNAME = etu
export PLATFORM = asap7

export VERILOG_FILES = $(ETU_VERILOG)
export SDC_FILE = $(ETU_ROOT)/flow/sdc.tcl

# RVT is loaded for the driving cell that the SDC names and for the
# threshold swaps of the ECO's hold stage (flow/eco_hold.tcl). flow.mk puts
# every RVT cell in DONT_USE_CELLS, which leaves mapping and repair to LVT.
export ASAP7_USE_VT = LVT RVT

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                    $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# report_checks -from an input that gates the clock ahead of its reference
# pin does not end (test_mode and scan_en are left free in the flow).
export SKIP_REPORT_METRICS = 1

# synthesis
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_BLACKBOXES = fakeregfile_128x64 fakeram_256x64
export SYNTH_HIER_SEPARATOR = .

# floorplan
export PRE_FLOORPLAN_TCL = $(ETU_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL = $(ETU_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(ETU_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(ETU_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(ETU_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(ETU_ROOT)/flow/scan_replace.tcl

export ETU_UTILIZATION = 52
export ETU_ASPECT = 2.5
export ETU_CORE_MARGIN = 1.08

export ETU_PORT_BAND = 12
export ETU_BUFFER_BAND = 37
export ETU_TRUNK_BAND = 14
export ETU_PIN_HALO = 2
export ETU_HALO = 1
export ETU_BANK_GAP = 9
export MACRO_PLACE_HALO = 1 1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(ETU_ROOT)/flow/scan_stitch.tcl
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
# repair_design aims 20% under the slew limit: on the first routed layout the
# extracted wires took scan_en and test_mode nets from under the limit at
# placement to 373 ps at sign-off against 320 ps. The margin also holds at
# the repair after global route.
export SLEW_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(ETU_ROOT)/flow/connect.tcl

# clock tree
# The stock step would repair timing against ideal port budgets, so cts.tcl
# sources the SDC again with the tree built and repairs in both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ETU_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(ETU_ROOT)/flow/cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_SNAPSHOTS = 1
# Margins in ps. Sign-off reads hold per corner with the SPEF of each, which
# can differ from the flow's estimate by a few ps. A 15 ps hold margin put a
# buffer on nearly every scan input (12,676 of them before the limit stopped
# repair), so the margin is kept small. The setup margin covers what routing
# and extraction took from the clock-tree figure on the first routed layout
# (about 20 ps), so detailed routing starts with that much in hand.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 30

# global route
export ETU_GROUTE_ADJUSTMENT = 0.25
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# eco
# Margins in ps for the repair on the routed layout. The ECO's extraction
# read setup within 1.4 ps of sign-off's on the first routed layout.
export ETU_ECO_SETUP_MARGIN = 10
export ETU_ECO_HOLD_MARGIN = 5
# The ECO routes the changed nets again (flow/eco.tcl), on 14 threads to
# leave one core free.
export ETU_ECO_ROUTE_THREADS = 14

# hold
# Hold paths within this margin in ps at FF after the ECO's route take RVT
# cells, if setup at SS stays at or above the lower of its value and the
# floor (flow/eco_hold.tcl, flow/eco_trim.tcl).
export ETU_ECO_SWAP_MARGIN = 3
export ETU_ECO_SWAP_SETUP_FLOOR = 2
# The hold stage chooses threshold swaps of clock-tree cells that bring the
# five trees of each mode within these spreads in ps at SS and at FF on the
# extraction, and above all within the limit, the specification's 20 ps less
# a guard for the difference from the clock-balance check's reading (0.5 ps
# in run trim-2f76353). It then brings clk_core's port registers within the
# port target of their mean at both corners, against the specification's
# 30 ps (flow/eco_balance.tcl).
export ETU_ECO_FUNC_TARGET = 14
export ETU_ECO_SHIFT_TARGET = 14
export ETU_ECO_BALANCE_LIMIT = 18
export ETU_ECO_PORT_TARGET = 27
# Ahead of those swaps, setup at SS is raised towards this target in ps by
# delaying the clocks of the worst endpoints (flow/eco_balance.tcl), so that
# the port swaps, which move the mean that the port budgets count from, have
# room above the floor.
export ETU_ECO_SKEW_TARGET = 15

# finish
export PRE_FINAL_REPORT_TCL = $(ETU_ROOT)/flow/final_pre.tcl
export GDS_ALLOW_EMPTY = fake.*
