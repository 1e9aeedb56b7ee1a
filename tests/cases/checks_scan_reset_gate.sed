# ============================================================================
# checks_scan_reset_gate.sed : reset left out of one clock gate enable
# ============================================================================
/u_core\.u_gate\.u_icg /,/);/ s/\.ENA([^)]*)/.ENA(in_valid)/
