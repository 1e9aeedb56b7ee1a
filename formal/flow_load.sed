# ============================================================================
# flow_load.sed : front-buffer entry 1 takes its flow in every cycle
# ============================================================================
s/^      tail_limit <= fix(tail_flow, tail_limit);$/&\n      fb_flow[1] <= n_flow[1];/
s/^module qm_scheduler /module scheduler_mutant /
s/^  parameter NUM_FLOWS = 256$/  parameter NUM_FLOWS = 192/
