# Written by tests/cases/checks/make_cases.tcl.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 25000 ) ;
COMPONENTS 72 ;
- logic_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 2160 ) N ;
- logic_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 2160 ) N ;
- logic_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 4000 2160 ) N ;
- logic_3 NAND2xp5_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
- logic_4 NAND2xp5_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
- logic_5 NAND2xp5_ASAP7_75t_L + PLACED ( 7000 2160 ) N ;
- logic_6 NAND2xp5_ASAP7_75t_L + PLACED ( 8000 2160 ) N ;
- logic_7 NAND2xp5_ASAP7_75t_L + PLACED ( 9000 2160 ) N ;
- logic_8 NAND2xp5_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
- logic_9 NAND2xp5_ASAP7_75t_L + PLACED ( 11000 2160 ) N ;
- logic_10 NAND2xp5_ASAP7_75t_L + PLACED ( 12000 2160 ) N ;
- logic_11 NAND2xp5_ASAP7_75t_L + PLACED ( 13000 2160 ) N ;
- tap_0 TAPCELL_ASAP7_75t_SL + PLACED ( 2000 4320 ) N ;
- fill_0 FILLER_ASAP7_75t_SL + PLACED ( 2000 6480 ) N ;
- decap_0 DECAPx1_ASAP7_75t_SL + PLACED ( 2000 8640 ) N ;
- tap_1 TAPCELL_ASAP7_75t_SL + PLACED ( 3000 4320 ) N ;
- fill_1 FILLER_ASAP7_75t_SL + PLACED ( 3000 6480 ) N ;
- decap_1 DECAPx1_ASAP7_75t_SL + PLACED ( 3000 8640 ) N ;
- tap_2 TAPCELL_ASAP7_75t_SL + PLACED ( 4000 4320 ) N ;
- fill_2 FILLER_ASAP7_75t_SL + PLACED ( 4000 6480 ) N ;
- decap_2 DECAPx1_ASAP7_75t_SL + PLACED ( 4000 8640 ) N ;
- tap_3 TAPCELL_ASAP7_75t_SL + PLACED ( 5000 4320 ) N ;
- fill_3 FILLER_ASAP7_75t_SL + PLACED ( 5000 6480 ) N ;
- decap_3 DECAPx1_ASAP7_75t_SL + PLACED ( 5000 8640 ) N ;
- tap_4 TAPCELL_ASAP7_75t_SL + PLACED ( 6000 4320 ) N ;
- fill_4 FILLER_ASAP7_75t_SL + PLACED ( 6000 6480 ) N ;
- decap_4 DECAPx1_ASAP7_75t_SL + PLACED ( 6000 8640 ) N ;
- tap_5 TAPCELL_ASAP7_75t_SL + PLACED ( 7000 4320 ) N ;
- fill_5 FILLER_ASAP7_75t_SL + PLACED ( 7000 6480 ) N ;
- decap_5 DECAPx1_ASAP7_75t_SL + PLACED ( 7000 8640 ) N ;
- tap_6 TAPCELL_ASAP7_75t_SL + PLACED ( 8000 4320 ) N ;
- fill_6 FILLER_ASAP7_75t_SL + PLACED ( 8000 6480 ) N ;
- decap_6 DECAPx1_ASAP7_75t_SL + PLACED ( 8000 8640 ) N ;
- tap_7 TAPCELL_ASAP7_75t_SL + PLACED ( 9000 4320 ) N ;
- fill_7 FILLER_ASAP7_75t_SL + PLACED ( 9000 6480 ) N ;
- decap_7 DECAPx1_ASAP7_75t_SL + PLACED ( 9000 8640 ) N ;
- tap_8 TAPCELL_ASAP7_75t_SL + PLACED ( 10000 4320 ) N ;
- fill_8 FILLER_ASAP7_75t_SL + PLACED ( 10000 6480 ) N ;
- decap_8 DECAPx1_ASAP7_75t_SL + PLACED ( 10000 8640 ) N ;
- tap_9 TAPCELL_ASAP7_75t_SL + PLACED ( 11000 4320 ) N ;
- fill_9 FILLER_ASAP7_75t_SL + PLACED ( 11000 6480 ) N ;
- decap_9 DECAPx1_ASAP7_75t_SL + PLACED ( 11000 8640 ) N ;
- tap_10 TAPCELL_ASAP7_75t_SL + PLACED ( 12000 4320 ) N ;
- fill_10 FILLER_ASAP7_75t_SL + PLACED ( 12000 6480 ) N ;
- decap_10 DECAPx1_ASAP7_75t_SL + PLACED ( 12000 8640 ) N ;
- tap_11 TAPCELL_ASAP7_75t_SL + PLACED ( 13000 4320 ) N ;
- fill_11 FILLER_ASAP7_75t_SL + PLACED ( 13000 6480 ) N ;
- decap_11 DECAPx1_ASAP7_75t_SL + PLACED ( 13000 8640 ) N ;
- tap_12 TAPCELL_ASAP7_75t_SL + PLACED ( 14000 4320 ) N ;
- fill_12 FILLER_ASAP7_75t_SL + PLACED ( 14000 6480 ) N ;
- decap_12 DECAPx1_ASAP7_75t_SL + PLACED ( 14000 8640 ) N ;
- tap_13 TAPCELL_ASAP7_75t_SL + PLACED ( 15000 4320 ) N ;
- fill_13 FILLER_ASAP7_75t_SL + PLACED ( 15000 6480 ) N ;
- decap_13 DECAPx1_ASAP7_75t_SL + PLACED ( 15000 8640 ) N ;
- tap_14 TAPCELL_ASAP7_75t_SL + PLACED ( 16000 4320 ) N ;
- fill_14 FILLER_ASAP7_75t_SL + PLACED ( 16000 6480 ) N ;
- decap_14 DECAPx1_ASAP7_75t_SL + PLACED ( 16000 8640 ) N ;
- tap_15 TAPCELL_ASAP7_75t_SL + PLACED ( 17000 4320 ) N ;
- fill_15 FILLER_ASAP7_75t_SL + PLACED ( 17000 6480 ) N ;
- decap_15 DECAPx1_ASAP7_75t_SL + PLACED ( 17000 8640 ) N ;
- tap_16 TAPCELL_ASAP7_75t_SL + PLACED ( 18000 4320 ) N ;
- fill_16 FILLER_ASAP7_75t_SL + PLACED ( 18000 6480 ) N ;
- decap_16 DECAPx1_ASAP7_75t_SL + PLACED ( 18000 8640 ) N ;
- tap_17 TAPCELL_ASAP7_75t_SL + PLACED ( 19000 4320 ) N ;
- fill_17 FILLER_ASAP7_75t_SL + PLACED ( 19000 6480 ) N ;
- decap_17 DECAPx1_ASAP7_75t_SL + PLACED ( 19000 8640 ) N ;
- tap_18 TAPCELL_ASAP7_75t_SL + PLACED ( 20000 4320 ) N ;
- fill_18 FILLER_ASAP7_75t_SL + PLACED ( 20000 6480 ) N ;
- decap_18 DECAPx1_ASAP7_75t_SL + PLACED ( 20000 8640 ) N ;
- tap_19 TAPCELL_ASAP7_75t_SL + PLACED ( 21000 4320 ) N ;
- fill_19 FILLER_ASAP7_75t_SL + PLACED ( 21000 6480 ) N ;
- decap_19 DECAPx1_ASAP7_75t_SL + PLACED ( 21000 8640 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
