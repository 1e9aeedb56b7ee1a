# ============================================================================
# khadi_qm_eco.limits.toml : port budgets of the ECO revision
# ============================================================================
# The ECO's configuration includes this file ahead of the locked limits, so
# that its entries are the first to match the ingress and egress ports.
kind = "block"
kit = "asap7"

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
