VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hrre_demo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 34 ;
    - u_blk.flag SDFHx1_ASAP7_75t_L + PLACED ( 8000 10000 ) N ;
    - gate_a AND2x2_ASAP7_75t_L + PLACED ( 10000 5000 ) N ;
    - gate_b OR2x2_ASAP7_75t_L + PLACED ( 12000 5000 ) N ;
    - u_blk.other SDFHx1_ASAP7_75t_L + PLACED ( 14000 5000 ) N ;
    - u_blk.shared_target SDFHx1_ASAP7_75t_L + PLACED ( 16000 5000 ) N ;
    - gate_t NAND2x1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - u_blk.term_target SDFHx1_ASAP7_75t_L + PLACED ( 12000 10000 ) N ;
    - gate_l XOR2x1_ASAP7_75t_L + PLACED ( 44000 10000 ) N ;
    - hold_buf BUFx2_ASAP7_75t_L + PLACED ( 46000 10000 ) N ;
    - u_blk.lone_target SDFHx1_ASAP7_75t_L + PLACED ( 48000 10000 ) FS ;
    - spare_west_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 4000 15000 ) N ;
    - spare_west_0_inv0 INVx1_ASAP7_75t_L + FIXED ( 5000 15000 ) N ;
    - spare_west_0_inv1 INVx1_ASAP7_75t_L + FIXED ( 6000 15000 ) N ;
    - spare_west_0_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 7000 15000 ) N ;
    - spare_west_0_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 8000 15000 ) N ;
    - spare_west_0_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 9000 15000 ) N ;
    - spare_west_0_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 10000 15000 ) N ;
    - spare_west_0_aoi AOI22x1_ASAP7_75t_L + FIXED ( 11000 15000 ) N ;
    - spare_west_0_oai OAI22x1_ASAP7_75t_L + FIXED ( 12000 15000 ) N ;
    - spare_west_0_xor XOR2x1_ASAP7_75t_L + FIXED ( 13000 15000 ) N ;
    - spare_west_0_buf BUFx2_ASAP7_75t_L + FIXED ( 14000 15000 ) N ;
    - spare_west_0_flop SDFHx1_ASAP7_75t_L + FIXED ( 15000 15000 ) N ;
    - spare_east_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 40000 15000 ) N ;
    - spare_east_0_inv0 INVx1_ASAP7_75t_L + FIXED ( 41000 15000 ) N ;
    - spare_east_0_inv1 INVx1_ASAP7_75t_L + FIXED ( 42000 15000 ) N ;
    - spare_east_0_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 43000 15000 ) N ;
    - spare_east_0_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 44000 15000 ) N ;
    - spare_east_0_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 45000 15000 ) N ;
    - spare_east_0_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 46000 15000 ) N ;
    - spare_east_0_aoi AOI22x1_ASAP7_75t_L + FIXED ( 47000 15000 ) N ;
    - spare_east_0_oai OAI22x1_ASAP7_75t_L + FIXED ( 48000 15000 ) N ;
    - spare_east_0_xor XOR2x1_ASAP7_75t_L + FIXED ( 49000 15000 ) N ;
    - spare_east_0_buf BUFx2_ASAP7_75t_L + FIXED ( 50000 15000 ) N ;
    - spare_east_0_flop SDFHx1_ASAP7_75t_L + FIXED ( 51000 15000 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 2000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 3000 ) E ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 4000 ) E ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 6000 ) E ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 7000 ) E ;
    - in_c + NET in_c + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 8000 ) E ;
    - in_d + NET in_d + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 9000 ) E ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 60000 4000 ) W ;
    - prev_out + NET prev_out + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 60000 6000 ) W ;
