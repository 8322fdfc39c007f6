VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 447120 300000 ) ;
COMPONENTS 10 ;
    - u_decode0 rfd_decode + FIXED ( 0 125720 ) N ;
    - u_decode1 rfd_decode + FIXED ( 0 0 ) N ;
    - u_decode2 rfd_decode + FIXED ( 324162 117720 ) N ;
    - u_decode3 rfd_decode + FIXED ( 324162 0 ) FN ;
    - u_stage.g_bank\[0\].u_lo.u_macro fakeram_256x128 + FIXED ( 151740 124200 ) N ;
    - u_stage.g_bank\[0\].u_hi.u_macro fakeram_256x128 + FIXED ( 192456 124200 ) N ;
    - u_stage.g_bank\[1\].u_lo.u_macro fakeram_256x128 + FIXED ( 237944 124200 ) FN ;
    - u_stage.g_bank\[1\].u_hi.u_macro fakeram_256x128 + FIXED ( 278660 124200 ) N ;
    - g_spine\[2\].u_dsp_spine.out_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 220000 60000 ) N ;
    - u_req_fe.capture_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 190000 50000 ) N ;
END COMPONENTS
PINS 4 ;
    - fab_rsp_valid + NET fab_rsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -96 ) ( 9 96 )
        + FIXED ( 223569 96 ) N ;
    - cfg_in_valid + NET cfg_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -96 ) ( 9 96 )
        + FIXED ( 130005 299904 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 60012 ) N ;
    - mc_rsp_valid + NET mc_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -9 -96 ) ( 9 96 )
        + FIXED ( 223569 96 ) N ;
END PINS
END DESIGN
