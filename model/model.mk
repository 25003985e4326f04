MODEL_DIR := build/model
MODELS := pwb_protocol pwb_pick
MODEL_THREADS ?= 8

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: model/%.m
	command -v rumur >/dev/null || apt-get install -y -qq rumur
	mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A model that needs more than five minutes fails and must be cut down.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout 300 $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	grep -h 'states,' $@
