# ============================================================================
# model.mk                      Protocol models, reference model and cases
# ============================================================================

MODEL_BUILD   := $(BUILD)/model
MODEL_CPUS    ?= 13,14
MODEL_THREADS := 2
MODEL_LIMIT   := 300
MURPHI_MODELS := tme_messages tme_bank_pipe
RUMUR         ?= rumur
MODEL_CC      ?= gcc

.PHONY: model model-test cases model-force

# ----------------------------------------------------------------------------
# Murphi models
# ----------------------------------------------------------------------------

model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.log)

# The message model steps by events, so a state with no move is a deadlock.
# The pipeline model steps by clock cycles, so a cycle that changes nothing
# is one as well.
$(MODEL_BUILD)/tme_messages.c:  DEADLOCK := stuck
$(MODEL_BUILD)/tme_bank_pipe.c: DEADLOCK := stuttering

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK) \
	    --value-type int16_t --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or an error trace fails here. Only the checker's own
# closing line counts as a pass.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin model-force
	timeout $(MODEL_LIMIT) taskset -c $(MODEL_CPUS) $< > $@ 2>&1
	grep -q "No error found" $@
	grep "rules fired in" $@ | tail -n 1

model-force:

.SECONDARY: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.c) $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.bin)

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) model/test_tme_ref.py

cases:
	$(PYTHON) model/gen_cases.py --output tests/cases/bench.data
