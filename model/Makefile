SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
MODEL_BUILD ?= ../build/model

MODELS := messages visit visit3
FAILING := visit_no_claim visit3_no_claim visit3_no_bar
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck
CHECKER_CFLAGS := -O2 -mcx16 -pthread

.PHONY: all model $(addprefix run-,$(MODELS) $(FAILING))

all: model

model: $(addprefix run-,$(MODELS) $(FAILING))

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: %.m | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(CHECKER_CFLAGS) -o $@ $<

# cycle model at 3 queues, cut down to finish within the time limit
$(MODEL_BUILD)/visit3.m: visit.m | $(MODEL_BUILD)
	sed -e 's/^  QueueCount: 2;$$/  QueueCount: 3;/' \
	  -e 's/^  OtherCreditTotal: 2;$$/  OtherCreditTotal: 1;/' \
	  -e 's/^  ToggledQueues: QueueCount;$$/  ToggledQueues: 1;/' \
	  -e 's/^  PendingClearsOnly: false;$$/  PendingClearsOnly: true;/' $< > $@
	test $$(grep -c -E '^  (QueueCount: 3|OtherCreditTotal: 1|ToggledQueues: 1|PendingClearsOnly: true);$$' $@) = 4

# broken variants
$(MODEL_BUILD)/visit_no_claim.m: visit.m
$(MODEL_BUILD)/visit3_no_claim.m: $(MODEL_BUILD)/visit3.m
$(MODEL_BUILD)/visit_no_claim.m $(MODEL_BUILD)/visit3_no_claim.m: | $(MODEL_BUILD)
	sed 's/^  ClaimUsed: true;$$/  ClaimUsed: false;/' $< > $@
	grep -q '^  ClaimUsed: false;$$' $@

$(MODEL_BUILD)/visit3_no_bar.m: $(MODEL_BUILD)/visit3.m
	sed 's/^  ClaimBars: true;$$/  ClaimBars: false;/' $< > $@
	grep -q '^  ClaimBars: false;$$' $@

# a run past the time limit fails like any other error
$(addprefix run-,$(MODELS)): run-%: $(MODEL_BUILD)/%
	timeout $(TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "$*: model check failed"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	echo "$*: $$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"

# the cycle model without the claim, or with a claim that lets other queues fetch, must fail its overtaking bound
$(addprefix run-,$(FAILING)): run-%: $(MODEL_BUILD)/%
	! timeout $(TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q 'Assertion failed: .*waiting queue overtaken too often' $(MODEL_BUILD)/$*.log
	echo "$*: waiting queue overtaken too often, as expected"
