PIPELINE_BUILD := build/rtl_step/model
PIPELINE_MODEL := model/etu_pipeline.m
PIPELINE_TIMEOUT := 300
PIPELINE_THREADS := 3
PIPELINE_RUMUR := rumur --deadlock-detection stuttering --quiet
PIPELINE_CC := cc -O2 -mcx16 -pthread

# planted faults and the error that each must raise
PIPELINE_CASES := closed_flag eager_edge
PIPELINE_CASE_FILES := $(foreach case,$(PIPELINE_CASES),$(PIPELINE_BUILD)/planted/$(case))

# a lane that finishes a step leaves its closed flag standing
PIPELINE_PLANT_closed_flag := /b.closed\[now.port\[link\].lane_tag\] := false;/d
PIPELINE_EXPECT_closed_flag := lane left a frame of its step behind

# the edge beat test takes the last flit of a step as moved before it moves
PIPELINE_PLANT_eager_edge := s/(drain_left = 1 & moved)/drain_left = 1/
PIPELINE_EXPECT_eager_edge := edge beat ahead of a frame of the step before

.PHONY: model-pipeline model-pipeline-selftest pipeline-rumur
.SECONDARY: $(PIPELINE_BUILD)/etu_pipeline.verifier $(PIPELINE_CASE_FILES:=.verifier) $(PIPELINE_CASE_FILES:=.m)

model: model-pipeline

model-selftest: model-pipeline-selftest

model-pipeline: $(PIPELINE_BUILD)/etu_pipeline.result
	@cat $<

pipeline-rumur:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install -y rumur)" >&2; exit 1; }

$(PIPELINE_BUILD)/etu_pipeline.verifier: $(PIPELINE_MODEL) | pipeline-rumur
	@mkdir -p $(@D)
	$(PIPELINE_RUMUR) --threads $(PIPELINE_THREADS) --output $(@:.verifier=.c) $<
	$(PIPELINE_CC) -o $@ $(@:.verifier=.c)

# kept only when the verifier exits cleanly with no error and a state count
$(PIPELINE_BUILD)/etu_pipeline.result: $(PIPELINE_BUILD)/etu_pipeline.verifier
	@rm -f $@
	@echo "model: etu_pipeline, time-out $(PIPELINE_TIMEOUT) s"
	@log=$(@:.result=.log); status=0; \
	timeout $(PIPELINE_TIMEOUT) $< > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: etu_pipeline timed out, see $$log" >&2; exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  grep -A2 'error trace for' $$log >&2; \
	  echo "model: etu_pipeline failed (exit $$status), see $$log" >&2; exit 1; \
	fi; \
	grep -q 'No error found' $$log || { echo "model: no result in $$log" >&2; exit 1; }; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$' $$log) || \
	  { echo "model: no state count in $$log" >&2; exit 1; }; \
	echo "etu_pipeline:" $$summary > $@

# each planted fault must be found with its own error
model-pipeline-selftest: $(PIPELINE_CASE_FILES:=.found)
	@cat $^

$(PIPELINE_BUILD)/planted/%.m: $(PIPELINE_MODEL)
	@mkdir -p $(@D)
	sed '$(PIPELINE_PLANT_$*)' $< > $@
	! cmp -s $< $@

$(PIPELINE_BUILD)/planted/%.verifier: $(PIPELINE_BUILD)/planted/%.m | pipeline-rumur
	$(PIPELINE_RUMUR) --threads $(PIPELINE_THREADS) --output $(@:.verifier=.c) $<
	$(PIPELINE_CC) -o $@ $(@:.verifier=.c)

$(PIPELINE_BUILD)/planted/%.found: $(PIPELINE_BUILD)/planted/%.verifier
	@rm -f $@
	@log=$(@:.found=.log); status=0; \
	timeout $(PIPELINE_TIMEOUT) $< > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "model: planted fault $* was not found, see $$log" >&2; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "model: planted fault $* did not run to an error (exit $$status), see $$log" >&2; exit 1; fi; \
	grep -q 'Assertion failed: .*$(PIPELINE_EXPECT_$*)' $$log || \
	  { echo "model: planted fault $* raised another error, see $$log" >&2; exit 1; }; \
	echo "etu_pipeline planted fault $* found: $(PIPELINE_EXPECT_$*)" > $@
