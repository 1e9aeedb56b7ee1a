# ============================================================================
# design.sed : scheduler as designed, at 192 flows
# ============================================================================
s/^module qm_scheduler /module scheduler_design /
s/^  parameter NUM_FLOWS = 256$/  parameter NUM_FLOWS = 192/
