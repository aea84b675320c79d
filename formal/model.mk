# ----------------------------------------------------------------------
# model.mk    Murphi checks of slot ownership and write pipeline
# ----------------------------------------------------------------------

FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_DIR  ?= $(patsubst %formal,%build/formal,$(FORMAL_DIR))
MODELS     := slot_ownership write_pipeline

RUMUR      ?= rumur
MODEL_CC   ?= cc

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: $(FORMAL_DIR)/%.m | $(MODEL_DIR)
	$(RUMUR) --threads 2 --colour off --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A run past five minutes fails, because the model must then be cut down.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout 300 $< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	mv $@.run $@
	grep -A 6 '^Status' $@
