SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
MODEL_BUILD ?= ../build/model

MODELS := messages visit
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck
CHECKER_CFLAGS := -O2 -mcx16 -pthread

.PHONY: all model $(addprefix run-,$(MODELS)) run-visit-no-claim

all: model

model: $(addprefix run-,$(MODELS)) run-visit-no-claim

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: %.m | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(CHECKER_CFLAGS) -o $@ $<

# a run past the time limit fails like any other error
$(addprefix run-,$(MODELS)): run-%: $(MODEL_BUILD)/%
	timeout $(TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 60 $(MODEL_BUILD)/$*.log; echo "$*: model check failed"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	echo "$*: $$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"

# the cycle model without the fetch claim must fail its overtaking bound
$(MODEL_BUILD)/visit_no_claim.m: visit.m | $(MODEL_BUILD)
	sed 's/^  ClaimUsed: true;$$/  ClaimUsed: false;/' $< > $@
	grep -q '^  ClaimUsed: false;$$' $@

$(MODEL_BUILD)/visit_no_claim.c: $(MODEL_BUILD)/visit_no_claim.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

run-visit-no-claim: $(MODEL_BUILD)/visit_no_claim
	! timeout $(TIME_LIMIT) $< > $(MODEL_BUILD)/visit_no_claim.log 2>&1
	grep -q 'Assertion failed: .*waiting queue overtaken too often' $(MODEL_BUILD)/visit_no_claim.log
	echo "visit without the claim: waiting queue overtaken too often, as expected"
