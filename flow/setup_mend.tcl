# ============================================================================
# setup_mend.tcl : setup repair by sizing alone, an ECO edit of the last
# rounds
# ============================================================================
# Sourced by flow/eco.tcl on the routed database, with extracted parasitics
# read and the cells as routed, in a round of flow/eco_clean.sh whose input
# reads setup under 0 ps after its route.
#
# The repair rounds size and buffer on the estimates of the nets that they
# change, and a route can leave a path short of what the estimate gave: run
# F20's ECO revision read +15.1 ps after its repair round and -20.6 ps after
# the route of its 23 nets. Here the failing paths are timed on the
# extraction, and repair swaps Vt and sizes cells and swaps pins only. With
# buffering allowed, the same repair in run F20s stopped on RSZ-0074 (no
# tree from the global routes for u_scheduler.s_flow[0]_reg/QN) in the
# incremental global route that every repair on a routed database needs
# (flow/eco.tcl). The resized cells' nets are laid again by the round.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -skip_buffer_removal -skip_buffering \
  -skip_gate_cloning
global_route -end_incremental
utl::info FLW 133 [format "setup mend: setup %.1f ps on the extraction and the estimates of resized cells" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
