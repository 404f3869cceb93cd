BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 4
# the pipeline model's liveness part takes up to 260 s with the release 1.3 map-out
TIME_LIMIT := 450

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck

MODELS := rbc_protocol rbc_commit_pipe

PROTOCOL_RULES := PAD_AT_TARGET PAD_LAST_WORD_ONLY DRAM_WRITE_ORDER \
	DROP_DONE_IN_RECOVERY LINK_RESET_RETX RECOVERY_ENDS_AT_INIT \
	RRB_FREE_AT_DRAM_INIT REPLAY_KEEPS_RECORD RETX_FOLLOWS_EXPECTED \
	JOURNAL_DOUBLE_FALLBACK STALE_READ_DISCARD JOURNAL_MAP_OUT \
	REPLAY_PASSES_MAPPED
PIPE_RULES := COMMIT_ONE_AT_A_TIME IRQ_AFTER_COMMIT JOURNAL_PORT_ORDER \
	REPLAY_KEEPS_RECORD REPLAY_TO_JOURNAL_END JOURNAL_DOUBLE_FALLBACK \
	STALE_READ_DISCARD JOURNAL_MAP_OUT

.PHONY: model findings clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

# each rule switched off alone must give a counterexample
findings: $(PROTOCOL_RULES:%=$(BUILD)/rbc_protocol_without_%.trace) \
	$(PIPE_RULES:%=$(BUILD)/rbc_commit_pipe_without_%.trace)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/rbc_protocol_without_%.m: rbc_protocol.m | $(BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $@

$(BUILD)/rbc_commit_pipe_without_%.m: rbc_commit_pipe.m | $(BUILD)
	sed 's/^  $*: true;/  $*: false;/' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run that reports an error or does not finish in time fails the target
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.part 2>&1 || { tail -n 30 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@

# a liveness failure is reported without the words error trace
$(BUILD)/%.trace: $(BUILD)/%
	! timeout $(TIME_LIMIT) $< > $@.part 2>&1
	grep -q -e "error trace" -e "liveness property .* violated" $@.part
	mv $@.part $@
	sed -n -e '/error trace for/{n;n;p;}' -e '/liveness property .* violated/p' $@

clean:
	rm -f $(BUILD)/rbc_*
