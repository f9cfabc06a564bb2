BENCH_DIR ?= build/tb
BENCH_PROGRAM := $(BENCH_DIR)/obj/etu_tb
BENCH_SOURCES := tb/etu_tb.sv
BENCH_MODELS := $(wildcard tb/models/*.v) $(wildcard tb/cells/*.v)
BENCH_RTL := $(wildcard rtl/*.v)
BENCH_PERIOD_NS := 1.0
BENCH_JOBS ?= 4

BENCH_RUNS := workload latency resets order schedule enables errors bist axi traffic arm_release reset_pins
BENCH_ARGS_workload := +test=workload +seed=1
BENCH_ARGS_latency := +test=latency +seed=2
BENCH_ARGS_resets := +test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3
BENCH_ARGS_order := +test=order +seed=4
BENCH_ARGS_schedule := +test=schedule +seed=5
BENCH_ARGS_enables := +test=enables +seed=6
BENCH_ARGS_errors := +test=errors +seed=7 +verilator+rand+reset+2 +verilator+seed+4
BENCH_ARGS_bist := +test=bist +seed=8
BENCH_ARGS_axi := +test=axi +seed=9
BENCH_ARGS_traffic := +test=traffic +seed=10
BENCH_ARGS_arm_release := +test=arm_release +seed=11
BENCH_ARGS_reset_pins := +test=reset_pins +seed=12

.PHONY: bench bench-selftest reference

$(BENCH_PROGRAM): $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL) $(wildcard tests/cases/*.hex)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
		--top-module etu_tb -Mdir $(BENCH_DIR)/obj -o etu_tb -j $(BENCH_JOBS) -MAKEFLAGS OBJCACHE= \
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

# planted RTL faults, the run that must find each and the start of its failure
BENCH_CASES := bist_done_early bist_short ahead_kept ahead_lost egress_tail arm_release reset_pins barrier_refusal tag_jump
BENCH_CASE_RUN_bist_done_early := bist
BENCH_CASE_EXPECT_bist_done_early := BENCH FAIL test_bist_done is high in 17 cycles of the BIST reset
BENCH_CASE_RUN_bist_short := bist
BENCH_CASE_EXPECT_bist_short := BENCH FAIL BIST holds link_in_reset for 3858 cycles
BENCH_CASE_RUN_ahead_kept := workload
BENCH_CASE_EXPECT_ahead_kept := BENCH FAIL local output moves
BENCH_CASE_RUN_ahead_lost := enables
BENCH_CASE_EXPECT_ahead_lost := BENCH FAIL lane 1 delivers .* of link 3 tag .*, expected .* of link 2 step
BENCH_CASE_RUN_egress_tail := traffic
BENCH_CASE_EXPECT_egress_tail := BENCH FAIL frame .* on link 0, the core sent
BENCH_CASE_RUN_arm_release := arm_release
BENCH_CASE_EXPECT_arm_release := BENCH FAIL enable change to step .* is armed (STATUS .*) while steps up to .* are released without go
BENCH_CASE_RUN_reset_pins := reset_pins
BENCH_CASE_EXPECT_reset_pins := BENCH FAIL link[0-7]_.* is high while link_in_reset is high
BENCH_CASE_RUN_barrier_refusal := arm_release
BENCH_CASE_EXPECT_barrier_refusal := BENCH FAIL cancels written .* cycles before the edge beat of their target both let the change through without a flag
BENCH_CASE_RUN_tag_jump := traffic
BENCH_CASE_EXPECT_tag_jump := BENCH FAIL lane 2 delivers .* of link 5 tag .*, expected .* of link 5 step

bench-selftest: $(BENCH_CASES:%=$(BENCH_DIR)/cases/%.found)
	@cat $^

$(BENCH_DIR)/cases/%/obj/etu_tb: tests/cases/etu_tb_%.patch $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL) $(wildcard tests/cases/*.hex)
	rm -rf $(BENCH_DIR)/cases/$*
	mkdir -p $(BENCH_DIR)/cases/$*/rtl
	cp $(BENCH_RTL) $(BENCH_DIR)/cases/$*/rtl/
	patch --quiet --reject-file=- -p1 -d $(BENCH_DIR)/cases/$* < $<
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
		--top-module etu_tb -Mdir $(BENCH_DIR)/cases/$*/obj -o etu_tb -j $(BENCH_JOBS) -MAKEFLAGS OBJCACHE= \
		$(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_DIR)/cases/$*/rtl/*.v > $(BENCH_DIR)/cases/$*/build.log 2>&1 \
		|| (tail -20 $(BENCH_DIR)/cases/$*/build.log; exit 1)

$(BENCH_DIR)/cases/%.found: $(BENCH_DIR)/cases/%/obj/etu_tb
	@rm -f $@
	@log=$(BENCH_DIR)/cases/$*/run.log; \
	$< $(BENCH_ARGS_$(BENCH_CASE_RUN_$*)) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log; then echo "bench: planted fault $* passes run $(BENCH_CASE_RUN_$*), see $$log" >&2; exit 1; fi; \
	grep -q '^$(BENCH_CASE_EXPECT_$*)' $$log || { echo "bench: case $* stopped on another failure, see $$log" >&2; grep -m1 'BENCH FAIL' $$log >&2; exit 1; }; \
	echo "bench case $*: run $(BENCH_CASE_RUN_$*) fails with \"$$(grep -m1 '^BENCH FAIL' $$log)\"" > $@

reference:
	python3 model/etu_reference.py vectors tests/cases
	python3 model/etu_reference.py check
