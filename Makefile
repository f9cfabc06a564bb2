SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 8
CONFIG := signoff/etu.toml

.PHONY: all ci ci-function ci-flow ci-early lock function signoff help

all: ci

help:
	@echo "make ci          the CI test: function sign-off, flow through global placement, early sign-off, floorplan check"
	@echo "make function    signoff lock, design, bench and mutants"
	@echo "make model       Murphi models (outside CI)"
	@echo "make place       synthesis, floorplan and placement"
	@echo "make gds         the flow through clock trees, routing and fill to GDS"
	@echo "make signoff     the flow to GDS, the sign-off command and the project's own checks"
	@echo "make views       hand-off views of the final layout"

-include tb/bench.mk
-include model/model.mk
-include model/pipeline.mk
-include flow/flow.mk
-include scripts/scan.mk
-include scripts/checks.mk
-include scripts/views.mk
-include scripts/gatesim.mk

lock:
	$(SIGNOFF) lock

function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/function

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci-function: function

ci-flow: place

ci-early: place
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --early $(PLACED_ODB) --out build/signoff/early

ci: ci-function ci-flow ci-early flow-check flow-check-selftest

# full sign-off
# The flow is rebuilt to GDS where its inputs changed, then the sign-off
# command and the project's own checks run on the final layout and netlist.
# Every check runs even when an earlier one fails, and the target fails if
# any of them did.
SIGNOFF_RESULTS := build/signoff
OWN_CHECKS := flow-check ir-func ir-shift slvt-share hold-buffers clock-balance capture-timing \
	scan-sim capture-sim bist-sim four-state views views-check

signoff: gds
	@mkdir -p $(SIGNOFF_RESULTS)
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_RESULTS)/etu > $(SIGNOFF_RESULTS)/etu.log 2>&1 || status=1; \
	echo "sign-off: $$(tail -n 1 $(SIGNOFF_RESULTS)/etu.log)" > $(SIGNOFF_RESULTS)/summary.txt; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_RESULTS)/$$check.log 2>&1; then verdict=pass; \
	  else verdict=fail; status=1; fi; \
	  echo "$$check: $$verdict, $$(grep -v '^make' $(SIGNOFF_RESULTS)/$$check.log | tail -n 1)" >> $(SIGNOFF_RESULTS)/summary.txt; \
	done; \
	cat $(SIGNOFF_RESULTS)/summary.txt; \
	exit $$status
