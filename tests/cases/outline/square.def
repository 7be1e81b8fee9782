VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 80 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 80 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_buffer sg13g2_buf_1 + PLACED ( 10080 11340 ) N ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 14400 11340 ) N ;
    - u_tie sg13g2_tiehi + PLACED ( 30000 15120 ) FS ;
    - u_fill sg13g2_fill_8 + PLACED ( 10080 18900 ) N ;
    - u_decap sg13g2_decap_8 + PLACED ( 10080 22680 ) FS ;
END COMPONENTS
END DESIGN
