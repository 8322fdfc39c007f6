VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfd_decode ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - u_and0 AND2x2_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - u_and1 AND2x2_ASAP7_75t_SL + PLACED ( 3240 270 ) FS ;
    - u_or0 OR2x2_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - u_or1 OR2x2_ASAP7_75t_SL + PLACED ( 4320 270 ) FS ;
    - u_inv0 INVx1_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 5400 270 ) FS ;
    - u_buf0 BUFx2_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 6480 270 ) FS ;
END COMPONENTS
END DESIGN
