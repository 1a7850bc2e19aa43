VERSION 5.8 ;
DESIGN hrre_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 10 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_a SDFHx1_ASAP7_75t_SL + PLACED ( 1000 1000 ) N ;
    - u_b SDFHx1_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
END COMPONENTS
PINS 3 ;
    - term_i[0] + NET term_i[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 30000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 31000 60000 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_a SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_b QN ) ;
END NETS
END DESIGN
