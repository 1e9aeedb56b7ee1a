# ============================================================================
# checks_skew_clocks.sdc : both functional clocks of the case netlist
# ============================================================================
create_clock -name core_clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
