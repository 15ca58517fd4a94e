# Written by tests/cases/checks/make_cases.tcl.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 238896 149310 ) ;
COMPONENTS 29 ;
- bank_0 fakeram_256x64 + PLACED ( 100000 60000 ) N ;
- bank_1 fakeram_256x64 + PLACED ( 100500 60000 ) N ;
- bank_2 fakeram_256x64 + PLACED ( 101000 60000 ) N ;
- bank_3 fakeram_256x64 + PLACED ( 101500 60000 ) N ;
- bank_4 fakeram_256x64 + PLACED ( 102000 60000 ) N ;
- bank_5 fakeram_256x64 + PLACED ( 102500 60000 ) N ;
- bank_6 fakeram_256x64 + PLACED ( 103000 60000 ) N ;
- bank_7 fakeram_256x64 + PLACED ( 103500 60000 ) N ;
- bank_8 fakeram_256x64 + PLACED ( 104000 60000 ) N ;
- flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 110000 30240 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 111080 30240 ) N ;
- flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 112160 30240 ) N ;
- flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 113240 30240 ) N ;
- flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 114320 30240 ) N ;
- flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 115400 30240 ) N ;
- flop_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 116480 30240 ) N ;
- flop_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 117560 30240 ) N ;
- flop_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 118640 30240 ) N ;
- flop_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 119720 30240 ) N ;
- flop_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 120800 30240 ) N ;
- flop_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 121880 30240 ) N ;
- flop_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 122960 30240 ) N ;
- flop_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 124040 30240 ) N ;
- flop_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 125120 30240 ) N ;
- flop_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 126200 30240 ) N ;
- ring_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 70200 ) N ;
- ring_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 11080 70200 ) N ;
- ring_flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 12160 70200 ) N ;
- ring_flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 13240 70200 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -48 ) ( 24 0 ) + PLACED ( 119448 149310 ) N ;
- quad_in_valid + NET quad_in_valid + DIRECTION INPUT + USE SIGNAL ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -24 ) ( 48 24 ) + PLACED ( 0 70000 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 24 ;
- clk ( PIN clk ) ( bank_0 clk ) ( bank_1 clk ) ( bank_2 clk ) ( bank_3 clk ) ( bank_4 clk ) ( bank_5 clk ) ( bank_6 clk ) ( bank_7 clk ) ( bank_8 clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( flop_8 CLK ) ( flop_9 CLK ) ( flop_10 CLK ) ( flop_11 CLK ) ( flop_12 CLK ) ( flop_13 CLK ) ( flop_14 CLK ) ( flop_15 CLK ) + USE SIGNAL ;
- quad_in_valid ( PIN quad_in_valid ) ( flop_0 D ) ( flop_1 D ) ( flop_2 D ) ( flop_3 D ) ( flop_4 D ) ( flop_5 D ) ( flop_6 D ) ( flop_7 D ) ( flop_8 D ) ( flop_9 D ) ( flop_10 D ) ( flop_11 D ) ( flop_12 D ) ( flop_13 D ) ( flop_14 D ) ( flop_15 D ) + USE SIGNAL ;
- flop_q_0 ( flop_0 QN ) + USE SIGNAL ;
- flop_q_1 ( flop_1 QN ) + USE SIGNAL ;
- flop_q_2 ( flop_2 QN ) + USE SIGNAL ;
- flop_q_3 ( flop_3 QN ) + USE SIGNAL ;
- flop_q_4 ( flop_4 QN ) + USE SIGNAL ;
- flop_q_5 ( flop_5 QN ) + USE SIGNAL ;
- flop_q_6 ( flop_6 QN ) + USE SIGNAL ;
- flop_q_7 ( flop_7 QN ) + USE SIGNAL ;
- flop_q_8 ( flop_8 QN ) + USE SIGNAL ;
- flop_q_9 ( flop_9 QN ) + USE SIGNAL ;
- flop_q_10 ( flop_10 QN ) + USE SIGNAL ;
- flop_q_11 ( flop_11 QN ) + USE SIGNAL ;
- flop_q_12 ( flop_12 QN ) + USE SIGNAL ;
- flop_q_13 ( flop_13 QN ) + USE SIGNAL ;
- flop_q_14 ( flop_14 QN ) + USE SIGNAL ;
- flop_q_15 ( flop_15 QN ) + USE SIGNAL ;
- ring_clk ( PIN ring_clk ) ( ring_flop_0 CLK ) ( ring_flop_1 CLK ) ( ring_flop_2 CLK ) ( ring_flop_3 CLK ) + USE SIGNAL ;
- ring_in_valid ( PIN ring_in_valid ) ( ring_flop_0 D ) ( ring_flop_1 D ) ( ring_flop_2 D ) ( ring_flop_3 D ) + USE SIGNAL ;
- ring_q_0 ( ring_flop_0 QN ) + USE SIGNAL ;
- ring_q_1 ( ring_flop_1 QN ) + USE SIGNAL ;
- ring_q_2 ( ring_flop_2 QN ) + USE SIGNAL ;
- ring_q_3 ( ring_flop_3 QN ) + USE SIGNAL ;
END NETS
END DESIGN
