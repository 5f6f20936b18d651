# Protocol models

MODEL_DIR := build/model
MODEL_TIMEOUT := 300
MODEL_THREADS := 2
MODELS := nbw ring ring_send

.PHONY: model model-faults

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODELS)))

# generate, compile and run one model
# The verifier exits with 0 only when it found no error, and the log must also say so, so a crash or a
# time-out is never taken as a pass.
$(MODEL_DIR)/%.pass: model/%.m mk/model.mk
	@mkdir -p $(MODEL_DIR)
	@echo "model $*: generating"
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	gcc -O2 -mcx16 -std=c11 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@echo "model $*: checking (time-out $(MODEL_TIMEOUT) s)"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_DIR)/$*.log | tail -1; \
	echo "model $*: exit $$status after $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL (time-out)"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  grep -A2 'error trace for' $(MODEL_DIR)/$*.log; \
	  echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi
	@echo "model $*: PASS"
	@touch $@

# planted faults, each of which must give a counterexample
MODEL_FAULTS := nbw_hold nbw_odd nbw_epoch nbw_wrap nbw_reset_even ring_full ring_epoch ring_wrap \
  ring_send_late_count ring_send_rise ring_send_no_cut

fault_model_nbw_hold := nbw
fault_sed_nbw_hold := s/^  HOLD: 2;/  HOLD: 0;/
fault_model_nbw_odd := nbw
fault_sed_nbw_odd := s/value = first_count & value % 2 = 0/value = first_count/
fault_model_nbw_epoch := nbw
fault_sed_nbw_epoch := s/ & epoch = first_epoch then/ then/
fault_model_nbw_wrap := nbw
fault_sed_nbw_wrap := s/^  MESSAGES_PER_READ: 1;/  MESSAGES_PER_READ: 2;/
fault_model_nbw_reset_even := nbw
fault_sed_nbw_reset_even := /rule "NoC reset"/,/^end;/s/counter := 1;/counter := 0;/
fault_model_ring_full := ring
fault_sed_ring_full := s/% POINTER_MOD >= DEPTH;/% POINTER_MOD > DEPTH;/
fault_model_ring_epoch := ring
fault_sed_ring_epoch := s/ | epoch != first_epoch | / | /
fault_model_ring_wrap := ring
fault_sed_ring_wrap := s/noc_resets_in_read < EPOCH_MOD - 1)/noc_resets_in_read < EPOCH_MOD)/;s/^  noc_resets_in_read: 0..EPOCH_MOD-1;/  noc_resets_in_read: 0..EPOCH_MOD;/
fault_model_ring_send_late_count := ring_send
fault_sed_ring_send_late_count := s/return (noc_resets + 1) % EPOCH_MOD;/return noc_resets;/;s/ | rise | / | /
fault_model_ring_send_rise := ring_send
fault_sed_ring_send_rise := s/ | rise | / | /
fault_model_ring_send_no_cut := ring_send
fault_sed_ring_send_no_cut := /rule "host reset"/,/^end;/{/sender_idle();/d;}

model-faults: $(addprefix $(MODEL_DIR)/fault_,$(addsuffix .caught,$(MODEL_FAULTS)))

$(MODEL_DIR)/fault_%.caught: mk/model.mk model/nbw.m model/ring.m model/ring_send.m
	@mkdir -p $(MODEL_DIR)
	@rm -f $@
	@echo "fault $*: planting in $(fault_model_$*).m"
	@sed -e '$(fault_sed_$*)' model/$(fault_model_$*).m > $(MODEL_DIR)/fault_$*.m
	@if cmp -s model/$(fault_model_$*).m $(MODEL_DIR)/fault_$*.m; then \
	  echo "fault $*: FAIL (the edit matched nothing)"; exit 1; fi
	@rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/fault_$*.c $(MODEL_DIR)/fault_$*.m
	@gcc -O2 -mcx16 -std=c11 -o $(MODEL_DIR)/fault_$* $(MODEL_DIR)/fault_$*.c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/fault_$* > $(MODEL_DIR)/fault_$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "fault $*: FAIL (time-out)"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q 'error(s) found' $(MODEL_DIR)/fault_$*.log; then \
	  echo "fault $*: FAIL (not caught)"; exit 1; fi; \
	grep -A2 'error trace for' $(MODEL_DIR)/fault_$*.log | sed -n 3p; \
	echo "fault $*: caught"
	@touch $@
