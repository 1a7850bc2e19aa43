VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lvl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 5 ;
    - u_n blk + FIXED ( 10000 10000 ) N ;
    - u_fn blk + FIXED ( 20000 10000 ) FN ;
    - u_s blk
      + FIXED ( 10000 20000 ) S ;
    - u_fs blk + FIXED ( 20000 20000 ) FS ;
    - u_and AND2x2_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
END COMPONENTS
END DESIGN
