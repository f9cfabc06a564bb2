MESSAGES_BUILD := build/model
MESSAGES_MODEL := model/etu_messages.m
MESSAGES_CHIPS := 2 3
MESSAGES_TIMEOUT := 300
MESSAGES_RUMUR := rumur --deadlock-detection stuck --quiet
MESSAGES_CC := cc -O2 -mcx16 -pthread
MESSAGES_RESULTS := $(foreach chips,$(MESSAGES_CHIPS),$(MESSAGES_BUILD)/etu_messages_$(chips)chips.result)

# planted faults and the error that each must raise
MESSAGES_CASES := lane_early closing_token tag_alias bist_after_token router_ignores_reset
MESSAGES_EXPECT_lane_early := frame left behind by the lane
MESSAGES_EXPECT_closing_token := token out of sequence
MESSAGES_EXPECT_tag_alias := lane tag out of range
MESSAGES_EXPECT_bist_after_token := every token that a chip waits for is on its way
MESSAGES_EXPECT_router_ignores_reset := credits conserved

.PHONY: model model-messages model-selftest model-messages-selftest messages-rumur
.SECONDARY: $(MESSAGES_RESULTS:.result=.verifier) $(MESSAGES_RESULTS:.result=.m) \
  $(foreach case,$(MESSAGES_CASES),$(MESSAGES_BUILD)/cases/$(case).verifier $(MESSAGES_BUILD)/cases/$(case).m)

model: model-messages

model-selftest: model-messages-selftest

model-messages: $(MESSAGES_RESULTS)
	@cat $^

messages-rumur:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install -y rumur)" >&2; exit 1; }

# one run at a time, since each takes four threads
$(MESSAGES_BUILD)/etu_messages_3chips.result: | $(MESSAGES_BUILD)/etu_messages_2chips.result

# configuration
$(MESSAGES_BUILD)/etu_messages_%chips.m: $(MESSAGES_MODEL)
	@mkdir -p $(@D)
	sed 's/^  CHIPS: [0-9]*;/  CHIPS: $*;/' $< > $@
	grep -q '^  CHIPS: $*;$$' $@

# verifier
$(MESSAGES_BUILD)/etu_messages_%chips.verifier: $(MESSAGES_BUILD)/etu_messages_%chips.m | messages-rumur
	$(MESSAGES_RUMUR) --threads 4 --output $(@:.verifier=.c) $<
	$(MESSAGES_CC) -o $@ $(@:.verifier=.c)

# run, kept only when it ends with no error and a state count
$(MESSAGES_BUILD)/etu_messages_%chips.result: $(MESSAGES_BUILD)/etu_messages_%chips.verifier
	@rm -f $@
	@echo "model: etu_messages with $* chips, time-out $(MESSAGES_TIMEOUT) s"
	@log=$(@:.result=.log); status=0; \
	timeout $(MESSAGES_TIMEOUT) $< > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: etu_messages with $* chips timed out, see $$log" >&2; exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  grep -A2 'error trace for\|not hit' $$log >&2; \
	  echo "model: etu_messages with $* chips failed (exit $$status), see $$log" >&2; exit 1; \
	fi; \
	grep -q 'No error found' $$log || { echo "model: no result in $$log" >&2; exit 1; }; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$' $$log) || \
	  { echo "model: no state count in $$log" >&2; exit 1; }; \
	echo "etu_messages, $* chips:" $$summary > $@

# each planted fault must be found, with its own error
model-messages-selftest: $(foreach case,$(MESSAGES_CASES),$(MESSAGES_BUILD)/cases/$(case).found)
	@cat $^

$(MESSAGES_BUILD)/cases/%.m: tests/cases/etu_messages_%.patch $(MESSAGES_MODEL)
	@mkdir -p $(@D)
	patch --quiet --reject-file=- --output=- $(MESSAGES_MODEL) $< > $@.new
	mv $@.new $@

# one thread, so that the first error found is always the same
$(MESSAGES_BUILD)/cases/%.verifier: $(MESSAGES_BUILD)/cases/%.m | messages-rumur
	$(MESSAGES_RUMUR) --threads 1 --output $(@:.verifier=.c) $<
	$(MESSAGES_CC) -o $@ $(@:.verifier=.c)

$(MESSAGES_BUILD)/cases/%.found: $(MESSAGES_BUILD)/cases/%.verifier
	@rm -f $@
	@log=$(@:.found=.log); status=0; \
	timeout $(MESSAGES_TIMEOUT) $< > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "model: planted fault $* was not found, see $$log" >&2; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "model: case $* did not run to an error (exit $$status), see $$log" >&2; exit 1; fi; \
	grep -q '$(MESSAGES_EXPECT_$*)' $$log || { echo "model: case $* stopped on another error, see $$log" >&2; exit 1; }; \
	echo "etu_messages case $*: found \"$(MESSAGES_EXPECT_$*)\"" > $@
