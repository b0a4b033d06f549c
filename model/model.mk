MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_ROOT := $(abspath $(MODEL_DIR)/..)
MODEL_BUILD ?= $(MODEL_ROOT)/build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
PYTHON ?= python3

MURPHI_CHECKS := cell_move cell_move_slots buffer_pipeline
MURPHI_BROKEN := $(foreach n,1 2 3 4 5 6,cell_move_broken$(n)) $(foreach n,1 2 3 4,buffer_pipeline_broken$(n))

.PHONY: model model-broken vectors model-test

model: $(MURPHI_CHECKS:%=$(MODEL_BUILD)/%.pass)

model-broken: $(MURPHI_BROKEN:%=$(MODEL_BUILD)/%.fail)

# variants are the model with its constants replaced
$(MODEL_BUILD)/cell_move.m: $(MODEL_DIR)/murphi/cell_move.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/cell_move_slots.m: $(MODEL_DIR)/murphi/cell_move.m
	@mkdir -p $(@D)
	sed -e 's/^  INSTANCES: 2;/  INSTANCES: 1;/' -e 's/^  SLOTS: 1;/  SLOTS: 2;/' $< > $@

$(MODEL_BUILD)/buffer_pipeline.m: $(MODEL_DIR)/murphi/buffer_pipeline.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/cell_move_broken%.m: $(MODEL_DIR)/murphi/cell_move.m
	@mkdir -p $(@D)
	sed -e 's/^  BROKEN: 0;/  BROKEN: $*;/' $< > $@

$(MODEL_BUILD)/buffer_pipeline_broken%.m: $(MODEL_DIR)/murphi/buffer_pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^  BROKEN: 0;/  BROKEN: $*;/' $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a pass needs a clean exit, the verdict line and every cover point hit
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.run
	@rm -f $@
	@start=$$(date +%s); \
	status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	echo "seconds $$(( $$(date +%s) - start ))" >> $(MODEL_BUILD)/$*.log; \
	if [ $$status -ne 0 ]; then echo "$*: FAILED (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "$*: no verdict"; exit 1; }; \
	if grep -q "hit 0 times" $(MODEL_BUILD)/$*.log; then echo "$*: a cover point was never reached"; exit 1; fi; \
	grep -E "states,|hit [0-9]+ times" $(MODEL_BUILD)/$*.log | sed "s/^[[:space:]]*/$*: /"; \
	touch $@

# a broken variant must stop on a property, not on a crash or the time limit
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.run
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "1 error(s) found" $(MODEL_BUILD)/$*.log; then \
	  echo "$*: the broken rule was not caught (exit $$status)"; exit 1; fi; \
	echo "$*: caught, $$(grep -m1 -E 'failed|violated|deadlock' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"; \
	touch $@

vectors:
	cd $(MODEL_ROOT) && $(PYTHON) model/vectors.py

model-test:
	cd $(MODEL_ROOT) && for test in model/test_*.py; do $(PYTHON) $$test || exit 1; done
