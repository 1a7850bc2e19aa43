VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_demo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 demo_site 540 540 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_1 demo_site 540 810 FS DO 1100 BY 1 STEP 54 0 ;
TRACKS X 9 DO 1660 STEP 36 LAYER M2 ;
GCELLGRID X 0 DO 100 STEP 600 ;
COMPONENTS 45 ;
    - spare_west_0_inv0 INVx1_ASAP7_75t_L + FIXED ( 2160 5400 ) N ;
    - spare_west_0_inv1 INVx1_ASAP7_75t_L + FIXED ( 2322 5400 ) N ;
    - spare_west_0_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 2484 5400 ) N ;
    - spare_west_0_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 2808 5400 ) N ;
    - spare_west_0_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 3132 5400 ) N ;
    - spare_west_0_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 3456 5400 ) N ;
    - spare_west_0_aoi AOI22x1_ASAP7_75t_L + FIXED ( 3780 5400 ) N ;
    - spare_west_0_oai OAI22x1_ASAP7_75t_L + FIXED ( 4320 5400 ) N ;
    - spare_west_0_xor XOR2x1_ASAP7_75t_L + FIXED ( 4860 5400 ) N ;
    - spare_west_0_buf BUFx2_ASAP7_75t_L + FIXED ( 5508 5400 ) N ;
    - spare_west_0_flop SDFHx1_ASAP7_75t_L + FIXED ( 5778 5400 ) N ;
    - spare_west_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 7128 5400 ) N ;
    - spare_centre_0_inv0 INVx1_ASAP7_75t_L + FIXED ( 28080 15120 ) N ;
    - spare_centre_0_inv1 INVx1_ASAP7_75t_L + FIXED ( 28242 15120 ) N ;
    - spare_centre_0_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 28404 15120 ) N ;
    - spare_centre_0_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 28728 15120 ) N ;
    - spare_centre_0_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 29052 15120 ) N ;
    - spare_centre_0_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 29376 15120 ) N ;
    - spare_centre_0_aoi AOI22x1_ASAP7_75t_L + FIXED ( 29700 15120 ) N ;
    - spare_centre_0_oai OAI22x1_ASAP7_75t_L + FIXED ( 30240 15120 ) N ;
    - spare_centre_0_xor XOR2x1_ASAP7_75t_L + FIXED ( 30780 15120 ) N ;
    - spare_centre_0_buf BUFx2_ASAP7_75t_L + FIXED ( 31428 15120 ) N ;
    - spare_centre_0_flop SDFHx1_ASAP7_75t_L + FIXED ( 31698 15120 ) N ;
    - spare_centre_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 33048 15120 ) N ;
    - spare_east_0_inv0 INVx1_ASAP7_75t_L + FIXED ( 50040 5400 ) FS ;
    - spare_east_0_inv1 INVx1_ASAP7_75t_L + FIXED ( 50202 5400 ) FS ;
    - spare_east_0_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 50364 5400 ) FS ;
    - spare_east_0_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 50688 5400 ) FS ;
    - spare_east_0_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 51012 5400 ) FS ;
    - spare_east_0_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 51336 5400 ) FS ;
    - spare_east_0_aoi AOI22x1_ASAP7_75t_L + FIXED ( 51660 5400 ) FS ;
    - spare_east_0_oai OAI22x1_ASAP7_75t_L + FIXED ( 52200 5400 ) FS ;
    - spare_east_0_xor XOR2x1_ASAP7_75t_L + FIXED ( 52740 5400 ) FS ;
    - spare_east_0_buf BUFx2_ASAP7_75t_L + FIXED ( 53388 5400 ) FS ;
    - spare_east_0_flop SDFHx1_ASAP7_75t_L + FIXED ( 53658 5400 ) FS ;
    - spare_east_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 55008 5400 ) FS ;
    - u_logic_0 AND2x2_ASAP7_75t_L + PLACED ( 4000 8100 ) N ;
    - u_logic_1 AND2x2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 30024 18900 ) N ;
    - u_logic_2 AND2x2_ASAP7_75t_L + PLACED ( 52002 10800 ) N ;
    - u_logic_3 AND2x2_ASAP7_75t_L + PLACED ( 15012 10800 ) N ;
    - u_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 10044 5400 ) N ;
    - u_scan_buf BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 20034 12960 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 59400 29160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 29160 ) N ;
    - u_block demo_block
      + FIXED ( 40000 20000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 30000 60 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL ;
    - out_eco + NET out_eco + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 59940 540 ) ;
