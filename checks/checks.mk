# ============================================================================
# checks.mk : own checks on a flow output, and their faults
# ============================================================================
include flow/config.mk

SHELL        := /bin/bash
PYTHON       ?= python3
FLOW_VARIANT ?= base
FLOW_OUT     ?= build/flow/$(FLOW_VARIANT)
CHECKS_OUT   ?= build/checks/$(notdir $(FLOW_OUT))
FAULTS_OUT   ?= build/checks/faults
OPENROAD     := openroad -no_init -no_splash -exit -threads 1
SIM_TIMEOUT  ?= 1800
STA_TIMEOUT  ?= 900

export PLATFORM_DIR SLVT_MAX_PCT MACRO_MASTERS LIB_SS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
SCAN_NETLIST      ?= $(FLOW_OUT)/6_final.v
SCAN_CHAIN_FILE   ?= $(FLOW_OUT)/scan_chains.json
RESET_NETLIST     ?= $(FLOW_OUT)/1_synth.v
VT_INPUT          ?= $(FLOW_OUT)/6_final.odb
UTILIZATION_INPUT ?= $(FLOW_OUT)/6_final.odb

# The routed database if there is one, else the clock tree's
SKEW_DB         ?= $(firstword $(wildcard $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/5_cts.odb) $(FLOW_OUT)/6_final.odb)
SKEW_SPEF       ?= $(patsubst %.odb,%.spef,$(filter %.odb,$(SKEW_DB)))
SKEW_MODES      ?= func constraints/khadi_qm_func.sdc scan constraints/khadi_qm_scan.sdc
SKEW_TIMEOUT    ?= 1800

# Clock tree limits of the specification, Section 14.2
SKEW_MAX_PS         ?= 150
SRAM_ADVANCE_MAX_PS ?= 100

# The ECO revision against its base (FROZEN_BASE_DEF), with check frozen
FROZEN_BASE_DEF ?=
FROZEN_DEF      ?= $(FLOW_OUT)/6_final.def

CHECKS := scan scan-reset reset vt utilization skew

.PHONY: checks checks-faults $(CHECKS:%=check-%)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) -f checks/checks.mk --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

check-scan:
	$(PYTHON) -B checks/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	  --work $(CHECKS_OUT)/scan --timeout $(SIM_TIMEOUT)

check-scan-reset:
	$(PYTHON) -B checks/scan_reset.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	  --work $(CHECKS_OUT)/scan_reset --timeout $(SIM_TIMEOUT)

check-reset:
	$(PYTHON) -B checks/reset_x.py --netlist $(RESET_NETLIST) --work $(CHECKS_OUT)/reset \
	  --timeout $(SIM_TIMEOUT)

check-vt:
	VT_INPUT=$(VT_INPUT) timeout $(STA_TIMEOUT) $(OPENROAD) checks/vt_mix.tcl

check-utilization:
	UTILIZATION_INPUT=$(UTILIZATION_INPUT) timeout $(STA_TIMEOUT) $(OPENROAD) checks/utilization.tcl

check-skew:
	SKEW_DB=$(SKEW_DB) SKEW_SPEF=$(SKEW_SPEF) SKEW_MODES="$(SKEW_MODES)" \
	SKEW_TIMEOUT=$(SKEW_TIMEOUT) SKEW_WORK=$(CHECKS_OUT)/skew \
	SKEW_MAX_PS=$(SKEW_MAX_PS) SRAM_ADVANCE_MAX_PS=$(SRAM_ADVANCE_MAX_PS) \
	  timeout $$(( $(SKEW_TIMEOUT) + 60 )) $(OPENROAD) checks/clock_skew.tcl

check-frozen:
	$(PYTHON) -B checks/frozen_layout.py --base "$(FROZEN_BASE_DEF)" --eco $(FROZEN_DEF) \
	  --macros "$(MACRO_MASTERS)"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each check runs on a bad input from tests/cases and must fail with the line
# given, so that a failure for any other reason does not count. The scan
# case netlist must also pass with its own chain file.
CASES := tests/cases

