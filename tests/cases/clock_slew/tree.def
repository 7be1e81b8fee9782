VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 80 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_root sg13g2_buf_1 + PLACED ( 10080 11340 ) N ;
    - u_gate sg13g2_slgcp_1 + PLACED ( 14400 11340 ) N ;
    - r0 sg13g2_dfrbpq_1 + PLACED ( 24000 11340 ) N ;
    - r1 sg13g2_dfrbpq_1 + PLACED ( 40000 11340 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 10000 0 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 20000 0 ) N ;
    - se + NET se + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 22000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 24000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 26000 0 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 50000 0 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK ;
    - clk_root ( u_root X ) ( u_gate CLK ) ( r0 CLK ) + USE CLOCK ;
    - gclk ( u_gate GCLK ) ( r1 CLK ) + USE CLOCK ;
    - en ( PIN en ) ( u_gate GATE ) ;
    - se ( PIN se ) ( u_gate SCE ) ;
    - rst_n ( PIN rst_n ) ( r0 RESET_B ) ( r1 RESET_B ) ;
    - d ( PIN d ) ( r0 D ) ;
    - n0 ( r0 Q ) ( r1 D ) ;
    - q ( r1 Q ) ( PIN q ) ;
END NETS
END DESIGN
