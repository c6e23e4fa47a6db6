VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lectoure_rlc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 516000 258000 ) ;

COMPONENTS 8 ;
- u_bearer0 rlc_window + PLACED ( 0 0 ) N ;
- u_bearer1 rlc_window + PLACED ( 127000 0 ) N ;
- u_bearer2 rlc_window + PLACED ( 256000 0 ) N ;
- u_bearer3 rlc_window + PLACED ( 383000 0 ) N ;
- u_bearer4 rlc_window + PLACED ( 0 135000 ) FS ;
- u_bearer5 rlc_window + PLACED ( 127000 135000 ) FS ;
- u_bearer6 rlc_window + PLACED ( 254000 135000 ) FS ;
- u_bearer7 rlc_window + PLACED ( 381000 135000 ) FS ;
END COMPONENTS

END DESIGN
