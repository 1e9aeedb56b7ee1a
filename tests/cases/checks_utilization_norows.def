# ============================================================================
# checks_utilization_norows.def : placed cells with no rows, so no core
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN khadi_qm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
END COMPONENTS
END DESIGN
