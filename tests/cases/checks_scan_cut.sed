# ============================================================================
# checks_scan_cut.sed : scan input of one cell moved ahead, cutting its chain
# ============================================================================
/u_core\.count\[0\]_reg /,/);/ s/\.SI([^)]*)/.SI(scan_in_buffered)/
