VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - held ( u1 Y ) ( u2 A )
      + ROUTED M2 ( 100 200 ) ( 900 * ) ;
    - clk ( PIN clk ) ( u1 CLK ) ( u2 CLK ) + USE CLOCK
      + ROUTED M3 ( 50 0 ) ( * 800 )
      NEW M2 ( 50 800 ) ( 400 * ) ;
    - changed ( u2 Y ) ( u3 A )
      + ROUTED M2 ( 300 400 ) ( 700 * ) ;
END NETS
END DESIGN
