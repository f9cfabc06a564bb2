ETU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_THREADS ?= 8

FLOW_DIR ?= $(ETU_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/etu/base
FLOW_ECO_RESULTS := $(FLOW_DIR)/results/asap7/etu/eco
FLOW_STAMPS := $(FLOW_DIR)/stamps
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

# rtl
ETU_DESIGN_FILES = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ETU_ROOT)/design.json)
ETU_VERILOG ?= $(wildcard $(addprefix $(ETU_ROOT)/,$(if $(wildcard $(ETU_ROOT)/design.json),$(ETU_DESIGN_FILES),rtl/*.v)))

# The platform overwrites DONT_USE_CELLS from the design config, so it goes on
# the command line. DFFHQx4 has no scan twin, and RVT is loaded for the SDC's
# driving cell and for the threshold swaps of flow/eco_hold.tcl, which no
# repair makes.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ETU_ROOT)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
	ETU_ROOT=$(ETU_ROOT) ETU_VERILOG="$(ETU_VERILOG)" NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# config.mk sections that a stage reads
flow_section = awk '/^\# (design|synthesis|floorplan|placement|clock tree|global route|route|eco|hold|finish)$$/ {keep = ($$0 == "\# design" || $$0 == "\# $(1)")} keep' $(ETU_ROOT)/flow/config.mk

# $(1) stage, $(2) input files, $(3) config section, $(4) upstream stage, $(5) result, $(6) commands
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@for file in $(ETU_ROOT)/flow/config.mk $(if $(4),$(FLOW_STAMPS)/$(4).sha256) $(2); do \
	  test -r "$$file" || { echo "flow: cannot read $$file"; exit 1; }; \
	done
	@new=$$( { $(call flow_section,$(3)); \
	           $(if $(4),cat $(FLOW_STAMPS)/$(4).sha256;) \
	           echo '$(FLOW_DONT_USE)'; \
	           for file in $(2); do echo "$$file"; cat "$$file"; done; } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_STAMPS)/$(1).sha256 ] && [ "$$(cat $(FLOW_STAMPS)/$(1).sha256)" = "$$new" ] && [ -f $(5) ]; then \
	  echo "flow: $(1) is up to date ($$new)"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).sha256; \
	  $(6) && echo "$$new" > $(FLOW_STAMPS)/$(1).sha256; \
	fi
endef

FLOW_SYNTH_INPUTS = $(ETU_VERILOG) $(ETU_ROOT)/flow/synth_units.tcl
FLOW_FLOORPLAN_INPUTS = $(ETU_ROOT)/constraints/func.sdc $(ETU_ROOT)/flow/sdc.tcl $(ETU_ROOT)/flow/outline.tcl \
	$(ETU_ROOT)/flow/pins.tcl $(ETU_ROOT)/flow/macros.tcl $(ETU_ROOT)/flow/tapcell.tcl $(ETU_ROOT)/flow/pdn.tcl \
	$(ETU_ROOT)/flow/scan_replace.tcl
FLOW_PLACE_INPUTS = $(ETU_ROOT)/flow/scan_stitch.tcl $(ETU_ROOT)/flow/connect.tcl
FLOW_GROUTE_INPUTS = $(ETU_ROOT)/flow/groute.tcl
FLOW_CTS_INPUTS = $(ETU_ROOT)/flow/cts_pre.tcl $(ETU_ROOT)/flow/cts.tcl
FLOW_GRT_INPUTS = $(FLOW_HOME)/platforms/asap7/fastroute.tcl
FLOW_ROUTE_INPUTS =
FLOW_ECO_INPUTS = $(ETU_ROOT)/flow/eco_extract.tcl $(ETU_ROOT)/flow/eco.tcl $(ETU_ROOT)/flow/eco_clocks.tcl \
	$(ETU_ROOT)/flow/eco_common.tcl
FLOW_HOLD_INPUTS = $(ETU_ROOT)/flow/eco_hold.tcl $(ETU_ROOT)/flow/eco_balance.tcl $(ETU_ROOT)/flow/eco_clocks.tcl \
	$(ETU_ROOT)/flow/eco_common.tcl $(ETU_ROOT)/flow/eco_swap.tcl
FLOW_TRIM_INPUTS = $(ETU_ROOT)/flow/eco_trim.tcl $(ETU_ROOT)/flow/eco_common.tcl $(ETU_ROOT)/flow/eco_swap.tcl
FLOW_FINAL_INPUTS = $(ETU_ROOT)/flow/final_pre.tcl
FINAL_ODB := $(FLOW_ECO_RESULTS)/6_final.odb
FINAL_GDS := $(FLOW_ECO_RESULTS)/6_final.gds

.PHONY: synth floorplan place groute cts grt route eco hold trim final gds flow-check flow-check-selftest flow-image flow-image-final flow-congestion

synth:
	$(if $(strip $(ETU_VERILOG)),,$(error flow: no RTL, neither design.json nor rtl/*.v))
	$(call flow_stage,synth,$(FLOW_SYNTH_INPUTS),synthesis,,$(FLOW_RESULTS)/1_2_yosys.v,\
	  rm -f $(FLOW_RESULTS)/clock_period.txt && \
	  $(FLOW_ORFS) do-yosys-canonicalize do-yosys && \
	  $(FLOW_ORFS) run-yosys RUN_YOSYS_ARGS="-c $(ETU_ROOT)/flow/synth_units.tcl")

# The netlist is read back with the current SDC here, so a change of
# constraints alone never repeats synthesis.
floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS),floorplan,synth,$(FLOW_RESULTS)/2_floorplan.odb,\
	  cp $(ETU_ROOT)/flow/sdc.tcl $(FLOW_RESULTS)/1_2_yosys.sdc && \
	  $(FLOW_ORFS) do-1_synth do-floorplan)

place: floorplan
	$(call flow_stage,place,$(FLOW_PLACE_INPUTS),placement,floorplan,$(FLOW_RESULTS)/3_place.odb,\
	  $(FLOW_ORFS) do-place)

groute: place
	$(call flow_stage,groute,$(FLOW_GROUTE_INPUTS),global route,place,$(FLOW_RESULTS)/3_6_groute.odb,\
	  $(FLOW_ORFS) run RUN_SCRIPT=$(ETU_ROOT)/flow/groute.tcl RUN_LOG_NAME_STEM=3_6_groute)

cts: place
	$(call flow_stage,cts,$(FLOW_CTS_INPUTS),clock tree,place,$(FLOW_RESULTS)/4_cts.odb,\
	  $(FLOW_ORFS) do-4_1_cts do-4_cts)

grt: cts
	$(call flow_stage,grt,$(FLOW_GRT_INPUTS),global route,cts,$(FLOW_RESULTS)/5_1_grt.odb,\
	  $(FLOW_ORFS) do-5_1_grt)

route: grt
	$(call flow_stage,route,$(FLOW_ROUTE_INPUTS),route,grt,$(FLOW_RESULTS)/5_route.odb,\
	  $(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The ECO repairs the routed layout against extracted parasitics and writes
# its own variant, which the finish then reads. The extraction runs in a
# process of its own ahead of it (flow/eco_extract.tcl). Two stages of
# threshold swaps follow, each reading the result of the one before and
# writing its own, so that each runs again alone when its scripts change:
# capture clocks for setup, clock trees, launching registers for hold and
# the port registers' mean (flow/eco_hold.tcl, writes 5_5_hold.odb), then
# the cells of the worst hold paths at FF and SS (flow/eco_trim.tcl, writes
# 5_route.odb, which the finish reads).
eco: route
	$(call flow_stage,eco,$(FLOW_ECO_INPUTS),eco,route,$(FLOW_ECO_RESULTS)/5_4_route.odb,\
	  $(FLOW_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ETU_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	  $(FLOW_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ETU_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)

hold: eco
	$(call flow_stage,hold,$(FLOW_HOLD_INPUTS),hold,eco,$(FLOW_ECO_RESULTS)/5_5_hold.odb,\
	  $(FLOW_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ETU_ROOT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold)

trim: hold
	$(call flow_stage,trim,$(FLOW_TRIM_INPUTS),hold,hold,$(FLOW_ECO_RESULTS)/5_route.odb,\
	  $(FLOW_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ETU_ROOT)/flow/eco_trim.tcl RUN_LOG_NAME_STEM=5_6_eco_trim)

final: trim
	$(call flow_stage,final,$(FLOW_FINAL_INPUTS),finish,trim,$(FINAL_ODB),\
	  $(FLOW_ORFS) FLOW_VARIANT=eco do-finish)

gds: final
	$(call flow_stage,gds,,finish,final,$(FINAL_GDS),\
	  $(FLOW_ORFS) FLOW_VARIANT=eco do-gds)

# checks
FLOW_CHECK = $(FLOW_ORFS) run RUN_SCRIPT=$(ETU_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

flow-check: place
	$(FLOW_CHECK) ETU_CHECK_DB=$(PLACED_ODB) ETU_CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb

# The bad floorplan must fail the check. A pass, or a failure without the
# expected message, fails this target.
flow-check-selftest: place
	@mkdir -p $(FLOW_DIR)/selftest
	$(FLOW_ORFS) run RUN_SCRIPT=$(ETU_ROOT)/tests/cases/bad_floorplan.tcl RUN_LOG_NAME_STEM=selftest_db \
	  ETU_SELFTEST_OUT=$(FLOW_DIR)/selftest
	@if $(FLOW_CHECK) ETU_CHECK_DB=$(FLOW_DIR)/selftest/bad_place.odb \
	      ETU_CHECK_FLOORPLAN=$(FLOW_DIR)/selftest/bad_floorplan.odb > $(FLOW_DIR)/selftest/check.log 2>&1; then \
	  echo "flow-check-selftest: the bad floorplan passed"; exit 1; \
	fi
	@for expected in $$(grep -v '^#' $(ETU_ROOT)/tests/cases/bad_floorplan.expect); do \
	  grep -q "^FAIL $$expected" $(FLOW_DIR)/selftest/check.log || \
	    { echo "flow-check-selftest: no failure $$expected"; exit 1; }; \
	done
	@echo "flow-check-selftest: the bad floorplan failed as expected"

# congestion map of the north half, from a global route of the placed design
flow-congestion: place
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) run RUN_SCRIPT=$(ETU_ROOT)/flow/congestion.tcl RUN_LOG_NAME_STEM=congestion \
	  OR_ARGS=-gui ETU_IMAGE=$(FLOW_DIR)/etu_congestion.png

# layout picture
flow-image: place
	$(FLOW_ORFS) run RUN_SCRIPT=$(ETU_ROOT)/flow/image.tcl RUN_LOG_NAME_STEM=image \
	  ETU_IMAGE_DB=$(PLACED_ODB) ETU_IMAGE=$(FLOW_DIR)/etu_place.png

# picture of the final layout, with no flow stage behind it
flow-image-final:
	@test -r $(FINAL_ODB) || { echo "flow-image-final: no $(FINAL_ODB)"; exit 1; }
	$(FLOW_ORFS) run RUN_SCRIPT=$(ETU_ROOT)/flow/image.tcl RUN_LOG_NAME_STEM=image_final \
	  ETU_IMAGE_DB=$(FINAL_ODB) ETU_IMAGE=$(FLOW_DIR)/etu_final.png
