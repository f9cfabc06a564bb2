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
# command and the project's own checks run on the final layout and netlist,
# side by side. Every check runs even when an earlier one fails, and the
# target fails if any of them did. run.txt keeps the commit, the thread
# counts and the wall time, and the sign-off figures go to runs/signoff.csv.
SIGNOFF_RESULTS := build/signoff
OWN_CHECKS := flow-check ir-func ir-shift slvt-share hold-buffers clock-balance capture-timing \
	scan-sim capture-sim bist-sim four-state views views-check
OWN_CHECK_JOBS ?= 2
SIGNOFF_FLAGS ?= --record
# The flow target built first. Empty signs off the layout as it is built,
# without asking whether its inputs changed since.
SIGNOFF_FLOW ?= gds

signoff:
	@mkdir -p $(SIGNOFF_RESULTS)
	@rm -f $(SIGNOFF_RESULTS)/*.status
	@{ echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git status --porcelain 2>/dev/null | grep -q . && echo ', with local changes')"; \
	  echo "threads flow $(FLOW_THREADS), sign-off $(SIGNOFF_THREADS), own checks $(OWN_CHECK_JOBS) at $(CHECKS_THREADS)"; \
	  echo "flow target $(or $(SIGNOFF_FLOW),none: the layout as built)"; \
	  echo "start $$(date -u '+%Y-%m-%d %H:%M:%S') UTC"; } > $(SIGNOFF_RESULTS)/run.txt
	@start=$$(date +%s); status=0; \
	$(if $(SIGNOFF_FLOW),$(MAKE) --no-print-directory $(SIGNOFF_FLOW) FLOW_THREADS=$(FLOW_THREADS) || status=1;) \
	flow_end=$$(date +%s); \
	if [ $$status -eq 0 ]; then \
	  { $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RESULTS)/etu > $(SIGNOFF_RESULTS)/etu.log 2>&1; \
	    echo $$? > $(SIGNOFF_RESULTS)/etu.status; } & \
	  $(MAKE) --no-print-directory -k -j $(OWN_CHECK_JOBS) $(OWN_CHECKS:%=signoff-check-%); \
	  wait; \
	fi; \
	end=$$(date +%s); \
	echo "sign-off: $$(tail -n 1 $(SIGNOFF_RESULTS)/etu.log 2>/dev/null || echo 'not run, the flow failed')" > $(SIGNOFF_RESULTS)/summary.txt; \
	test "$$(cat $(SIGNOFF_RESULTS)/etu.status 2>/dev/null)" = 0 || status=1; \
	for check in $(OWN_CHECKS); do \
	  if [ "$$(cat $(SIGNOFF_RESULTS)/$$check.status 2>/dev/null)" = 0 ]; then verdict=pass; else verdict=fail; status=1; fi; \
	  line=$$(grep -h "^[a-z_-]*: \(PASS\|FAIL\)" $(SIGNOFF_RESULTS)/$$check.log 2>/dev/null | tail -n 1); \
	  echo "$$check: $$verdict$${line:+, $$line}" >> $(SIGNOFF_RESULTS)/summary.txt; \
	done; \
	{ echo "end $$(date -u '+%Y-%m-%d %H:%M:%S') UTC"; \
	  echo "wall time $$(( (end - start) / 60 )) min, flow $$(( (flow_end - start) / 60 )) min"; \
	  echo "result $$([ $$status -eq 0 ] && echo pass || echo fail)"; } >> $(SIGNOFF_RESULTS)/run.txt; \
	cat $(SIGNOFF_RESULTS)/run.txt $(SIGNOFF_RESULTS)/summary.txt; \
	exit $$status

# The recipe always succeeds, so that make starts the rest; the status file
# carries the verdict.
signoff-check-%:
	@$(MAKE) --no-print-directory $* > $(SIGNOFF_RESULTS)/$*.log 2>&1; echo $$? > $(SIGNOFF_RESULTS)/$*.status

signoff-check-views-check: signoff-check-views
