MODEL_DIR := build/model
MODELS := pwb_protocol pwb_pick pwb_protection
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

# REJECTED RULES
# Each copy of the protection model sets one rule or bound back and must
# fail with the message given, so that its check is seen to fail.
REJECTED := far_rx bound
far_rx_EDIT := s/^  ROTATION_NEEDS_FAR_RX: true;/  ROTATION_NEEDS_FAR_RX: false;/
far_rx_MESSAGE := word sent after the far end's removal was known is lost
bound_EDIT := s/^  RESTORE_BOUND: 6;/  RESTORE_BOUND: 5;/
bound_MESSAGE := rotation stays empty while a member is healthy

.PHONY: model-rejected
model-rejected: $(addprefix $(MODEL_DIR)/pwb_protection_,$(addsuffix .rejected,$(REJECTED)))

.SECONDARY: $(addprefix $(MODEL_DIR)/pwb_protection_,$(REJECTED) $(addsuffix .m,$(REJECTED)) $(addsuffix .c,$(REJECTED)))

$(MODEL_DIR)/pwb_protection_%.m: model/pwb_protection.m
	mkdir -p $(MODEL_DIR)
	sed "$($*_EDIT)" $< > $@
	! cmp -s $< $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/pwb_protection_%.rejected: $(MODEL_DIR)/pwb_protection_%
	! timeout 300 $< > $@.part 2>&1
	grep -q "$($*_MESSAGE)" $@.part || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	grep -h 'Assertion failed' $@
