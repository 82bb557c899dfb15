BUILD := ../build/model
THREADS := 4
CFLAGS := -std=c11 -O2 -mcx16
LIMIT := 300

MODELS := messages pipeline

messages_FLAGS := --deadlock-detection stuck
pipeline_FLAGS :=

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) $($*_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# a verifier that finds an error, or runs past five minutes, fails the target
$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E "states, .* rules fired" $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)

.PHONY: all clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%
