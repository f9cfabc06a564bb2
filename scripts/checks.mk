ifndef ETU_ROOT
ETU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
FLOW_HOME ?= /opt/orfs/flow
FLOW_RESULTS ?= $(ETU_ROOT)/build/flow/results/asap7/etu/base
FLOW_ECO_RESULTS ?= $(ETU_ROOT)/build/flow/results/asap7/etu/eco
OPENROAD ?= openroad
PYTHON_EXE ?= python3
CHECKS_THREADS ?= 3
CHECKS_DIR := $(ETU_ROOT)/build/checks
CHECKS_CASES := $(ETU_ROOT)/tests/cases

# the newest of the listed flow results that exists
# The ECO's folder holds the repaired layout and its finish, and is searched
# ahead of the base folder.
latest_result = $(firstword $(wildcard $(addprefix $(FLOW_ECO_RESULTS)/,6_final.odb 5_route.odb) \
	$(addprefix $(FLOW_RESULTS)/,$(1))))

IR_DB ?= $(call latest_result,5_route.odb 4_cts.odb 3_place.odb)
SLVT_DB ?= $(call latest_result,5_route.odb 4_cts.odb 3_place.odb)
HOLD_DB ?= $(call latest_result,5_route.odb 4_cts.odb)
CLOCK_DB ?= $(call latest_result,5_route.odb 4_cts.odb)
IR_LIMIT ?= 3
IR_SCALE ?= 1.25
IR_PAD ?= 16
IR_MAP_MODE ?= func
IR_MAP_IN ?= $(CHECKS_DIR)/ir-$(IR_MAP_MODE)
IR_MAP_DIE ?= 247.5 100.4
POWER_DIR := $(CHECKS_DIR)/power
POWER_VCD := $(POWER_DIR)/workload.vcd
IR_ACTIVITY ?= $(POWER_VCD)
IR_SHIFT_ACTIVITY ?=
IR_SCOPE ?= etu_tb_vcd/bench/dut
SLVT_LIMIT ?= 35
HOLD_LIMIT ?= 8
CLOCK_SDC ?= $(ETU_ROOT)/constraints/func.sdc
CLOCK_SHIFT_SDC ?= $(ETU_ROOT)/constraints/shift.sdc
CLOCK_ROOTS ?= u_clock_mux_core0 u_clock_mux_core1 u_clock_mux_core2 u_clock_mux_core3 u_clock_mux_cfg
CLOCK_PORTS ?= link* local_* cfg_*
CAPTURE_DB ?= $(call latest_result,5_route.odb 4_cts.odb)
CAPTURE_SDC ?= $(ETU_ROOT)/constraints/capture.sdc
CAPTURE_GATES ?= u_capture.u_gate_core u_capture.u_gate_cfg
CLOCK_ROOT_LIMIT ?= 20
CLOCK_PORT_LIMIT ?= 30

# $(1) check name, $(2) script, $(3) environment
# The tool's log goes to a file and only the check's own lines are shown. A
# run that ends without its verdict line fails, whatever its exit code.
define run_check
	@rm -rf $(CHECKS_DIR)/$(1) && mkdir -p $(CHECKS_DIR)
	@env ETU_ROOT=$(ETU_ROOT) FLOW_HOME=$(FLOW_HOME) ETU_CHECK_NAME=$(1) ETU_CHECK_OUT=$(CHECKS_DIR)/$(1) $(3) \
	  $(OPENROAD) -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(ETU_ROOT)/scripts/$(2) \
	  > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	grep '^$(1): ' $(CHECKS_DIR)/$(1).log; \
	if ! grep -q '^$(1): \(PASS\|FAIL\) ' $(CHECKS_DIR)/$(1).log; then \
	  tail -5 $(CHECKS_DIR)/$(1).log; echo "$(1): FAIL no verdict, see $(CHECKS_DIR)/$(1).log"; exit 1; \
	fi; \
	exit $$status
endef

.PHONY: checks power-vcd ir-func ir-shift ir-map slvt-share hold-buffers clock-balance capture-timing checks-selftest

