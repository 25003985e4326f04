MODEL_DIR := build/model
MODELS := pwb_protocol pwb_pick pwb_protection
MODEL_THREADS ?= 4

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
# Each copy of a model sets one rule, decision or bound back and must fail
# with the message given, so that its check is seen to fail.
PROTECTION_REJECTED := far_rx bound
pwb_protection_far_rx_EDIT := s/^  ROTATION_NEEDS_FAR_RX: true;/  ROTATION_NEEDS_FAR_RX: false;/
pwb_protection_far_rx_MESSAGE := word sent after the far end's removal was known is lost
pwb_protection_bound_EDIT := s/^  RESTORE_BOUND: 6;/  RESTORE_BOUND: 5;/
pwb_protection_bound_MESSAGE := rotation stays empty while a member is healthy

PROTOCOL_REJECTED := flush loss_head swap offer_held swap_release arrival
pwb_protocol_flush_EDIT := s/^  FLUSH_DRAINS: true;/  FLUSH_DRAINS: false;/
pwb_protocol_flush_MESSAGE := release of a slot that is not reserved
pwb_protocol_loss_head_EDIT := s/^  LOSS_NEEDS_HEAD: true;/  LOSS_NEEDS_HEAD: false;/
pwb_protocol_loss_head_MESSAGE := expected number never passes the far end
pwb_protocol_swap_EDIT := s/^  SWAP_UNSTARTED: true;/  SWAP_UNSTARTED: false;/
pwb_protocol_swap_MESSAGE := stored fragment declared lost
pwb_protocol_offer_held_EDIT := s/^  OFFER_SKIPS_HELD: true;/  OFFER_SKIPS_HELD: false;/
pwb_protocol_offer_held_MESSAGE := an offer names a stored slot
pwb_protocol_swap_release_EDIT := s/^  SWAP_KEEPS_SLOT: true;/  SWAP_KEEPS_SLOT: false;/
pwb_protocol_swap_release_MESSAGE := slot released before its fragment was played

# At two slots the pool holds at most one slot while the pick holds a head, so
# offers in arrival order need a third slot to differ from offers by sequence.
pwb_protocol_arrival_EDIT := s/^  OFFER_BY_SEQUENCE: true;/  OFFER_BY_SEQUENCE: false;/;s/^  SLOTS: 2;/  SLOTS: 3;/
pwb_protocol_arrival_MESSAGE := stored fragment declared lost

REJECTED := $(addprefix pwb_protection_,$(PROTECTION_REJECTED)) $(addprefix pwb_protocol_,$(PROTOCOL_REJECTED))

.PHONY: model-rejected
model-rejected: $(addprefix $(MODEL_DIR)/,$(addsuffix .rejected,$(REJECTED)))

.SECONDARY: $(addprefix $(MODEL_DIR)/,$(REJECTED) $(addsuffix .m,$(REJECTED)) $(addsuffix .c,$(REJECTED)))

$(MODEL_DIR)/pwb_protection_%.m: model/pwb_protection.m
	mkdir -p $(MODEL_DIR)
	sed "$(pwb_protection_$*_EDIT)" $< > $@
	! cmp -s $< $@

$(MODEL_DIR)/pwb_protocol_%.m: model/pwb_protocol.m
	mkdir -p $(MODEL_DIR)
	sed "$(pwb_protocol_$*_EDIT)" $< > $@
	! cmp -s $< $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_DIR)/%.rejected: $(MODEL_DIR)/%
	! timeout 300 $< > $@.part 2>&1
	grep -q "$($*_MESSAGE)" $@.part || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	grep -h 'failed' $@
