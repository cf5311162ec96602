# Protocol models (rumur), run by make model outside CI

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODELS := ftab_pipeline reseq

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4

# -mcx16 for the verifier's 128-bit compare-and-swap. No -march=native,
# which gcc 12 miscompiles.
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model
.SECONDARY:
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) > /dev/null || (echo "rumur not found: apt-get install rumur"; exit 1)
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A model that runs past five minutes has to be cut down, so it fails here.
# An error, a deadlock or a cover that was never hit gives a non-zero exit.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout 300 ./$< > $@.tmp 2>&1 || (tail -40 $@.tmp; exit 1)
	mv $@.tmp $@
	@grep -E "states,|cover" $@
