ifndef ETU_ROOT
ETU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
FLOW_RESULTS ?= $(ETU_ROOT)/build/flow/results/asap7/etu/base
FLOW_ECO_RESULTS ?= $(ETU_ROOT)/build/flow/results/asap7/etu/eco
PYTHON_EXE ?= python3

SCAN_DIR := $(ETU_ROOT)/build/scan
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_ECO_RESULTS)/6_final.v) $(FLOW_RESULTS)/scan_stitched.v)
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_SIM = $(PYTHON_EXE) $(ETU_ROOT)/scripts/scan_shift_sim.py
SCAN_CASES = $(ETU_ROOT)/tests/cases

.PHONY: scan-sim scan-sim-selftest

scan-sim:
	$(SCAN_SIM) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_DIR)/sim

# scan_tiny_broken.v feeds the third flop of chain 9 from the first, skipping
# the second. It must fail in both the flush and the random pattern, and on
# that chain only, while the intact netlist passes.
scan-sim-selftest:
	$(SCAN_SIM) --netlist $(SCAN_CASES)/scan_tiny.v --chains $(SCAN_CASES)/scan_tiny.chains \
	  --work $(SCAN_DIR)/selftest/intact
	@mkdir -p $(SCAN_DIR)/selftest
	@if $(SCAN_SIM) --netlist $(SCAN_CASES)/scan_tiny_broken.v --chains $(SCAN_CASES)/scan_tiny.chains \
	      --work $(SCAN_DIR)/selftest/broken > $(SCAN_DIR)/selftest/broken.log 2>&1; then \
	  echo "scan-sim-selftest: the broken chain passed"; exit 1; \
	fi
	@grep -q "^scan_shift: chain 9 length 4 failed .* flush bits" $(SCAN_DIR)/selftest/broken.log || \
	  { echo "scan-sim-selftest: the flush did not fail on chain 9"; exit 1; }
	@grep -q "^scan_shift: chain 9 length 4 failed .* random bits" $(SCAN_DIR)/selftest/broken.log || \
	  { echo "scan-sim-selftest: the random pattern did not fail on chain 9"; exit 1; }
	@grep -q "^scan_shift: chain [0-8] \|^scan_shift: chain 1[0-5] " $(SCAN_DIR)/selftest/broken.log && \
	  { echo "scan-sim-selftest: a chain other than 9 failed"; exit 1; } || true
	@echo "scan-sim-selftest: the broken chain failed as expected"
