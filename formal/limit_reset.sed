# ============================================================================
# limit_reset.sed : front-buffer entry 0 keeps its limit over reset
# ============================================================================
s/^        fb_limit\[entry\] <= 7'd0;$/        if (entry != 0) fb_limit[entry] <= 7'd0;/
s/^module qm_scheduler /module scheduler_mutant /
s/^  parameter NUM_FLOWS = 256$/  parameter NUM_FLOWS = 192/
