BENCH_DIR := build/tb
BENCH_PROGRAM := $(BENCH_DIR)/obj/etu_tb
BENCH_SOURCES := tb/etu_tb.sv
BENCH_MODELS := $(wildcard tb/models/*.v) $(wildcard tb/cells/*.v)
BENCH_RTL := $(wildcard rtl/*.v)
BENCH_PERIOD_NS := 1.0

BENCH_RUNS := workload latency resets order schedule enables errors bist axi
BENCH_ARGS_workload := +test=workload +seed=1
BENCH_ARGS_latency := +test=latency +seed=2
BENCH_ARGS_resets := +test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3
BENCH_ARGS_order := +test=order +seed=4
BENCH_ARGS_schedule := +test=schedule +seed=5
BENCH_ARGS_enables := +test=enables +seed=6
BENCH_ARGS_errors := +test=errors +seed=7 +verilator+rand+reset+2 +verilator+seed+4
BENCH_ARGS_bist := +test=bist +seed=8
BENCH_ARGS_axi := +test=axi +seed=9

.PHONY: bench reference

$(BENCH_PROGRAM): $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL) $(wildcard tests/cases/*.hex)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
		--top-module etu_tb -Mdir $(BENCH_DIR)/obj -o etu_tb -j 4 -MAKEFLAGS OBJCACHE= \
		$(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; exit 1)

# a run passes when BENCH PASS is its last line ahead of the simulator's report
$(BENCH_DIR)/run.%.log: $(BENCH_PROGRAM)
	@$(BENCH_PROGRAM) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD_NS) > $@.part 2>&1; \
	sed -n '/^- .*Verilog \$$finish/q;p' $@.part | grep -v '^FIGURE ' | tail -1 | grep -qx 'BENCH PASS' \
		&& ! grep -q 'BENCH FAIL' $@.part && mv $@.part $@ \
		|| (grep -m1 'BENCH FAIL' $@.part || tail -3 $@.part; echo "run $* fails, see $@.part"; exit 1)

bench: $(BENCH_RUNS:%=$(BENCH_DIR)/run.%.log)
	@for run in $(BENCH_RUNS); do \
		echo "$$run: BENCH PASS, $$(grep -m1 '^- Verilator: cpu' $(BENCH_DIR)/run.$$run.log)"; \
		grep '^FIGURE ' $(BENCH_DIR)/run.$$run.log || true; \
	done

reference:
	python3 model/etu_reference.py vectors tests/cases
	python3 model/etu_reference.py check
