# ============================================================================
# khadi_qm_eco_func.sdc : functional mode constraints of the ECO revision
# ============================================================================

# Clocks, derates, exceptions and every other budget are the base revision's.
# Read from the project's root, as the flow and sign-off do.
source constraints/khadi_qm_func.sdc

# Each -max below replaces the base's for the same clock and reference
# register, and the base's -min of 0 stays.

# ----------------------------------------------------------------------------
# Ingress stream (core_clk)
# ----------------------------------------------------------------------------
set_input_delay  {*}$core -max 555 [get_ports {in_valid in_data[*] in_flow[*] in_last in_bytes[*]}]
set_output_delay {*}$core -max 555 [get_ports in_ready]

# ----------------------------------------------------------------------------
# Egress stream (core_clk)
# ----------------------------------------------------------------------------
set_output_delay {*}$core -max 555 [get_ports {out_valid out_data[*] out_flow[*] out_first out_last out_bytes[*] out_beat}]
set_input_delay  {*}$core -max 555 [get_ports out_ready]
