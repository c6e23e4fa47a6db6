VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rlc_window ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
- hold1 HB4xp67_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- hold2 HB1xp67_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS

END DESIGN
