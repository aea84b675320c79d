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

# ----------------------------------------------------------------------
# Row crossing proofs
# ----------------------------------------------------------------------

# The sby files read the RTL from a staging folder, which also holds the
# mutants made from rtl/row_cdc.sv and rtl/cdc_reset.sv. Each proof must
# pass, and fresh_bounded must find no counterexample within its depth
# with either clock free to stop. Each control run must fail: two free
# the fe request and pending flag as the core domain sees them,
# fresh_control releases the core half without waiting for the fe
# answer, and hold_control leaves the pending flags out of the crossing
# resets.
PROVE_DIR    ?= $(MODEL_DIR)/row_cdc
PROVE_CPUS   ?= 8-9
PROVE_RTL    := row_cdc hist hist_ram clock_gate cdc_reset reset_sync sync_2ff
PROVE_TASKS  := strong_prove equiv_prove equiv_f1c3 equiv_f3c8 equiv_settle strong_settle pulse_prove hold_prove hold_settle fresh_bounded
PROVE_FAILS  := equiv_control pulse_control fresh_control hold_control
SBY          ?= sby

.PHONY: prove
prove:
	rm -rf $(PROVE_DIR)
	mkdir -p $(PROVE_DIR)
	cp $(FORMAL_DIR)/row_cdc/* $(PROVE_DIR)/
	cp $(PROVE_RTL:%=$(FORMAL_DIR)/../rtl/%.sv) $(PROVE_DIR)/
	sed -e 's/^module row_cdc (/module row_cdc_mutant (/' \
	    -e 's/end else if (out_valid \&\& out_ready) begin/end else if (1'"'"'b1 \&\& out_ready) begin/' \
	    $(FORMAL_DIR)/../rtl/row_cdc.sv > $(PROVE_DIR)/row_cdc_mutant.sv
	grep -q "1'b1 && out_ready" $(PROVE_DIR)/row_cdc_mutant.sv
	sed -e 's/^      if (core_acknowledge)$$/      if (1'"'"'b1)/' \
	    $(FORMAL_DIR)/../rtl/cdc_reset.sv > $(PROVE_DIR)/cdc_reset_early.sv
	grep -q "^      if (1'b1)$$" $(PROVE_DIR)/cdc_reset_early.sv
	sed -e 's/ | fe_pending_seen | fe_pending_late | / | /' -e 's/ | core_pending_seen | core_pending_late | / | /' \
	    $(FORMAL_DIR)/../rtl/cdc_reset.sv > $(PROVE_DIR)/cdc_reset_unheld.sv
	! grep -q "_cross_rst .*_pending_\(seen\|late\)" $(PROVE_DIR)/cdc_reset_unheld.sv
	cd $(PROVE_DIR) && for task in $(PROVE_TASKS); do \
	  taskset -c $(PROVE_CPUS) $(SBY) -f row_take.sby $$task > $$task.out 2>&1 || { tail -n 20 $$task.out; exit 1; }; \
	  echo "PASS $$task"; \
	done
	cd $(PROVE_DIR) && for task in $(PROVE_FAILS); do \
	  if taskset -c $(PROVE_CPUS) $(SBY) -f row_take.sby $$task > $$task.out 2>&1; then \
	    echo "FAIL $$task: the control run passed"; exit 1; \
	  fi; \
	  grep -q "DONE (FAIL" $$task.out || { echo "FAIL $$task: no counterexample"; exit 1; }; \
	  echo "PASS $$task: failed as expected"; \
	done
	cd $(PROVE_DIR) && taskset -c $(PROVE_CPUS) $(SBY) -f miter.sby miter_prove > miter_prove.out 2>&1 \
	  || { tail -n 20 miter_prove.out; exit 1; }
	@echo "PASS miter_prove"
