# ============================================================================
# formal_front_buffer_fault.sed : front buffer leaves reset holding entry 0
# ============================================================================
s/^      fb_valid   <= 2'b00;$/      fb_valid   <= 2'b01;/
s/^module qm_scheduler /module scheduler_mutant /
s/^  parameter NUM_FLOWS = 256$/  parameter NUM_FLOWS = 192/
