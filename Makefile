# ============================================================================
# Makefile : khadi_qm build, checks and flow
# ============================================================================
SHELL     := /bin/bash
NUM_CORES ?= 8
SIGNOFF   := signoff run signoff/khadi_qm.toml

.PHONY: all bench mutants coverage model early floorplan-check ci

all: bench

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants -j $(NUM_CORES) --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage -j $(NUM_CORES) --out build/signoff/coverage

# Murphi models, outside CI
model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
-include flow/flow.mk
