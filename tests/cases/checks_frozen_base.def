VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN khadi_qm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 273726 228960 ) ;
COMPONENTS 3 ;
    - u_cell_buffer.g_slice\[0\].g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 38340 142560 ) FN ;
    - u_egress.out_valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 250000 20000 ) N ;
    - clkbuf_leaf_0_clk BUFx12_ASAP7_75t_R + PLACED ( 251000 21080 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 271566 * )
      NEW M5 312 + SHAPE STRIPE ( 10000 2160 ) ( * 226800 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 10000 ) ( 271566 * ) ;
END SPECIALNETS
NETS 2 ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_egress.out_valid_reg CLK ) + USE CLOCK
      + ROUTED M4 ( 251200 21200 ) ( 250100 * )
      NEW M4 ( 250100 21200 ) VIA34 ;
    - out_valid ( PIN out_valid ) ( u_egress.out_valid_reg QN ) + USE SIGNAL
      + ROUTED M4 ( 250300 20100 ) ( 273726 * ) ;
END NETS
END DESIGN
