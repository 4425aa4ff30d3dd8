VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
- clk ( u_part0 clk )
  + ROUTED Metal4 ( 500 500 ) ( * 3000 ) ;
END NETS
END DESIGN
