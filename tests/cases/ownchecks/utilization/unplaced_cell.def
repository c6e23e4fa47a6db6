VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rlc_window ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- u_placed INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- u_loose INVx1_ASAP7_75t_R ;
END COMPONENTS

END DESIGN
