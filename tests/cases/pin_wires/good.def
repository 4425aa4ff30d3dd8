VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
- clk ( u_part0 clk )
  + ROUTED Metal4 ( 950 500 ) ( * 3000 )
    NEW Metal3 ( 950 3000 ) Via3_XY
    NEW Metal3 ( 950 3000 ) ( 5000 * ) ;
END NETS
END DESIGN
