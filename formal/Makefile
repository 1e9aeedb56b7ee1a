# ============================================================================
# Makefile : equivalence proofs of the scheduler's front-buffer mutants
# ============================================================================
SHELL   := /bin/bash
ROOT    := $(abspath ..)
OUT     ?= $(ROOT)/build/formal
TIMEOUT ?= 1800
FAULT   := $(ROOT)/tests/cases/formal_front_buffer_fault.sed

# Signal correspondence by k-induction, then interpolation and PDR
PROVE   := read_aiger front_buffer.aig; fold; strash; print_stats; dprove -v -F 4

.PHONY: all prove faults limit_reset flow_load fault

all: prove faults

prove: limit_reset flow_load

faults: fault

# ----------------------------------------------------------------------------
# One proof: the two sources, the miter, then ABC
# ----------------------------------------------------------------------------
# $(1) name, $(2) mutant sed script, $(3) verdict the run must end in
define proof
$(1):
	rm -rf $(OUT)/$(1)
	mkdir -p $(OUT)/$(1)
	sed -f design.sed $(ROOT)/rtl/qm_scheduler.v > $(OUT)/$(1)/scheduler_design.v
	sed -f $(2) $(ROOT)/rtl/qm_scheduler.v > $(OUT)/$(1)/scheduler_mutant.v
	@if sed 's/^module scheduler_mutant /module scheduler_design /' $(OUT)/$(1)/scheduler_mutant.v \
	    | cmp -s - $(OUT)/$(1)/scheduler_design.v; then \
	  echo "$(1): the mutant script changed nothing"; exit 1; fi
	cp fakeram7_256x32.v front_buffer_miter.sv $(ROOT)/rtl/qm_flow_select.v $(ROOT)/rtl/qm_sram_256x32.v $(OUT)/$(1)/
	cd $(OUT)/$(1) && yosys -q -l yosys.log -s $(CURDIR)/front_buffer.ys
	-cd $(OUT)/$(1) && /usr/bin/time -f "%e" -o seconds.txt timeout $(TIMEOUT) yosys-abc -c "$(PROVE)" > abc.log 2>&1
	@verdict=UNDECIDED; \
	grep -q "Networks are equivalent" $(OUT)/$(1)/abc.log && verdict=PROVED; \
	grep -qi "Networks are not equivalent" $(OUT)/$(1)/abc.log && verdict=FAILED; \
	echo "$(1): $$$$verdict in $$$$(tail -n 1 $(OUT)/$(1)/seconds.txt) s, expected $(3)"; \
	test "$$$$verdict" = "$(3)"
endef

$(eval $(call proof,limit_reset,limit_reset.sed,PROVED))
$(eval $(call proof,flow_load,flow_load.sed,PROVED))
$(eval $(call proof,fault,$(FAULT),FAILED))
