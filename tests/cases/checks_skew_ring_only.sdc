# ============================================================================
# checks_skew_ring_only.sdc : functional clocks without the core clock
# ============================================================================
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
