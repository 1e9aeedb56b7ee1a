# ============================================================================
# Makefile : Murphi protocol models, generated and checked with rumur
# ============================================================================

BUILD   ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 300

RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16

MODELS  := qm_credit_ring qm_pipeline qm_pipeline_three

.PHONY: all clean
.DELETE_ON_ERROR:
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

# The pipeline model at three flows with a one-entry front buffer, so that a
# list of two flows reaches the SCHED words
$(BUILD)/qm_pipeline_three.m: qm_pipeline.m | $(BUILD)
	sed -e 's/^\(  FLOWS *:\) 2;/\1 3;/' \
	    -e 's/^\(  CELLS *:\) 3;/\1 4;/' \
	    -e 's/^\(  MAX_PACKET *:\) 2;/\1 1;/' \
	    -e 's/^\(  FRONT *:\) 2;/\1 1;/' \
	    -e 's/^\(  HOLDS *:\) true;/\1 false;/' \
	    -e 's/^\(  RING_FIRST *:\) 0;/\1 1;/' \
	    -e 's/^\(  CREDIT_ALL *:\) true;/\1 false;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 7

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/qm_pipeline_three.c: $(BUILD)/qm_pipeline_three.m
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%.checker: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The checker exits nonzero on an error, a cover that is never reached or a
# violated liveness property. A run cut off by the time limit fails too.
$(BUILD)/%.pass: $(BUILD)/%.checker
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1 || \
	  { tail -n 40 $(BUILD)/$*.log; echo "$*: check failed or timed out"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -h 'states,' $(BUILD)/$*.log | tee $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.checker) \
	      $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.pass) \
	      $(BUILD)/qm_pipeline_three.m
