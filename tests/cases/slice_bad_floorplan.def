VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ischia_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 154872 110160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2848 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 1080 108810 N DO 2848 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_data0 fakeram_256x128 + FIXED ( 1080 1104 ) N ;
    - u_data1 fakeram_256x128 + FIXED ( 35748 1104 ) N ;
    - u_data2 fakeram_256x128 + FIXED ( 102330 1104 ) N ;
    - u_data3 fakeram_256x128 + FIXED ( 137052 1104 ) N ;
    - u_tag0 fakeram7_64x28 + FIXED ( 57780 34848 ) N ;
    - u_tag1 fakeram7_64x28 + FIXED ( 57780 44832 ) N ;
    - u_tag2 fakeram7_64x28 + FIXED ( 82404 34848 ) N ;
    - u_tag3 fakeram7_64x28 + FIXED ( 82404 44832 ) N ;
END COMPONENTS
PINS 3 ;
    - ring_cw_in_valid + NET ring_cw_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - ring_cw_out_valid + NET ring_cw_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 75996 110118 ) N ;
END PINS
NETS 3 ;
    - ring_cw_in_valid ( PIN ring_cw_in_valid ) + USE SIGNAL ;
    - ring_cw_out_valid ( PIN ring_cw_out_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