END SPECIALNETS
NETS 17 ;
    - spare_west_0_low ( spare_west_0_tie L ) ( spare_west_0_inv0 A ) ( spare_west_0_inv1 A )
      ( spare_west_0_nand0 A ) ( spare_west_0_nand0 B ) ( spare_west_0_nand1 A ) ( spare_west_0_nand1 B )
      ( spare_west_0_nor0 A ) ( spare_west_0_nor0 B ) ( spare_west_0_nor1 A ) ( spare_west_0_nor1 B )
      ( spare_west_0_aoi A1 ) ( spare_west_0_aoi A2 ) ( spare_west_0_aoi B1 ) ( spare_west_0_aoi B2 )
      ( spare_west_0_oai A1 ) ( spare_west_0_oai A2 ) ( spare_west_0_oai B1 ) ( spare_west_0_oai B2 )
      ( spare_west_0_xor A ) ( spare_west_0_xor B ) ( spare_west_0_buf A ) ( spare_west_0_flop D ) + USE SIGNAL
      + ROUTED M2 ( 2200 5535 ) ( 7200 * )
      NEW M1 ( 7200 5535 ) VIA12 ;
    - spare_centre_0_low ( spare_centre_0_tie L ) ( spare_centre_0_inv0 A ) ( spare_centre_0_inv1 A )
      ( spare_centre_0_nand0 A ) ( spare_centre_0_nand0 B ) ( spare_centre_0_nand1 A ) ( spare_centre_0_nand1 B )
      ( spare_centre_0_nor0 A ) ( spare_centre_0_nor0 B ) ( spare_centre_0_nor1 A ) ( spare_centre_0_nor1 B )
      ( spare_centre_0_aoi A1 ) ( spare_centre_0_aoi A2 ) ( spare_centre_0_aoi B1 ) ( spare_centre_0_aoi B2 )
      ( spare_centre_0_oai A1 ) ( spare_centre_0_oai A2 ) ( spare_centre_0_oai B1 ) ( spare_centre_0_oai B2 )
      ( spare_centre_0_xor A ) ( spare_centre_0_xor B ) ( spare_centre_0_buf A ) ( spare_centre_0_flop D ) + USE SIGNAL ;
    - spare_east_0_low ( spare_east_0_tie L ) ( spare_east_0_inv0 A ) ( spare_east_0_inv1 A )
      ( spare_east_0_nand0 A ) ( spare_east_0_nand0 B ) ( spare_east_0_nand1 A ) ( spare_east_0_nand1 B )
      ( spare_east_0_nor0 A ) ( spare_east_0_nor0 B ) ( spare_east_0_nor1 A ) ( spare_east_0_nor1 B )
      ( spare_east_0_aoi A1 ) ( spare_east_0_aoi A2 ) ( spare_east_0_aoi B1 ) ( spare_east_0_aoi B2 )
      ( spare_east_0_oai A1 ) ( spare_east_0_oai A2 ) ( spare_east_0_oai B1 ) ( spare_east_0_oai B2 )
      ( spare_east_0_xor A ) ( spare_east_0_xor B ) ( spare_east_0_buf A ) ( spare_east_0_flop D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_reg\[0\] CLK ) ( spare_west_0_flop CLK ) ( spare_centre_0_flop CLK )
      ( spare_east_0_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_reg\[0\] SE ) ( spare_west_0_flop SE ) ( spare_centre_0_flop SE )
      ( spare_east_0_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_reg\[0\] SI ) + USE SIGNAL ;
    - chain_0 ( u_reg\[0\] QN ) ( spare_west_0_flop SI ) + USE SIGNAL ;
    - chain_1 ( spare_west_0_flop QN ) ( u_scan_buf A ) + USE SIGNAL
      + ROUTED M2 ( 7000 5535 ) ( 20100 * )
      NEW M3 ( 20100 5535 ) ( * 13095 )
      NEW M2 ( 20100 5535 ) VIA23 ;
    - chain_2 ( u_scan_buf Y ) ( spare_centre_0_flop SI ) + USE SIGNAL ;
    - chain_3 ( spare_centre_0_flop QN ) ( spare_east_0_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( spare_east_0_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( u_logic_0 A ) ( u_logic_1 A ) ( u_logic_2 A ) ( u_logic_3 A ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( u_logic_0 B ) + USE SIGNAL ;
    - n_0 ( u_logic_0 Y ) ( u_logic_1 B ) ( u_reg\[0\] D ) + USE SIGNAL ;
    - n_1 ( u_logic_1 Y ) ( u_logic_2 B ) + USE SIGNAL ;
    - n_2 ( u_logic_2 Y ) ( u_logic_3 B ) + USE SIGNAL ;
    - out_y ( u_logic_3 Y ) ( PIN out_y ) + USE SIGNAL ;
END NETS
END DESIGN
