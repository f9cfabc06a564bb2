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
	@echo "make signoff     full rebuild and sign-off"

-include tb/bench.mk
-include model/model.mk
-include model/pipeline.mk
-include flow/flow.mk
-include scripts/scan.mk
-include scripts/checks.mk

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