checks: ir-func ir-shift slvt-share hold-buffers clock-balance capture-timing

# workload activity
# The bench run that measures the workload's throughput also gives the
# activity for power, dumped by a wrapper that sign-off never reads.
POWER_SOURCES := $(ETU_ROOT)/tb/etu_tb_vcd.sv $(ETU_ROOT)/tb/etu_tb.sv $(wildcard $(ETU_ROOT)/tb/models/*.v) \
	$(wildcard $(ETU_ROOT)/tb/cells/*.v) $(wildcard $(ETU_ROOT)/rtl/*.v)

$(POWER_VCD): $(POWER_SOURCES) $(wildcard $(ETU_ROOT)/tests/cases/*.hex)
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module etu_tb_vcd \
	  -Mdir $(POWER_DIR)/obj -o etu_tb_vcd -j $(CHECKS_THREADS) $(POWER_SOURCES) > $(POWER_DIR)/build.log 2>&1 || \
	  { tail -20 $(POWER_DIR)/build.log; exit 1; }
	cd $(ETU_ROOT) && $(POWER_DIR)/obj/etu_tb_vcd +test=workload +seed=1 +period_ns=1.0 +vcd=$(POWER_VCD).part \
	  > $(POWER_DIR)/run.log 2>&1
	grep -qx 'BENCH PASS' $(POWER_DIR)/run.log || { tail -5 $(POWER_DIR)/run.log; echo "power: workload run failed"; exit 1; }
	mv $(POWER_VCD).part $(POWER_VCD)

power-vcd: $(POWER_VCD)

ir-func: $(if $(filter $(POWER_VCD),$(IR_ACTIVITY)),$(POWER_VCD))
	$(call run_check,ir-func,ir_drop.tcl,ETU_IR_MODE=func ETU_CHECK_DB=$(IR_DB) ETU_IR_LIMIT_PCT=$(IR_LIMIT) \
	  ETU_IR_SCALE=$(IR_SCALE) ETU_IR_PAD=$(IR_PAD) ETU_IR_ACTIVITY=$(IR_ACTIVITY) ETU_IR_SCOPE=$(IR_SCOPE) \
	  PYTHON_EXE=$(PYTHON_EXE))

ir-shift:
	$(call run_check,ir-shift,ir_drop.tcl,ETU_IR_MODE=shift ETU_CHECK_DB=$(IR_DB) ETU_IR_LIMIT_PCT=$(IR_LIMIT) \
	  ETU_IR_SCALE=$(IR_SCALE) ETU_IR_PAD=$(IR_PAD) ETU_IR_ACTIVITY=$(IR_SHIFT_ACTIVITY) ETU_IR_SCOPE=$(IR_SCOPE) \
	  PYTHON_EXE=$(PYTHON_EXE))

# map redrawn from the voltages of an earlier run
IR_MAP_IMAGE = $(CHECKS_DIR)/ir-map/$(IR_MAP_MODE).map.png

ir-map:
	@mkdir -p $(dir $(IR_MAP_IMAGE)) && rm -f $(IR_MAP_IMAGE)
	@$(PYTHON_EXE) $(ETU_ROOT)/scripts/ir_map.py --die $(IR_MAP_DIE) --scale $(IR_SCALE) $(IR_MAP_IN) $(IR_MAP_MODE) \
	  $(IR_MAP_IMAGE) || { echo "ir-map: FAIL no map of $(IR_MAP_IN)"; exit 1; }
	@echo "ir-map: $(IR_MAP_IMAGE)"

slvt-share:
	$(call run_check,slvt-share,slvt_share.tcl,ETU_CHECK_DB=$(SLVT_DB) ETU_SLVT_LIMIT_PCT=$(SLVT_LIMIT))

hold-buffers:
	$(call run_check,hold-buffers,hold_buffers.tcl,ETU_CHECK_DB=$(HOLD_DB) ETU_HOLD_LIMIT_PCT=$(HOLD_LIMIT))

clock-balance:
	$(call run_check,clock-balance,clock_balance.tcl,ETU_CHECK_DB=$(CLOCK_DB) ETU_CLOCK_SDC=$(CLOCK_SDC) \
	  ETU_CLOCK_SHIFT_SDC=$(CLOCK_SHIFT_SDC) ETU_CLOCK_ROOTS="$(CLOCK_ROOTS)" ETU_CLOCK_PORTS="$(CLOCK_PORTS)" \
	  ETU_CLOCK_ROOT_LIMIT_PS=$(CLOCK_ROOT_LIMIT) ETU_CLOCK_PORT_LIMIT_PS=$(CLOCK_PORT_LIMIT) \
	  ETU_OPENROAD=$(OPENROAD) ETU_THREADS=$(CHECKS_THREADS))

capture-timing:
	$(call run_check,capture-timing,capture_timing.tcl,ETU_CHECK_DB=$(CAPTURE_DB) ETU_CAPTURE_SDC=$(CAPTURE_SDC) \
	  ETU_CAPTURE_GATES="$(CAPTURE_GATES)" ETU_OPENROAD=$(OPENROAD) ETU_THREADS=$(CHECKS_THREADS))

# small clock-tree case
# The ETU's own flow stops at placement for now, so the tree checks are
# exercised on a small block with the same five muxes, taken through the
# stock flow to the tree.
TINY_DIR := $(CHECKS_DIR)/tiny
TINY_RESULTS := $(TINY_DIR)/results/asap7/clock_tiny/base
TINY_SOURCES := $(CHECKS_CASES)/clock_tiny.v $(CHECKS_CASES)/clock_tiny.sdc $(CHECKS_CASES)/clock_tiny.mk

$(TINY_RESULTS)/4_cts.odb: $(TINY_SOURCES)
	rm -rf $(TINY_DIR) && mkdir -p $(TINY_DIR)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CHECKS_CASES)/clock_tiny.mk WORK_HOME=$(TINY_DIR) \
	  ETU_ROOT=$(ETU_ROOT) NUM_CORES=$(CHECKS_THREADS) cts > $(TINY_DIR)/flow.log 2>&1 || \
	  { tail -20 $(TINY_DIR)/flow.log; exit 1; }

# self-test
SELFTEST_DIR := $(CHECKS_DIR)/selftest
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(ETU_ROOT)/scripts/checks.mk

# $(1) case, $(2) text the failure must print, $(3) target and settings
define expect_failure
	@if $(CHECKS_MAKE) $(3) CHECKS_DIR=$(SELFTEST_DIR)/$(1) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  cat $(SELFTEST_DIR)/$(1).log; echo "checks-selftest: $(1) passed"; exit 1; \
	fi
	@grep -q '$(2)' $(SELFTEST_DIR)/$(1).log || \
	  { cat $(SELFTEST_DIR)/$(1).log; echo "checks-selftest: $(1) failed without '$(2)'"; exit 1; }
	@echo "checks-selftest: $(1) failed as expected ($$(grep -m1 ': FAIL ' $(SELFTEST_DIR)/$(1).log))"
endef

# $(1) case, $(2) target and settings
define expect_pass
	@$(CHECKS_MAKE) $(2) CHECKS_DIR=$(SELFTEST_DIR)/$(1) > $(SELFTEST_DIR)/$(1).log 2>&1 || \
	  { cat $(SELFTEST_DIR)/$(1).log; echo "checks-selftest: $(1) failed"; exit 1; }
	@echo "checks-selftest: $(1) passed as expected ($$(grep -m1 ': PASS ' $(SELFTEST_DIR)/$(1).log))"
endef

checks-selftest: $(TINY_RESULTS)/4_cts.odb
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	@test -r "$(IR_DB)" || { echo "checks-selftest: no placed database for the IR cases"; exit 1; }
	@env ETU_SELFTEST_IN=$(IR_DB) ETU_SELFTEST_OUT=$(SELFTEST_DIR)/no_m9.odb \
	  $(OPENROAD) -no_init -no_splash -exit $(CHECKS_CASES)/strip_m9.tcl > $(SELFTEST_DIR)/no_m9.log 2>&1
	@env ETU_SELFTEST_IN=$(TINY_RESULTS)/4_cts.odb ETU_SELFTEST_OUT=$(SELFTEST_DIR)/tiny_slvt.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -no_splash -exit $(CHECKS_CASES)/swap_slvt.tcl > $(SELFTEST_DIR)/tiny_slvt.log 2>&1
	$(call expect_failure,ir-missing,cannot read database,ir-func IR_DB=$(SELFTEST_DIR)/missing.odb)
	$(call expect_failure,ir-no-m9,no M9 strap of VDD,ir-func IR_DB=$(SELFTEST_DIR)/no_m9.odb)
	$(call expect_failure,ir-func-limit,ir-func: FAIL [0-9],ir-func IR_DB=$(IR_DB) IR_LIMIT=0.1)
	$(call expect_failure,ir-shift-limit,ir-shift: FAIL [0-9],ir-shift IR_DB=$(IR_DB) IR_LIMIT=0.1)
	$(call expect_failure,ir-map-garbled,line 4 cannot be parsed,ir-map IR_MAP_IN=$(CHECKS_CASES)/ir_map_garbled)
	$(call expect_pass,slvt-tiny,slvt-share SLVT_DB=$(TINY_RESULTS)/4_cts.odb)
	$(call expect_failure,slvt-swapped,slvt-share: FAIL 100.00%,slvt-share SLVT_DB=$(SELFTEST_DIR)/tiny_slvt.odb)
	$(call expect_pass,hold-tiny,hold-buffers HOLD_DB=$(TINY_RESULTS)/4_cts.odb)
	$(call expect_failure,hold-limit,hold-buffers: FAIL [0-9],hold-buffers HOLD_DB=$(TINY_RESULTS)/4_cts.odb HOLD_LIMIT=0.5)
	$(call expect_failure,hold-placed,no clock tree or repair,hold-buffers HOLD_DB=$(TINY_RESULTS)/3_place.odb)
	$(call expect_pass,clock-core,clock-balance CLOCK_DB=$(TINY_RESULTS)/4_cts.odb CLOCK_SDC=$(CHECKS_CASES)/clock_tiny.sdc \
	  CLOCK_SHIFT_SDC=$(CHECKS_CASES)/clock_tiny_shift.sdc \
	  CLOCK_ROOTS="u_clock_mux_core0 u_clock_mux_core1 u_clock_mux_core2 u_clock_mux_core3")
	$(call expect_failure,clock-cfg,clock-balance: FAIL [0-9],clock-balance CLOCK_DB=$(TINY_RESULTS)/4_cts.odb \
	  CLOCK_SDC=$(CHECKS_CASES)/clock_tiny.sdc CLOCK_SHIFT_SDC=$(CHECKS_CASES)/clock_tiny_shift.sdc)
	$(call expect_failure,clock-shift-late,shift [a-z]* root means [0-9.]* ps apart over,clock-balance \
	  CLOCK_DB=$(TINY_RESULTS)/4_cts.odb CLOCK_SDC=$(CHECKS_CASES)/clock_tiny.sdc \
	  CLOCK_SHIFT_SDC=$(CHECKS_CASES)/clock_tiny_shift_late.sdc \
	  CLOCK_ROOTS="u_clock_mux_core0 u_clock_mux_core1 u_clock_mux_core2 u_clock_mux_core3")
	$(call expect_failure,clock-placed,no clock tree,clock-balance CLOCK_DB=$(TINY_RESULTS)/3_place.odb \
	  CLOCK_SDC=$(CHECKS_CASES)/clock_tiny.sdc CLOCK_SHIFT_SDC=$(CHECKS_CASES)/clock_tiny_shift.sdc)
	$(call expect_failure,capture-missing,cannot read database,capture-timing CAPTURE_DB=$(SELFTEST_DIR)/missing.odb)
	$(call expect_failure,capture-tight,capture-timing: FAIL -[0-9],capture-timing CAPTURE_DB=$(CAPTURE_DB) \
	  CAPTURE_SDC=$(CHECKS_CASES)/capture_tight.sdc)
	@echo "checks-selftest: every case gave its expected verdict"