# $(1): fault, $(2): line that the failure must print, $(3): make arguments
define expect_failure
	@mkdir -p $(FAULTS_OUT); \
	if $(MAKE) -f checks/checks.mk --no-print-directory $(3) > $(FAULTS_OUT)/$(1).log 2>&1; then \
	  echo "FAIL  $(1): the check passed"; exit 1; \
	elif grep -q -e '$(2)' $(FAULTS_OUT)/$(1).log; then \
	  echo "ok    $(1): $$(grep -m 1 -e '$(2)' $(FAULTS_OUT)/$(1).log)"; \
	else \
	  echo "FAIL  $(1): the check failed for another reason, see $(FAULTS_OUT)/$(1).log"; exit 1; \
	fi
endef

FAULTS := fault-scan-order fault-scan-cut fault-scan-reset fault-reset-gate fault-vt-slvt \
          fault-utilization-rows fault-skew-clock fault-skew-late fault-frozen-macro \
          fault-frozen-grid fault-frozen-clock

.PHONY: $(FAULTS) fault-scan-good fault-scan-reset-good fault-frozen-good

checks-faults:
	@failed=""; \
	for fault in fault-scan-good fault-scan-reset-good fault-frozen-good $(FAULTS); do \
	  $(MAKE) -f checks/checks.mk --no-print-directory $$fault || failed="$$failed $$fault"; \
	done; \
	if [ -n "$$failed" ]; then echo "faults not shown:$$failed"; exit 1; fi; \
	echo "every check failed on its bad input"

fault-scan-good:
	@mkdir -p $(FAULTS_OUT)
	@if $(MAKE) -f checks/checks.mk --no-print-directory check-scan SCAN_NETLIST=$(CASES)/checks_scan_netlist.v \
	    SCAN_CHAIN_FILE=$(CASES)/checks_scan_chains.json CHECKS_OUT=$(FAULTS_OUT)/scan_good \
	    > $(FAULTS_OUT)/scan_good.log 2>&1; then \
	  echo "ok    scan case netlist passes with its own chain file"; \
	else \
	  echo "FAIL  scan case netlist fails with its own chain file, see $(FAULTS_OUT)/scan_good.log"; exit 1; \
	fi

fault-scan-order:
	$(call expect_failure,scan_order,is listed at position,check-scan \
	  SCAN_NETLIST=$(CASES)/checks_scan_netlist.v SCAN_CHAIN_FILE=$(CASES)/checks_scan_swapped.json \
	  CHECKS_OUT=$(FAULTS_OUT)/scan_order)

fault-scan-cut:
	@mkdir -p $(FAULTS_OUT)
	@sed -f $(CASES)/checks_scan_cut.sed $(CASES)/checks_scan_netlist.v > $(FAULTS_OUT)/scan_cut.v
	$(call expect_failure,scan_cut,does not repeat scan_in,check-scan \
	  SCAN_NETLIST=$(FAULTS_OUT)/scan_cut.v SCAN_CHAIN_FILE=$(CASES)/checks_scan_chains.json \
	  CHECKS_OUT=$(FAULTS_OUT)/scan_cut)

fault-scan-reset-good:
	@mkdir -p $(FAULTS_OUT)
	@if $(MAKE) -f checks/checks.mk --no-print-directory check-scan-reset SCAN_NETLIST=$(CASES)/checks_scan_netlist.v \
	    SCAN_CHAIN_FILE=$(CASES)/checks_scan_chains.json CHECKS_OUT=$(FAULTS_OUT)/scan_reset_good \
	    > $(FAULTS_OUT)/scan_reset_good.log 2>&1; then \
	  echo "ok    scan case netlist clears its shifted pattern in reset"; \
	else \
	  echo "FAIL  scan case netlist fails the scan reset check, see $(FAULTS_OUT)/scan_reset_good.log"; exit 1; \
	fi

fault-scan-reset:
	@mkdir -p $(FAULTS_OUT)
	@sed -f $(CASES)/checks_scan_reset_gate.sed $(CASES)/checks_scan_netlist.v > $(FAULTS_OUT)/scan_reset_gate.v
	@cmp -s $(CASES)/checks_scan_netlist.v $(FAULTS_OUT)/scan_reset_gate.v && { echo "FAIL  the scan reset case changed nothing"; exit 1; } || true
	$(call expect_failure,scan_reset,keep the scan pattern through reset:.*u_core\.state\[1\]_reg,check-scan-reset \
	  SCAN_NETLIST=$(FAULTS_OUT)/scan_reset_gate.v SCAN_CHAIN_FILE=$(CASES)/checks_scan_chains.json \
	  CHECKS_OUT=$(FAULTS_OUT)/scan_reset_gate)

