# ============================================================================
# Makefile : khadi_qm build, checks and flow
# ============================================================================
SHELL     := /bin/bash
NUM_CORES ?= 8
SIGNOFF   := signoff run signoff/khadi_qm.toml

.PHONY: all bench mutants coverage formal model early checks checks-faults ci ci-function ci-flow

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

# Equivalence of the surviving front-buffer mutants, and its fault case
formal:
	$(MAKE) -C formal all

# Murphi models, outside CI
model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
-include flow/flow.mk

# ----------------------------------------------------------------------------
# Constraints and taps on the placed database
# ----------------------------------------------------------------------------
early: build/flow/base/4_place.odb
	$(SIGNOFF) --early build/flow/base/4_place.odb -j $(NUM_CORES) --out build/signoff/early

# ----------------------------------------------------------------------------
# Own checks on a flow output (scan shift, reset, Vt, utilization, skew)
# ----------------------------------------------------------------------------
checks:
	$(MAKE) -f checks/checks.mk checks FLOW_OUT=$(FLOW_OUT)

checks-faults:
	$(MAKE) -f checks/checks.mk checks-faults FLOW_OUT=$(FLOW_OUT)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks and the flow run side by side, each on its own cores.
CI_FUNCTION_CORES ?= 6
CI_FLOW_CORES     ?= 8

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(CI_FUNCTION_CORES) --out build/signoff/ci
	$(MAKE) formal

ci-flow:
	$(MAKE) place NUM_CORES=$(CI_FLOW_CORES)
	$(MAKE) early NUM_CORES=$(CI_FLOW_CORES)
	$(MAKE) floorplan-check NUM_CORES=$(CI_FLOW_CORES)
	$(MAKE) checks-faults

ci:
	$(MAKE) -k -j 2 --output-sync=target ci-function ci-flow