END PINS
NETS 23 ;
    - clk ( PIN clk ) ( u_blk.flag CLK ) ( u_blk.other CLK ) ( u_blk.shared_target CLK )
      ( u_blk.term_target CLK ) ( u_blk.lone_target CLK ) ( spare_west_0_flop CLK ) ( spare_east_0_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_blk.flag SE ) ( u_blk.other SE ) ( u_blk.shared_target SE )
      ( u_blk.term_target SE ) ( u_blk.lone_target SE ) ( spare_west_0_flop SE ) ( spare_east_0_flop SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_blk.flag SI ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( gate_a A ) ( gate_l A ) ( spare_west_0_nand0 A ) + USE SIGNAL
      + ROUTED M2 ( 0 6000 ) ( 10000 * ) ;
    - in_b ( PIN in_b ) ( gate_a B ) ( gate_t A ) + USE SIGNAL ;
    - in_c ( PIN in_c ) ( gate_b B ) ( gate_l B ) + USE SIGNAL ;
    - in_d ( PIN in_d ) ( u_blk.flag D ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( spare_east_0_flop QN ) + USE SIGNAL ;
    - prev_out ( PIN prev_out ) ( spare_east_0_xor Y ) + USE SIGNAL ;
    - q_flag ( u_blk.flag QN ) ( gate_t B ) ( u_blk.other SI ) + USE SIGNAL ;
    - n_a ( gate_a Y ) ( gate_b A ) ( u_blk.other D ) + USE SIGNAL ;
    - n_b ( gate_b Y ) ( u_blk.shared_target D ) + USE SIGNAL ;
    - q_other ( u_blk.other QN ) ( u_blk.shared_target SI ) + USE SIGNAL ;
    - q_shared ( u_blk.shared_target QN ) ( u_blk.term_target SI ) + USE SIGNAL ;
    - n_t ( gate_t Y ) ( u_blk.term_target D ) + USE SIGNAL ;
    - q_term ( u_blk.term_target QN ) ( u_blk.lone_target SI ) + USE SIGNAL ;
    - n_l ( gate_l Y ) ( hold_buf A ) + USE SIGNAL ;
    - n_l2 ( hold_buf Y ) ( u_blk.lone_target D ) + USE SIGNAL ;
    - q_lone ( u_blk.lone_target QN ) ( spare_west_0_flop SI ) + USE SIGNAL ;
    - q_spare_west ( spare_west_0_flop QN ) ( spare_east_0_flop SI ) + USE SIGNAL ;
    - spare_west_0_low ( spare_west_0_tie L ) ( spare_west_0_inv0 A ) ( spare_west_0_inv1 A )
      ( spare_west_0_nand0 B ) ( spare_west_0_nand1 A ) ( spare_west_0_nand1 B )
      ( spare_west_0_nor0 A ) ( spare_west_0_nor0 B ) ( spare_west_0_nor1 A ) ( spare_west_0_nor1 B )
      ( spare_west_0_aoi A1 ) ( spare_west_0_aoi A2 ) ( spare_west_0_aoi B1 ) ( spare_west_0_aoi B2 )
      ( spare_west_0_oai A1 ) ( spare_west_0_oai A2 ) ( spare_west_0_oai B1 ) ( spare_west_0_oai B2 )
      ( spare_west_0_xor A ) ( spare_west_0_xor B ) ( spare_west_0_buf A ) ( spare_west_0_flop D ) + USE SIGNAL ;
    - spare_east_0_low ( spare_east_0_tie L ) ( spare_east_0_inv0 A ) ( spare_east_0_inv1 A )
      ( spare_east_0_nand0 A ) ( spare_east_0_nand0 B ) ( spare_east_0_nand1 A ) ( spare_east_0_nand1 B )
      ( spare_east_0_nor0 A ) ( spare_east_0_nor0 B ) ( spare_east_0_nor1 A ) ( spare_east_0_nor1 B )
      ( spare_east_0_aoi A1 ) ( spare_east_0_aoi A2 ) ( spare_east_0_aoi B1 ) ( spare_east_0_aoi B2 )
      ( spare_east_0_oai A1 ) ( spare_east_0_oai A2 ) ( spare_east_0_oai B1 ) ( spare_east_0_oai B2 )
      ( spare_east_0_xor A ) ( spare_east_0_xor B ) ( spare_east_0_buf A ) ( spare_east_0_flop D ) + USE SIGNAL ;
    - spare_east_0_buf_y ( spare_east_0_buf Y ) + USE SIGNAL ;
END NETS
END DESIGN
