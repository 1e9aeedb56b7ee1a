# ============================================================================
# khadi_qm_eco_scan.sdc : scan shift mode constraints of the ECO revision
# ============================================================================

# The tester's budgets in shift are 40% of the 10 ns shift period on every
# port, and the ECO does not change them. The 555 ps budgets are those of
# the functional mode.
source constraints/khadi_qm_scan.sdc
