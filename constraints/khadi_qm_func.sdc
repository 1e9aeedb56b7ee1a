# ============================================================================
# khadi_qm_func.sdc : functional mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The implementation flow sets flow_scan_enable_free, and scan_en then keeps
# a port budget instead, so that its fanout is buffered and repaired.
set scan_enable_free [expr {[info exists ::flow_scan_enable_free] && $::flow_scan_enable_free}]
if {!$scan_enable_free} {
  # Scan shift is off in functional operation, so the shift path through every
  # scan flop and clock gate is held out of the functional timing.
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their cells take twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Ingress stream (core_clk)
# ----------------------------------------------------------------------------
set ingress_inputs [get_ports {in_valid in_data[*] in_flow[*] in_last in_bytes[*]}]
set_input_delay  {*}$core -max 444 $ingress_inputs
set_input_delay  {*}$core -min 0   $ingress_inputs
set_output_delay {*}$core -max 444 [get_ports in_ready]
set_output_delay {*}$core -min 0   [get_ports in_ready]

# ----------------------------------------------------------------------------
# Egress stream (core_clk)
# ----------------------------------------------------------------------------
set egress_outputs [get_ports {out_valid out_data[*] out_flow[*] out_first out_last out_bytes[*] out_beat}]
set_output_delay {*}$core -max 444 $egress_outputs
set_output_delay {*}$core -min 0   $egress_outputs
set_input_delay  {*}$core -max 444 [get_ports out_ready]
set_input_delay  {*}$core -min 0   [get_ports out_ready]

# ----------------------------------------------------------------------------
# Credit return (core_clk)
# ----------------------------------------------------------------------------
set credit_inputs [get_ports {cr_valid cr_flow[*] cr_count[*]}]
set_input_delay {*}$core -max 500 $credit_inputs
set_input_delay {*}$core -min 0   $credit_inputs

# ----------------------------------------------------------------------------
# Register ring (ring_clk)
# ----------------------------------------------------------------------------
set_input_delay  {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 6 are in the core domain and chain 7 in the ring domain. The
# ports keep a budget of 40% of their clock in this mode too.
set_input_delay  {*}$core -max 444  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$ring -max 1600 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$core -max 444  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ring -max 1600 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[7]}]

if {$scan_enable_free} {
  set_input_delay {*}$core -max 444 [get_ports scan_en]
  set_input_delay {*}$core -min 0   [get_ports scan_en]

  # The ring flops take scan_en only in shift, where both clocks run at the
  # shift rate, so the core to ring crossing bound is lifted from it here.
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both reset pins are asynchronous and feed only their own reset synchronizer.
# Each gets its domain's clock, so that no endpoint is left unclocked, and the
# path is then bounded instead of timed against that clock. It has no hold
# check because the synchronizer takes any arrival.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Ring crossings
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Requests and responses cross by a four-phase
# handshake through two-flop synchronizers, and the request and response data
# are held while their strobe is high. Each crossing is bounded to less than
# one core period, so held data has settled before the strobe is taken after
# synchronization. There is no hold check across, as there is no fixed phase.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
