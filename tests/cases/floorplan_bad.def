VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfd_decode ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 122958 105840 ) ;
COMPONENTS 3 ;
    - u_queue.u_queue_ram.u_macro fakeram7_64x256 + FIXED ( 63440 59040 ) FN ;
    - u_recon.g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 0 0 ) E ;
    - u_recon.g_bank\[1\].u_bank.u_macro fakeram_256x128 + FIXED ( 36720 0 ) N ;
END COMPONENTS
PINS 14 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 122862 52332 ) N ;
    - dsp_credit + NET dsp_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 122862 97884 ) N ;
    - dsp_data[0] + NET dsp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 122862 61020 ) N ;
    - dsp_data[1] + NET dsp_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 122862 61164 ) N ;
    - dsp_data[2] + NET dsp_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 122862 20004 ) N ;
    - dsp_data[3] + NET dsp_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 122862 61452 ) N ;
    - dsp_valid + NET dsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 122862 60876 ) N ;
    - ret_credit + NET ret_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 122862 35724 ) N ;
    - ret_data[0] + NET ret_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 122862 17292 ) N ;
    - ret_data[1] + NET ret_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 122862 17436 ) N ;
    - ret_data[2] + NET ret_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 122862 17580 ) N ;
    - ret_data[3] + NET ret_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 122862 17724 ) N ;
    - ret_valid + NET ret_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 122862 17196 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 122862 52476 ) N ;
END PINS
END DESIGN
