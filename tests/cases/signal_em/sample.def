VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 3 ;
    - u_driver sg13g2_buf_1 + PLACED ( 10080 11340 ) N ;
    - r0 sg13g2_dfrbpq_1 + PLACED ( 24000 11340 ) N ;
    - r1 sg13g2_dfrbpq_1 + PLACED ( 40320 11340 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 10080 0 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 46080 0 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( u_driver A ) + USE CLOCK
      + ROUTED Metal2 ( 10080 0 ) ( * 13020 )
      NEW Metal1 ( 10080 13020 ) Via1_XY ;
    - thin ( u_driver X ) ( r0 CLK ) ( r1 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 11040 13020 ) ( * 20160 )
      NEW Metal3 ( 11040 20160 ) ( 40800 * )
      NEW Metal2 ( 24480 20160 ) ( * 13020 )
      NEW Metal2 ( 40800 20160 ) ( * 13020 )
      NEW Metal1 ( 11040 13020 ) Via1_XY
      NEW Metal2 ( 11040 20160 ) Via2_YX
      NEW Metal2 ( 24480 20160 ) Via2_YX
      NEW Metal2 ( 40800 20160 ) Via2_YX
      NEW Metal1 ( 24480 13020 ) Via1_XY
      NEW Metal1 ( 40800 13020 ) Via1_XY ;
    - q ( r1 Q ) ( PIN q )
      + ROUTED Metal2 ( 46080 13020 ) ( * 0 )
      NEW Metal1 ( 46080 13020 ) Via1_XY ;
END NETS
END DESIGN
