RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_BUILD := build/model
MODEL_TIMEOUT := 300

MURPHI_MODELS := ctx_protocol tag_pipeline

# each switch set to false gives a rule that must fail
ctx_protocol_SWITCHES := TABLE_AND_RUNNING_STATE ONE_PACKET_MINIMUM PIN_CHECKS_LINE \
	EVICTION_RELOOKUP EVICTION_READS_TABLE
tag_pipeline_SWITCHES := FILL_WAITS_FOR_PORT FILL_WAITS_UNTIL_FREE FORWARD_FROM_WRITES

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off

.PHONY: model model-murphi model-switches model-python

model: model-murphi model-switches

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

model-murphi: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MURPHI_MODELS); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    grep -A3 "error trace for" $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name FAILED (status $$status), see $(MODEL_BUILD)/$$name.log"; exit 1; \
	  fi; \
	done

# the first plan's rules are run too, so that every check is seen to fail
model-switches:
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MURPHI_MODELS); do \
	  switches="$(ctx_protocol_SWITCHES)"; \
	  [ $$name = tag_pipeline ] && switches="$(tag_pipeline_SWITCHES)"; \
	  for switch in $$switches; do \
	    variant=$(MODEL_BUILD)/$${name}_$$switch; \
	    sed "s/^  $$switch : true;/  $$switch : false;/" model/murphi/$$name.m > $$variant.m; \
	    grep -q "^  $$switch : false;" $$variant.m || { echo "no switch $$switch in $$name"; exit 1; }; \
	    $(RUMUR) $(RUMUR_FLAGS) --output $$variant.c $$variant.m > /dev/null || exit 1; \
	    $(MODEL_CC) -O2 -mcx16 -o $$variant.verifier $$variant.c -lpthread || exit 1; \
	    timeout $(MODEL_TIMEOUT) $$variant.verifier > $$variant.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 1 ] || ! grep -q "error(s) found" $$variant.log; then \
	      echo "model $$name with $$switch false found no counterexample (status $$status)"; exit 1; \
	    fi; \
	    echo "model $$name with $$switch false: $$(grep -A2 'error trace for' $$variant.log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
	  done; \
	done

model-python:
	cd model && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider test_txs_model.py
