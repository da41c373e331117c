VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN patch_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 3 ;
    - clk_group_12_out ( u_leaf A ) ( u_flop CLK )
      + ROUTED M4 ( 43356 76284 ) ( 44000 * )
      NEW M4 ( 43356 76284 ) RECT ( 0 -12 61 12 )
      NEW M3 ( 43353 76284 ) ( * 76293 )
      NEW M2 ( 47889 78525 ) RECT ( -9 -20 9 0 ) ;
    - u_regs.g_rq\[4\].u_rq_gate.gclk ( u_gate GCLK ) ( u_flop2 CLK )
      + ROUTED M4 ( 81009 85500 ) ( 81117 * )
      NEW M4 TAPER ( 81009 85500 ) RECT ( -56 -12 -20 12 )  ;
    - net4918 ( u_and Y ) ( u_or A )
      + ROUTED M4 ( 80892 85500 ) ( 80500 * )
      NEW M4 ( 80892 85500 ) RECT ( -30 -12 0 12 ) ;
END NETS
END DESIGN