fault-reset-gate:
	@mkdir -p $(FAULTS_OUT)
	@sed -f $(CASES)/checks_reset_gate_enable.sed $(RESET_NETLIST) > $(FAULTS_OUT)/reset_gate.v
	@cmp -s $(RESET_NETLIST) $(FAULTS_OUT)/reset_gate.v && { echo "FAIL  the reset case changed nothing"; exit 1; } || true
	$(call expect_failure,reset_gate,u_credit\.g_flow\[0\]\..*bits unknown,check-reset \
	  RESET_NETLIST=$(FAULTS_OUT)/reset_gate.v CHECKS_OUT=$(FAULTS_OUT)/reset_gate)

fault-vt-slvt:
	$(call expect_failure,vt_slvt,SLVT cells are,check-vt VT_INPUT=$(CASES)/checks_vt_slvt.v)

fault-utilization-rows:
	$(call expect_failure,utilization_rows,has no core area,check-utilization \
	  UTILIZATION_INPUT=$(CASES)/checks_utilization_norows.def)

fault-skew-clock:
	$(call expect_failure,skew_clock,clock core_clk is not defined,check-skew \
	  SKEW_DB=$(CASES)/checks_scan_netlist.v SKEW_MODES="func $(CASES)/checks_skew_ring_only.sdc" \
	  CHECKS_OUT=$(FAULTS_OUT)/skew_clock)

fault-skew-late:
	@mkdir -p $(FAULTS_OUT)
	@sed -f $(CASES)/checks_skew_late_flop.sed $(CASES)/checks_scan_netlist.v > $(FAULTS_OUT)/skew_late.v
	$(call expect_failure,skew_late,core_clk register skew .* is above,check-skew \
	  SKEW_DB=$(FAULTS_OUT)/skew_late.v SKEW_MODES="func $(CASES)/checks_skew_clocks.sdc" \
	  CHECKS_OUT=$(FAULTS_OUT)/skew_late)

# A signal net rerouted and an M8 strap moved are allowed, since the sign-off
# holds V7 and up itself
FROZEN_CASE := $(CASES)/checks_frozen_base.def

fault-frozen-good:
	@mkdir -p $(FAULTS_OUT)
	@sed -f $(CASES)/checks_frozen_allowed.sed $(FROZEN_CASE) > $(FAULTS_OUT)/frozen_allowed.def
	@cmp -s $(FROZEN_CASE) $(FAULTS_OUT)/frozen_allowed.def && { echo "FAIL  the allowed frozen case changed nothing"; exit 1; } || true
	@if $(MAKE) -f checks/checks.mk --no-print-directory check-frozen FROZEN_BASE_DEF=$(FROZEN_CASE) \
	    FROZEN_DEF=$(FAULTS_OUT)/frozen_allowed.def > $(FAULTS_OUT)/frozen_good.log 2>&1; then \
	  echo "ok    frozen case passes with a signal net rerouted and an M8 strap moved"; \
	else \
	  echo "FAIL  frozen case fails on allowed changes, see $(FAULTS_OUT)/frozen_good.log"; exit 1; \
	fi

# $(1): fault, $(2): line that the failure must print
define frozen_fault
	@mkdir -p $(FAULTS_OUT)
	@sed -f $(CASES)/checks_frozen_$(1).sed $(FROZEN_CASE) > $(FAULTS_OUT)/frozen_$(1).def
	@cmp -s $(FROZEN_CASE) $(FAULTS_OUT)/frozen_$(1).def && { echo "FAIL  the frozen $(1) case changed nothing"; exit 1; } || true
	$(call expect_failure,frozen_$(1),$(2),check-frozen FROZEN_BASE_DEF=$(FROZEN_CASE) \
	  FROZEN_DEF=$(FAULTS_OUT)/frozen_$(1).def)
endef

fault-frozen-macro:
	$(call frozen_fault,macro_moved,macro .*u_macro differs from the base)

fault-frozen-grid:
	$(call frozen_fault,grid_moved,grid net VDD differs from the base)

fault-frozen-clock:
	$(call frozen_fault,clock_rerouted,clock net clknet_leaf_0_clk differs from the base)
