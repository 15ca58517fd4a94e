# Written by tests/cases/checks/make_cases.tcl.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 238896 149310 ) ;
COMPONENTS 2 ;
- sink BUFx2_ASAP7_75t_L + PLACED ( 100000 50000 ) N ;
- source BUFx2_ASAP7_75t_L + PLACED ( 20000 50000 ) N ;
END COMPONENTS
PINS 1 ;
- quad_in_valid + NET quad_in_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -48 ) ( 24 0 ) + PLACED ( 60000 150000 ) N ;
END PINS
NETS 3 ;
- route_net ( sink A ) ( source Y )
  + ROUTED M1 ( 21000 51000 ) VIA12
    NEW M2 ( 21000 51000 ) ( 40000 * ) VIA23
    NEW M3 ( 40000 51000 ) ( * 80000 ) VIA34
    NEW M4 ( 40000 80000 ) ( 60000 * ) VIA45
    NEW M5 ( 60000 80000 ) ( * 90000 ) VIA56
    NEW M6 ( 60000 90000 ) ( 80000 * ) VIA67
    NEW M7 ( 80000 90000 ) ( * 51000 )
    NEW M2 ( 80000 51000 ) ( 101000 * ) + USE SIGNAL ;
- sink_out ( sink Y ) + USE SIGNAL ;
- quad_in_valid ( PIN quad_in_valid ) ( source A ) + USE SIGNAL ;
END NETS
END DESIGN
