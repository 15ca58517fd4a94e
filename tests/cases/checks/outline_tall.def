# Written by tests/cases/checks/make_cases.tcl.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 149310 238896 ) ;
COMPONENTS 2 ;
- sink BUFx2_ASAP7_75t_L + PLACED ( 100000 50000 ) N ;
- source BUFx2_ASAP7_75t_L + PLACED ( 20000 50000 ) N ;
END COMPONENTS
PINS 1 ;
- quad_in_valid + NET quad_in_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -48 ) ( 24 0 ) + PLACED ( 60000 238896 ) N ;
END PINS
NETS 3 ;
- route_net ( sink A ) ( source Y ) + USE SIGNAL ;
- sink_out ( sink Y ) + USE SIGNAL ;
- quad_in_valid ( PIN quad_in_valid ) ( source A ) + USE SIGNAL ;
END NETS
END DESIGN
