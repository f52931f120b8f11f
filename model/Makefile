MAKEFLAGS += --no-builtin-rules
.SECONDARY:

BUILD ?= ../build/model
THREADS ?= 2
LIMIT ?= 300
RUMUR ?= rumur
CC = gcc
CFLAGS = -std=c11 -O2 -mcx16

MODELS = bridge qm

# Each switch breaks one rule of the design in a copy of its model.
FAULTS = \
  bridge.FAULT_KEEP_REQUEST \
  bridge.FAULT_ANSWER_FIRST \
  bridge.FAULT_SHORT_HRST \
  qm.FAULT_PENDING_OVER_WRITE \
  qm.FAULT_DRAIN_IGNORES_ARRIVAL \
  qm.FAULT_WRITE_DRAINED_TAIL \
  qm.FAULT_FREE_BEHIND_TAKE \
  qm.FAULT_BODY_TAKES_E4 \
  qm.FAULT_REFILL_TAKEN_SLOT

# First line of the error that a checker's log reports.
reason = { grep -m1 -A2 "error trace for" $(1) | tail -n1; grep -m1 -e "violated" -e "not hit" $(1); } | sed "s/^[[:space:]]*//"

.PHONY: all faults clean $(MODELS:%=check-%) $(FAULTS:%=fault-%)

all: $(MODELS:%=check-%)

faults: $(FAULTS:%=fault-%)

# CHECKERS

$(BUILD)/%.c: %.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run fails on an error, an unmet cover, a crash or the time limit.
$(MODELS:%=check-%): check-%: $(BUILD)/%.bin
	@log=$(BUILD)/$*.log; status=0; timeout $(LIMIT) $< > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: stopped after $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	  echo "$*: failed with status $$status, $$($(call reason,$$log))"; exit 1; \
	fi; \
	echo "$*: passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log)"

# FAULT RUNS

# One thread explores breadth first, so the counterexample is a shortest one.
$(FAULTS:%=fault-%): fault-%:
	@model=$(word 1,$(subst ., ,$*)); switch=$(word 2,$(subst ., ,$*)); \
	dir=$(BUILD)/faults; log=$$dir/$*.log; mkdir -p $$dir; \
	sed "s/^\(  $$switch:\) false;/\1 true;/" $$model.m > $$dir/$*.m; \
	grep -q "^  $$switch: true;" $$dir/$*.m || { echo "$*: no switch $$switch in $$model.m"; exit 1; }; \
	$(RUMUR) --threads 1 --output $$dir/$*.c $$dir/$*.m > /dev/null && \
	$(CC) $(CFLAGS) -o $$dir/$*.bin $$dir/$*.c -lpthread || exit 1; \
	status=0; timeout $(LIMIT) $$dir/$*.bin > $$log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "error(s) found" $$log; then \
	  echo "$*: no counterexample (status $$status), see $$log"; exit 1; \
	fi; \
	echo "$*: counterexample, $$($(call reason,$$log))"

clean:
	rm -rf $(BUILD)
