VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kvs_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 290 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_core.u_hash.s1_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
END COMPONENTS
PINS 1 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3180 19958 ) N ;
END PINS
NETS 1 ;
    - req_valid ( PIN req_valid ) ( u_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
